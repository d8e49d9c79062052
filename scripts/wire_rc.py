#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_rc.py : estimated against extracted wire RC of routed nets
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

import numpy

from layout_data import LayoutError, open_text

LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
VIA_RC = re.compile(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"^\s*(?:\+\s*)?(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$")


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Readers
# ============================================================================

def read_layer_rc(path):
    """Per micron: kohm and fF for wires, kohm for each via."""
    wires, vias = {}, {}
    with open(path) as handle:
        for line in handle:
            match = LAYER_RC.match(line)
            if match:
                wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                continue
            match = VIA_RC.match(line)
            if match:
                vias[match.group(1)] = float(match.group(2))
    if not wires or not vias:
        raise LayoutError("%s has no set_layer_rc lines for layers and vias" % path)
    return wires, vias


def read_routes(path):
    """Routed length (um) by layer and via count by cut layer, for each net."""
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(lambda: defaultdict(int))
    units = None
    in_nets = False
    net = None
    with open_text(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            head = re.match(r"^\s*-\s+(\S+)", line)
            if head:
                net = plain(head.group(1))
                continue
            match = SEGMENT.match(line)
            if not match or net is None:
                continue
            layer, rest = match.group(1), match.group(2)
            # Patches are left out: a few tenths of a micron each
            if "RECT" in rest:
                continue
            points = []
            for x, y in POINT.findall(rest):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                lengths[net][layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
            words = rest.replace(")", " ").split()
            if len(points) == 1 and words and not words[-1].lstrip("-").isdigit():
                vias[net]["V" + layer[1:]] += 1
    if units is None or not in_nets:
        raise LayoutError("%s has no UNITS line or NETS section" % path)
    return lengths, vias


def read_spef(path, wanted=None):
    """Summed resistance (ohm) and total capacitance (fF) of each net."""
    names = {}
    totals = {}
    c_scale = {"PF": 1e3, "FF": 1.0}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    c_unit = r_unit = None
    section = None
    net = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * c_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * r_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                net = name if wanted is None or name in wanted else None
                if net is not None:
                    totals[net] = [0.0, float(words[2]) * c_unit]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    totals[net][0] += float(words[3]) * r_unit
    if c_unit is None or r_unit is None:
        raise LayoutError("%s has no units" % path)
    return totals


# ============================================================================
# Comparison
# ============================================================================

def layer_model(length, via_count, wires, vias):
    """set_layer_rc applied to the detailed wires: ohm and fF."""
    resistance = sum(length[layer] * wires[layer][0] for layer in length) * 1e3
    resistance += sum(count * vias[cut] for cut, count in via_count.items() if cut in vias) * 1e3
    capacitance = sum(length[layer] * wires[layer][1] for layer in length)
    return resistance, capacitance


def sample(long_nets, lengths, count):
    """Nets spread over their main layers, and over length within each."""
    by_layer = defaultdict(list)
    for net in long_nets:
        main = max(lengths[net], key=lengths[net].get)
        by_layer[main].append(net)
    layers = sorted(by_layer)
    chosen = []
    share = max(1, count // len(layers))
    for layer in layers:
        nets = sorted(by_layer[layer], key=lambda net: sum(lengths[net].values()))
        step = max(1, len(nets) // share)
        chosen += nets[::step][:share]
    return chosen[:count] if len(chosen) >= count else chosen


def layer_fit(nets, lengths, vias, via_rc, extracted, layers):
    """Per-micron R (kohm) and C (fF) by layer that best explain the extraction."""
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] for net in nets])
    via_ohms = numpy.array([sum(count * via_rc.get(cut, 0.0) * 1e3 for cut, count in vias[net].items()) for net in nets])
    resistance = numpy.array([extracted[net][0] for net in nets]) - via_ohms
    capacitance = numpy.array([extracted[net][1] for net in nets])
    c_fit = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0] / 1e3
    return dict(zip(layers, zip(r_fit, c_fit)))


def main():
    parser = argparse.ArgumentParser(description="Estimated against extracted wire RC of routed nets")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--estimated", required=True, help="SPEF of estimate_parasitics -global_routing -spef_file on the routed database")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction of the same layout")
    parser.add_argument("--rc", required=True, help="Tcl file of set_layer_rc values")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--fit-length", type=float, default=20.0, help="shortest net taken into the layer fit")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    wires, via_rc = read_layer_rc(options.rc)
    lengths, vias = read_routes(options.def_file)
    fit_nets = {net for net, length in lengths.items() if sum(length.values()) >= options.fit_length}
    estimated = read_spef(options.estimated, fit_nets)
    extracted = read_spef(options.extracted, fit_nets)
    fit_nets = sorted(net for net in fit_nets if net in estimated and net in extracted)
    long_nets = [net for net in fit_nets if sum(lengths[net].values()) >= options.min_length]
    if len(long_nets) < options.count:
        raise LayoutError("only %d nets are over %.0f um" % (len(long_nets), options.min_length))
    unknown = {layer for net in fit_nets for layer in lengths[net]} - set(wires)
    if unknown:
        raise LayoutError("no set_layer_rc for %s" % ", ".join(sorted(unknown)))

    lines = []
    lines.append("Wire RC of routed nets: global-route estimate and set_layer_rc on the detailed")
    lines.append("wires against extraction. R in ohm (wires and vias), C in fF (wire only),")
    lines.append("the three main layers in percent of the routed length.")
    lines.append("")
    lines.append("%-28s %4s %-24s %6s %6s %6s %5s %5s %5s %5s %5s %5s %5s" % (
        "net", "um", "layers", "R est", "R lrc", "R ext", "x/e", "x/l", "C est", "C lrc", "C ext", "x/e", "x/l"))
    for net in sample(long_nets, lengths, options.count):
        length = lengths[net]
        total = sum(length.values())
        layers = sorted(length, key=length.get, reverse=True)
        mix = " ".join("%s:%.0f" % (layer, 100 * length[layer] / total) for layer in layers[:3])
        r_model, c_model = layer_model(length, vias[net], wires, via_rc)
        r_est, c_est = estimated[net]
        r_ext, c_ext = extracted[net]
        lines.append("%-28s %4.0f %-24s %6.0f %6.0f %6.0f %5.2f %5.2f %5.1f %5.1f %5.1f %5.2f %5.2f" % (
            net[:28], total, mix, r_est, r_model, r_ext, r_ext / r_est, r_ext / r_model,
            c_est, c_model, c_ext, c_ext / c_est, c_ext / c_model))

    lines.append("")
    lines.append("x/e: extracted over estimate, x/l: extracted over set_layer_rc on the detailed wires.")
    for label, nets in (("over %.0f um" % options.min_length, long_nets), ("over %.0f um" % options.fit_length, fit_nets)):
        models = {net: layer_model(lengths[net], vias[net], wires, via_rc) for net in nets}
        ratios = {}
        for index, kind in enumerate("RC"):
            ratios[kind + " x/e"] = numpy.array([extracted[net][index] / estimated[net][index]
                                                 for net in nets if estimated[net][index] > 0])
        for index, kind in enumerate("RC"):
            ratios[kind + " x/l"] = numpy.array([extracted[net][index] / models[net][index]
                                                 for net in nets if models[net][index] > 0])
        lines.append("All %d nets %s, ratio median (10th to 90th percentile):" % (len(nets), label))
        for key, values in ratios.items():
            lines.append("  %-6s %5.2f (%5.2f to %5.2f)" % (key, numpy.median(values),
                                                          numpy.percentile(values, 10), numpy.percentile(values, 90)))

    layers = sorted({layer for net in fit_nets for layer in lengths[net] if layer in wires})
    fitted = layer_fit(fit_nets, lengths, vias, via_rc, extracted, layers)
    lines.append("")
    lines.append("Per-layer values that fit the extraction of all %d nets over %.0f um" % (len(fit_nets), options.fit_length))
    lines.append("(least squares on routed length, via resistance of the file taken off R):")
    lines.append("%-5s %12s %12s %6s %12s %12s %6s" % ("layer", "R kohm/um", "fitted", "ratio", "C fF/um", "fitted", "ratio"))
    for layer in layers:
        r_file, c_file = wires[layer]
        r_fit, c_fit = fitted[layer]
        lines.append("%-5s %12.5g %12.5g %6.2f %12.5g %12.5g %6.2f" % (
            layer, r_file, r_fit, r_fit / r_file if r_file > 0 else float("nan"),
            c_file, c_fit, c_fit / c_file if c_file > 1e-6 else float("nan")))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except LayoutError as error:
        print("wire_rc: %s" % error, file=sys.stderr)
        sys.exit(1)
