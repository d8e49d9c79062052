#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

from layout_data import (LayoutError, read_def, read_lef_layers, read_lef_macros,
                         read_lef_sites, read_settings, setting, wire_box)

CHECKS = ("utilization", "outline", "keepout", "pins", "macros", "scan", "layers")
REMOVED_LAYERS = {"M8", "M9", "V7", "V8"}

# Utilization may stray this far from the target once the outline is snapped
UTILIZATION_TOLERANCE = 0.01
# Clock and reset pins stand this close to the middle of the north edge
CENTRE_TOLERANCE_UM = 10.0

PIN_EDGES = (
    (r"^s_axis_", "north"),
    (r"^(core_clk|core_rst_n)$", "north"),
    (r"^m_axis_", "east"),
    (r"^(s_axil_|axil_clk$|axil_rst_n$|irq$)", "west"),
    (r"^(test_mode|scan_en|scan_in|scan_out)", "south"),
)

MACRO_GROUPS = (
    (r"^u_lp\d", "west column"),
    (r"^u_ln\d", "east column"),
    (r"^u_c[pnf]\d", "south row"),
)


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, faults, summary):
        if faults:
            self.failed += 1
            print("FAIL %-12s %s" % (name, summary))
            for fault in faults[:20]:
                print("     %s" % fault)
            if len(faults) > 20:
                print("     ... %d more" % (len(faults) - 20))
        else:
            print("PASS %-12s %s" % (name, summary))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, region):
    return box[0] <= region[0] and box[1] <= region[1] and box[2] >= region[2] and box[3] >= region[3]


def instance_box(component, macros, units):
    master = macros[component.master]
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_box(pin):
    x1, y1, x2, y2 = pin.rect
    turns = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
             "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
             "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
             "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}
    a, b, c, d = turns[pin.orient]
    return (pin.x + a, pin.y + b, pin.x + c, pin.y + d)


def core_box(design, settings):
    margin = round(setting(settings, "core_margin") * design.units)
    x1, y1, x2, y2 = design.die
    return (x1 + margin, y1 + margin, x2 - margin, y2 - margin)


def keepout_box(design, settings):
    return (design.die[0], design.die[1],
            design.die[0] + round(setting(settings, "keepout_width") * design.units),
            design.die[1] + round(setting(settings, "keepout_height") * design.units))


# ============================================================================
# Utilization and outline at the floorplan
# ============================================================================

def check_utilization(results, floorplan, settings, macros):
    units = floorplan.units
    core = core_box(floorplan, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Scan flip-flops count at their plain twin, as synthesis left them
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in floorplan.components.values():
        master = macros.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        if "WELLTAP" in master.kind or "ENDCAP" in master.kind:
            continue
        twin = re.sub(r"^SDFH(x\d)_", r"DFFHQN\1_", component.master)
        if twin != component.master and twin in macros:
            master = macros[twin]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    faults = ["no LEF view for %s" % name for name in sorted(missing)]
    target = setting(settings, "core_utilization")
    utilization = (cell_area + macro_area) / core_area
    summary = "(cells %.1f + macros %.1f) / core %.1f um2 = %.4f" % (cell_area, macro_area, core_area, utilization)

    # The target sizes a new outline. A layout on the released outline,
    # which was sized to it, reports its utilization; check_frozen.py
    # judges the outline itself.
    released = settings.get("released_floorplan")
    if released and released_die(released) == tuple(floorplan.die):
        results.report("utilization", faults, summary + " on the released outline of %s" % released)
        return
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append("utilization %.4f is not within %.2f of %.2f" % (utilization, UTILIZATION_TOLERANCE, target))
    results.report("utilization", faults, summary + " (target %.2f +- %.2f)" % (target, UTILIZATION_TOLERANCE))


def released_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("die "):
                return tuple(int(value) for value in line.split()[1:5])
    raise LayoutError("%s gives no die" % path)


def check_outline(results, design, settings):
    core = core_box(design, settings)
    width = (core[2] - core[0]) / design.units
    height = (core[3] - core[1]) / design.units
    aspect = width / height
    low, high = setting(settings, "aspect_min"), setting(settings, "aspect_max")
    faults = []
    if not low - 1e-6 <= aspect <= high + 1e-6:
        faults.append("aspect %.3f outside %.2f to %.2f" % (aspect, low, high))
    results.report("outline", faults, "core %.3f x %.3f um, aspect (width / height) %.3f" % (width, height, aspect))


# ============================================================================
# Southwest keep-out
# ============================================================================

def check_keepout(results, design, settings, macros, layers):
    region = keepout_box(design, settings)
    faults = []

    for component in design.components.values():
        if component.status == "UNPLACED" or component.master not in macros:
            continue
        if overlaps(instance_box(component, macros, design.units), region):
            faults.append("instance %s (%s) lies in the keep-out" % (component.name, component.master))

    for pin in design.pins.values():
        if pin.status != "UNPLACED" and pin.layer and overlaps(pin_box(pin), region):
            faults.append("pin %s lies in the keep-out" % pin.name)

    for wire in design.special_wires:
        box = wire_box(wire)
        if overlaps(box, region):
            faults.append("%s wire on %s reaches into the keep-out at %s" % (wire["net"], wire["layer"], box))

    for row in design.rows:
        site_width = row["step"] or 1
        box = (row["x"], row["y"], row["x"] + row["count"] * site_width, row["y"] + 1)
        if overlaps(box, region):
            faults.append("row %s reaches into the keep-out" % row["name"])

    if not any(b["kind"] == "PLACEMENT" and covers(b["rect"], region) for b in design.blockages):
        faults.append("no placement blockage covers the keep-out")
    # Every routing and cut layer up to the top routing layer; the kit's V9
    # and Pad lie above the block
    top = setting(settings, "max_route_layer")
    needed = []
    for layer in layers:
        if layer.kind in ("ROUTING", "CUT"):
            needed.append(layer.name)
        if layer.name == top:
            break
    else:
        faults.append("the technology has no layer %s" % top)
    for name in needed:
        if not any(b["kind"] == "LAYER" and b["layer"] == name and covers(b["rect"], region)
                   for b in design.blockages):
            faults.append("no routing blockage on %s covers the keep-out" % name)

    results.report("keepout", faults, "%.1f x %.1f um at the die corner, blockages on %d layers"
                   % ((region[2] - region[0]) / design.units, (region[3] - region[1]) / design.units, len(needed)))


# ============================================================================
# Pins
# ============================================================================

def pin_edge(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges


def check_pins(results, design, settings):
    faults = []
    region = keepout_box(design, settings)
    layer_for = {"west": setting(settings, "pin_layer_hor"), "east": setting(settings, "pin_layer_hor"),
                 "north": setting(settings, "pin_layer_ver"), "south": setting(settings, "pin_layer_ver")}
    middle = (design.die[0] + design.die[2]) / 2
    counted = defaultdict(int)
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal_pins:
        faults.append("the DEF has no signal pins")

    for pin in signal_pins:
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, pin.name)), None)
        if expected is None:
            faults.append("pin %s has no edge in the plan" % pin.name)
            continue
        if pin.status == "UNPLACED" or not pin.layer:
            faults.append("pin %s is not placed" % pin.name)
            continue
        box = pin_box(pin)
        edges = pin_edge(box, design.die)
        if expected not in edges:
            faults.append("pin %s is on %s, planned %s" % (pin.name, "/".join(edges) or "no edge", expected))
        if pin.layer != layer_for[expected]:
            faults.append("pin %s is on %s, planned %s" % (pin.name, pin.layer, layer_for[expected]))
        if overlaps(box, region):
            faults.append("pin %s lies in the keep-out" % pin.name)
        if pin.name in ("core_clk", "core_rst_n"):
            offset = abs((box[0] + box[2]) / 2 - middle) / design.units
            if offset > CENTRE_TOLERANCE_UM:
                faults.append("pin %s is %.1f um from the north centre" % (pin.name, offset))
        counted[expected] += 1

    results.report("pins", faults, ", ".join("%s %d" % (edge, counted[edge])
                                             for edge in ("north", "east", "south", "west")))


# ============================================================================
# Macros
# ============================================================================

def pin_edge_of(master):
    """Edge of the view that holds every signal pin, or None."""
    rects = [rect for pin, shapes in master.pins.items() if pin not in ("VDD", "VSS") for rect in shapes]
    if not rects:
        return None
    if max(rect[2] for rect in rects) <= 0.1 * master.width:
        return "left"
    if min(rect[0] for rect in rects) >= 0.9 * master.width:
        return "right"
    return None


def pin_side(component, master):
    edge = pin_edge_of(master)
    return {("left", "N"): "west", ("left", "FN"): "east",
            ("right", "N"): "east", ("right", "FN"): "west"}.get((edge, component.orient))


def check_macros(results, design, settings, macros, sites):
    faults = []
    units = design.units
    core = core_box(design, settings)
    channel = round(setting(settings, "channel_min") * units)
    site_width, row_height = sites[setting(settings, "site_name")]
    site_step, row_step = round(site_width * units), round(row_height * units)

    blocks = [c for c in design.components.values()
              if c.master in macros and macros[c.master].kind.startswith("BLOCK")]
    if not blocks:
        faults.append("the DEF has no macros")
    boxes = {c.name: instance_box(c, macros, units) for c in blocks}

    for component in blocks:
        box = boxes[component.name]
        if component.orient not in ("N", "FN"):
            faults.append("%s is %s, planned R0 (N) or MY (FN)" % (component.name, component.orient))
        if component.status not in ("FIXED", "FIRM", "PLACED"):
            faults.append("%s is not placed" % component.name)
        if not covers(design.die, box):
            faults.append("%s leaves the die" % component.name)
        if (component.x - core[0]) % site_step or (component.y - core[1]) % row_step:
            faults.append("%s is off the placement grid" % component.name)
        for other in blocks:
            if other.name < component.name and overlaps(box, boxes[other.name]):
                faults.append("%s overlaps %s" % (component.name, other.name))

        # Room in front of the pin edge, up to the next macro or the core edge
        side = pin_side(component, macros[component.master])
        if side is None:
            faults.append("%s has no single pin edge in %s" % (component.name, component.orient))
            continue
        if side == "west":
            free = box[0] - core[0]
            for other in blocks:
                obox = boxes[other.name]
                if other is not component and obox[2] <= box[0] and obox[1] < box[3] and box[1] < obox[3]:
                    free = min(free, box[0] - obox[2])
        else:
            free = core[2] - box[2]
            for other in blocks:
                obox = boxes[other.name]
                if other is not component and obox[0] >= box[2] and obox[1] < box[3] and box[1] < obox[3]:
                    free = min(free, obox[0] - box[2])
        if free < channel:
            faults.append("%s faces %s with only %.2f um in front of its pins" % (component.name, side, free / units))

    # Every side of a macro abuts its neighbour or leaves a full channel
    # A neighbouring macro may also stand between one site and one macro
    # grid step away, on a side without pins
    keepout = keepout_box(design, settings)
    gap_max = round(setting(settings, "macro_gap_max") * units)
    for component in blocks:
        box = boxes[component.name]
        pins = pin_side(component, macros[component.master])
        obstacles = [(boxes[other.name], other.name) for other in blocks if other is not component]
        obstacles.append((keepout, None))
        gaps = {"west": (box[0] - core[0], None), "east": (core[2] - box[2], None),
                "south": (box[1] - core[1], None), "north": (core[3] - box[3], None)}
        for other, name in obstacles:
            found = {}
            if other[1] < box[3] and box[1] < other[3]:
                if other[2] <= box[0]:
                    found["west"] = box[0] - other[2]
                if other[0] >= box[2]:
                    found["east"] = other[0] - box[2]
            if other[0] < box[2] and box[0] < other[2]:
                if other[3] <= box[1]:
                    found["south"] = box[1] - other[3]
                if other[1] >= box[3]:
                    found["north"] = other[1] - box[3]
            for side, gap in found.items():
                if gap < gaps[side][0]:
                    gaps[side] = (gap, name)
        for side, (gap, name) in gaps.items():
            if name is not None and 0 < gap < site_step:
                faults.append("%s stands %.3f um from %s, under one site" % (component.name, gap / units, name))
            elif site_step <= gap < channel and not (name is not None and gap <= gap_max and side != pins):
                faults.append("%s leaves a %.2f um channel on its %s side" % (component.name, gap / units, side))

    grouped = defaultdict(list)
    for component in blocks:
        group = next((name for pattern, name in MACRO_GROUPS if re.match(pattern, component.name)), None)
        if group is None:
            faults.append("%s belongs to no planned group" % component.name)
        else:
            grouped[group].append(component)

    south = grouped.get("south row", [])
    south_top = max((boxes[c.name][3] for c in south), default=core[1])
    for component in south:
        if boxes[component.name][1] != core[1]:
            faults.append("%s is not on the south edge of the core" % component.name)
    inset_west = round(setting(settings, "luma_inset_west") * units)
    inset_east = round(setting(settings, "luma_inset_east") * units)
    for component in grouped.get("west column", []):
        inset = boxes[component.name][0] - core[0]
        if pin_side(component, macros[component.master]) != "east" or not 0 <= inset - inset_west < site_step:
            faults.append("%s is not in the west column facing east" % component.name)
        if boxes[component.name][1] < south_top + channel:
            faults.append("%s is not above the south row and its channel" % component.name)
    for component in grouped.get("east column", []):
        inset = core[2] - boxes[component.name][2]
        if pin_side(component, macros[component.master]) != "west" or not 0 <= inset - inset_east < site_step:
            faults.append("%s is not in the east column facing west" % component.name)
        if boxes[component.name][1] < south_top + channel:
            faults.append("%s is not above the south row and its channel" % component.name)

    listing = ", ".join("%s %s (%.2f, %.2f)" % (c.name.split(".")[0].split("/")[0], c.orient,
                                               c.x / units, c.y / units) for c in sorted(blocks, key=lambda c: c.name))
    results.report("macros", faults, "%d macros: %s" % (len(blocks), listing))


# ============================================================================
# Scan chains
# ============================================================================

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
        self.port_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net

    def master(self, instance):
        return self.macros[self.design.components[instance].master]

    def direction(self, instance, pin):
        return self.master(instance).directions.get(pin, "")

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins[pin].direction == "INPUT":
                    return ("PIN", pin)
            elif self.direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def inputs_of(self, instance):
        return [pin for pin, direction in self.master(instance).directions.items()
                if direction == "INPUT" and (instance, pin) in self.net_of]

    def output_net(self, instance):
        for pin, direction in self.master(instance).directions.items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None


def is_flop(master_name):
    return re.match(r"^(SDF|DFF)", master_name) is not None


def is_repeater(master_name):
    return re.match(r"^(BUF|INV|HB)", master_name) is not None


def clock_root(netlist, net, depth=0):
    """Port behind a clock net, through clock gates and repeaters."""
    if depth > 20:
        return None
    driver = netlist.driver(net)
    if driver is None:
        return None
    instance, pin = driver
    if instance == "PIN":
        return pin
    master = netlist.design.components[instance].master
    for candidate in ("CLK", "A"):
        if (instance, candidate) in netlist.net_of and (master.startswith("ICG") or is_repeater(master)):
            return clock_root(netlist, netlist.net_of[(instance, candidate)], depth + 1)
    return None


def next_stage(netlist, net, depth=0):
    """Scan inputs and scan-out ports that a chain net reaches through repeaters."""
    found = []
    for instance, pin in netlist.design.nets.get(net, []):
        if instance == "PIN":
            if re.match(r"^scan_out", pin):
                found.append(("PIN", pin))
            continue
        master = netlist.design.components[instance].master
        if pin == "SI" and is_flop(master):
            found.append((instance, pin))
        elif depth < 32 and is_repeater(master) and netlist.direction(instance, pin) == "INPUT":
            output = netlist.output_net(instance)
            if output:
                found.extend(next_stage(netlist, output, depth + 1))
    return found


def check_scan(results, design, settings, macros):
    faults = []
    netlist = Netlist(design, macros)
    expected = int(setting(settings, "scan_chain_count"))
    chains = {}

    for index in range(expected):
        port = "scan_in[%d]" % index
        if port not in netlist.port_net:
            faults.append("%s drives nothing" % port)
            continue
        net = netlist.port_net[port]
        flops = []
        seen = set()
        end = None
        while True:
            stages = next_stage(netlist, net)
            if len(stages) != 1:
                faults.append("chain %d: after %d flip-flops the net %s reaches %d scan inputs or outputs"
                              % (index, len(flops), net, len(stages)))
                break
            instance, pin = stages[0]
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                faults.append("chain %d loops at %s" % (index, instance))
                break
            seen.add(instance)
            flops.append(instance)
            net = netlist.output_net(instance)
            if net is None:
                faults.append("chain %d: %s drives nothing" % (index, instance))
                break
        if end is not None and end != "scan_out[%d]" % index:
            faults.append("chain %d ends at %s" % (index, end))
        chains[index] = flops

    domains = {}
    for index, flops in chains.items():
        if not flops:
            domains[index] = "none"
            continue
        roots = set()
        for instance in flops:
            clock_net = netlist.net_of.get((instance, "CLK"))
            roots.add(clock_root(netlist, clock_net) if clock_net else None)
        if len(roots) != 1 or None in roots:
            faults.append("chain %d spans clocks %s" % (index, sorted(str(root) for root in roots)))
        domains[index] = sorted(str(root) for root in roots)[0] if roots else "none"

    # Every flip-flop is on a chain but the reset synchronizers and the
    # unused spare cells, which must be on none. A spare with a pin on a net
    # outside the spare nets is used by a metal change, and a used spare
    # flip-flop must be on a chain like any other.
    # A settings file without a spare prefix has no spare cells
    spare_prefix = settings.get("spare_prefix")
    on_chain = {instance for flops in chains.values() for instance in flops}
    used_spares = unused_spares = used_on_chain = unused_on_chain = 0
    for component in design.components.values():
        if not is_flop(component.master):
            continue
        synchronizer = component.master.startswith("DFFASRHQN")
        spare = spare_prefix is not None and component.name.startswith(spare_prefix)
        if spare:
            pins = [pin for pin in netlist.master(component.name).directions if (component.name, pin) in netlist.net_of]
            used = any(not netlist.net_of[(component.name, pin)].replace("\\", "").startswith(spare_prefix)
                       for pin in pins)
            used_spares += used
            unused_spares += not used
            used_on_chain += used and component.name in on_chain
            unused_on_chain += not used and component.name in on_chain
            if used and component.name not in on_chain:
                faults.append("used spare flip-flop %s is on no chain" % component.name)
            if not used and component.name in on_chain:
                faults.append("unused spare %s is on a chain" % component.name)
            continue
        if synchronizer and component.name in on_chain:
            faults.append("reset synchronizer %s is on a chain" % component.name)
        if not synchronizer and component.name not in on_chain:
            faults.append("flip-flop %s (%s) is on no chain" % (component.name, component.master))

    lengths = defaultdict(list)
    for index, flops in chains.items():
        lengths[domains[index]].append(len(flops))
    for domain, values in lengths.items():
        if values and max(values) - min(values) > 1:
            faults.append("chains of %s range from %d to %d flip-flops" % (domain, min(values), max(values)))
    if len(chains) != expected:
        faults.append("%d of %d chains traced" % (len(chains), expected))

    summary = "; ".join("%s: %d chains of %s" % (domain, len(values), sorted(set(values)))
                        for domain, values in sorted(lengths.items()))
    summary = ("%s; spare flip-flops (%s*): %d used, %d of them on chains; %d unused, %d of them on chains"
               % (summary or "no chains", spare_prefix or "none", used_spares, used_on_chain,
                  unused_spares, unused_on_chain))
    results.report("scan", faults, summary)


# ============================================================================
# Routing layers
# ============================================================================

def check_layers(results, design, settings, layers):
    faults = []
    for layer in layers:
        if layer.name in REMOVED_LAYERS:
            faults.append("the technology LEF defines %s" % layer.name)
    for name in sorted(design.layers_named & REMOVED_LAYERS):
        faults.append("the DEF uses %s" % name)
    if setting(settings, "max_route_layer") != "M7":
        faults.append("max_route_layer is %s, planned M7" % setting(settings, "max_route_layer"))
    routing = [layer.name for layer in layers if layer.kind == "ROUTING"]
    results.report("layers", faults, "routing layers %s, top signal layer %s"
                   % (" ".join(routing), setting(settings, "max_route_layer")))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=list(CHECKS))
    args = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(args.settings)
        layers = read_lef_layers(args.tech_lef)
        macros = read_lef_macros(args.lefs)
        sites = read_lef_sites(args.lefs)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan_def) if "utilization" in args.only else None
    except (LayoutError, OSError) as error:
        print("FAIL %-12s %s" % ("inputs", error))
        return 1

    steps = {
        "utilization": lambda: check_utilization(results, floorplan, settings, macros),
        "outline": lambda: check_outline(results, placed, settings),
        "keepout": lambda: check_keepout(results, placed, settings, macros, layers),
        "pins": lambda: check_pins(results, placed, settings),
        "macros": lambda: check_macros(results, placed, settings, macros, sites),
        "scan": lambda: check_scan(results, placed, settings, macros),
        "layers": lambda: check_layers(results, placed, settings, layers),
    }
    for name in CHECKS:
        if name not in args.only:
            continue
        try:
            steps[name]()
        except (LayoutError, KeyError, ValueError) as error:
            results.report(name, ["could not run: %r" % error], "not checked")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
