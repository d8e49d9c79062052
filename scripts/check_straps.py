#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_straps.py : share of M6 and M7 tracks under supply straps
# ----------------------------------------------------------------------------
import argparse
import sys
from collections import defaultdict

from layout_data import LayoutError, read_def, read_lef_layers, read_settings, setting, wire_box

LAYERS = ("M6", "M7")


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def track_share(design, layer):
    """Blocked length over all track length on one layer.

    A track is closed wherever a minimum-width wire on it would stand
    nearer to a strap than the strap's width-dependent spacing.
    """
    vertical = layer.direction == "VERTICAL"
    axis = "X" if vertical else "Y"
    tracks = [t for t in design.tracks if t["layer"] == layer.name and t["axis"] == axis]
    if not tracks:
        raise LayoutError("the DEF has no %s tracks on %s" % (axis, layer.name))
    positions = sorted({t["start"] + i * t["step"] for t in tracks for i in range(t["count"])})
    units = design.units
    span = (design.die[3] - design.die[1]) if vertical else (design.die[2] - design.die[0])

    blocked = defaultdict(list)
    widths = set()
    for wire in design.special_wires:
        if wire["layer"] != layer.name:
            continue
        x1, y1, x2, y2 = wire_box(wire)
        low, high, start, end = (x1, x2, y1, y2) if vertical else (y1, y2, x1, x2)
        width = (high - low) / units
        widths.add(round(width, 4))
        reach = round((layer.spacing_for(width) + layer.width / 2) * units)
        for position in positions:
            if low - reach < position < high + reach:
                blocked[position].append((start, end))

    closed = sum(merged_length(intervals) for intervals in blocked.values())
    return closed / (len(positions) * span), len(positions), sorted(widths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    failed = 0
    try:
        settings = read_settings(args.settings)
        limit = setting(settings, "strap_share_max")
        layers = {layer.name: layer for layer in read_lef_layers(args.tech_lef)}
        design = read_def(args.layout)
        for name in LAYERS:
            if name not in layers:
                raise LayoutError("the technology LEF has no %s" % name)
            share, count, widths = track_share(design, layers[name])
            if not widths:
                raise LayoutError("no supply straps on %s" % name)
            verdict = "PASS" if share <= limit else "FAIL"
            failed += verdict == "FAIL"
            print("%s straps %-3s %5.1f %% of %d tracks closed (limit %.0f %%), strap widths %s um"
                  % (verdict, name, 100 * share, count, 100 * limit, widths))
    except (LayoutError, OSError) as error:
        print("FAIL straps %s" % error)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
