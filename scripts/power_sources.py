#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : supply feed points under the bump grid
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

LAYER = "M7"
PITCH = 50.0
PAD = 16.0
# The chip's pad meets each M7 strap under it along the whole overlap, with
# a V7 cut row at least every STEP um
STEP = 1.0
# Grid origin of each rail, in um from the die corner
ORIGINS = {"VDD": 25.0, "VSS": 50.0}


def read_def(path):
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and section):
        sys.exit("power_sources: ERROR: %s lacks UNITS, DIEAREA or SPECIALNETS" % path)
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    straps = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            layer, width = words[index + 1], int(words[index + 2]) / scale
            index += 3
            points = []
            while index < len(words):
                word = words[index]
                if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                elif word == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    points.append((x, y))
                    index += 4 if words[index + 3] == ")" else 5
                elif word in ("NEW", "+"):
                    break
                else:
                    index += 1
            if layer != LAYER:
                continue
            for start, end in zip(points, points[1:]):
                straps.setdefault(net, []).append((start, end, width))
    return die, straps


def contacts(low, high):
    """Contact points every STEP um along a strap's overlap with a pad"""
    count = int((high - low) / STEP + 1e-9)
    start = low + (high - low - count * STEP) / 2
    return [round(start + STEP * index, 3) for index in range(count + 1)]


def read_keepout(path):
    """Southwest keep-out (width, height) in um from the layout settings"""
    text = path.read_text()
    sizes = []
    for name in ("keepout_width", "keepout_height"):
        match = re.search(r"^\s*set\s+%s\s+([0-9.]+)" % name, text, re.MULTILINE)
        if not match:
            sys.exit("power_sources: ERROR: no %s in %s" % (name, path))
        sizes.append(float(match.group(1)))
    return sizes


def feed_points(die, straps, rail, keepout):
    left, bottom, right, top = die
    points = []
    pads = 0
    lost = []
    blocked = []
    origin = ORIGINS[rail]
    # The grid runs on past the die on every side: start one pitch before
    # the origin, so that a pad centred at or before the lower-left corner
    # is taken when it reaches across the edge
    steps = range(-1, int((max(right - left, top - bottom) - origin) / PITCH) + 2)
    centres_x = [left + origin + PITCH * step for step in steps]
    centres_y = [bottom + origin + PITCH * step for step in steps]
    for centre_y in centres_y:
        for centre_x in centres_x:
            # Every pad that overlaps the die: the chip's bump grid runs on
            # past the block's edge, and a pad across the edge still lands
            # on the straps under it
            if centre_x + PAD / 2 <= left or centre_x - PAD / 2 >= right:
                continue
            if centre_y + PAD / 2 <= bottom or centre_y - PAD / 2 >= top:
                continue
            pads += 1
            low_x, high_x = centre_x - PAD / 2, centre_x + PAD / 2
            low_y, high_y = centre_y - PAD / 2, centre_y + PAD / 2
            found = 0
            for (x1, y1), (x2, y2), width in straps:
                if x1 == x2:
                    along = (min(y1, y2), max(y1, y2))
                    if not (low_x <= x1 <= high_x) or along[1] < low_y or along[0] > high_y:
                        continue
                    # Every contact point of the strap's length under the pad
                    low, high = max(low_y, along[0]), min(high_y, along[1])
                    points += [(x1, y) for y in contacts(low, high)]
                elif y1 == y2:
                    along = (min(x1, x2), max(x1, x2))
                    if not (low_y <= y1 <= high_y) or along[1] < low_x or along[0] > high_x:
                        continue
                    low, high = max(low_x, along[0]), min(high_x, along[1])
                    points += [(x, y1) for x in contacts(low, high)]
                else:
                    continue
                found += 1
            if not found:
                # A pad whose part on the die lies in the southwest keep-out
                # has no grid under it by design; any other pad must land
                inside_keepout = (min(high_x, right) <= left + keepout[0]
                                  and min(high_y, top) <= bottom + keepout[1])
                (blocked if inside_keepout else lost).append((centre_x, centre_y))
    return pads, sorted(set(points)), lost, blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True,
                        help="layout settings with the southwest keep-out")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    keepout = read_keepout(args.settings)
    die, straps = read_def(args.def_file)
    lines = [
        "# " + "-" * 76,
        "# %s : supply feed points under the bump grid" % args.out.name,
        "# " + "-" * 76,
        "# Generated by scripts/power_sources.py from the final DEF; not to be edited.",
        "# Each rail has a %g um pad every %g um, VSS offset from VDD by %g um in" % (PAD, PITCH, ORIGINS["VSS"] - ORIGINS["VDD"]),
        "# both axes: VDD pads centred at (%g + %gi, %g + %gj) um and VSS pads at" % (ORIGINS["VDD"], PITCH, ORIGINS["VDD"], PITCH),
        "# (%g + %gi, %g + %gj) um from the die's lower-left corner, every pad that" % (ORIGINS["VSS"] % PITCH, PITCH, ORIGINS["VSS"] % PITCH, PITCH),
        "# overlaps the die counted. The pad meets each %s strap of its rail under" % LAYER,
        "# it along the whole overlap: one point is given every %g um of it." % STEP,
        "",
        "[power]",
    ]
    failed = False
    for rail in ("VDD", "VSS"):
        if rail not in straps:
            sys.exit("power_sources: ERROR: no %s wires of %s in %s" % (LAYER, rail, args.def_file))
        pads, points, lost, blocked = feed_points(die, straps[rail], rail, keepout)
        print("power_sources: %s: %d pads, %d feed points on %d %s segments" % (rail, pads, len(points), len(straps[rail]), LAYER))
        for centre in blocked:
            print("power_sources: %s pad at (%.2f, %.2f) lies over the southwest keep-out and feeds nothing" % (rail, centre[0], centre[1]))
        for centre in lost:
            print("power_sources: ERROR: the %s pad at (%.2f, %.2f) covers no %s strap" % (rail, centre[0], centre[1], LAYER))
            failed = True
        if not pads:
            print("power_sources: ERROR: no %s pad fits on the die" % rail)
            failed = True
        lines.append("sources.%s = [" % rail)
        lines += ['    ["%s", %.3f, %.3f],' % (LAYER, x, y) for x, y in points]
        lines.append("]")
    if failed:
        sys.exit(1)
    args.out.write_text("\n".join(lines) + "\n")
    print("power_sources: wrote %s" % args.out)


if __name__ == "__main__":
    main()
