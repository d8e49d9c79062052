#!/usr/bin/env python3
# ============================================================================
# power_split.py  Power of a layout by group and by unit
# ============================================================================

"""Split an instance power table by group and by unit.

The table has one row an instance: instance, cell, internal, switching,
leakage and total power in watts, with a header line. The sign-off's power
check writes such a table for the final layout, and flow/power_estimate.tcl
writes one for a stage's database. The groups are the memories, the clock
network (clock gates and every buffer or inverter that drives a clock net
of the layout's DEF), the registers, the combinational cells and the
leakage of all cells. The unit is the instance's first name component
(u_loader, u_blender, ...), and cells outside the units (port, repair and
hold buffers) count to "buffers, top"; cells of the clock network count to
"clock tree" unless they are clock gates of a unit. The fixed allowance of
each SRAM is added to the total apart."""

import argparse
import gzip
import re
import sys

GROUPS = ["memories", "clock network", "registers", "combinational", "leakage"]
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
MEMORY = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_OUTPUTS = {"Y", "GCLK"}


def fail(message):
    sys.exit(f"power_split: FAIL, {message}")


def clock_drivers(def_path):
    """Instances whose output pin Y or GCLK is on a net marked USE CLOCK."""
    opener = gzip.open if def_path.endswith(".gz") else open
    drivers = set()
    pin_net = {}
    clock_nets = 0
    in_nets = False
    statement = []
    with opener(def_path, "rt") as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                statement = [text]
            elif statement and not text.startswith("NEW ") and not text.startswith("+ ROUTED"):
                statement.append(text)
            if statement and (" USE CLOCK" in text or text.endswith(";")):
                joined = " ".join(statement)
                if "+ USE CLOCK" in joined:
                    clock_nets += 1
                    net = statement[0].split()[1]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0]):
                        if inst == "PIN":
                            continue
                        inst = inst.replace("\\", "")
                        pin_net[(inst, pin)] = net
                        if pin in CLOCK_OUTPUTS:
                            drivers.add(inst)
                statement = []
    if not in_nets:
        fail(f"{def_path} has no NETS section")
    if clock_nets == 0:
        fail(f"{def_path} has no net marked USE CLOCK")
    return drivers, pin_net, clock_nets


def gated_registers(registers, pin_net, cells):
    """Registers whose clock pin a clock gate drives, through buffers or not."""
    driver_of = {net: inst for (inst, pin), net in pin_net.items() if pin in CLOCK_OUTPUTS}
    gated = 0
    for inst in registers:
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                break
            if CLOCK_GATE.match(cells.get(driver, "")):
                gated += 1
                break
            net = pin_net.get((driver, "A"))
    return gated


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header {header} is not that of an instance power table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: the parts do not add up to the total")
            rows.append((fields[0], fields[1], *values[:3]))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if "." in instance and head.startswith("u_") else "buffers, top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="instance power table (tab-separated)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout")
    parser.add_argument("--macros", type=int, default=14, help="SRAM instances expected")
    parser.add_argument("--allowance-mw", type=float, default=2.5, help="fixed power of each SRAM")
    parser.add_argument("--label", default="", help="name of the run, printed in the header")
    parser.add_argument("--calibration", type=float, help="factor from this estimate to the sign-off's figure")
    args = parser.parse_args()

    drivers, pin_net, clock_nets = clock_drivers(args.def_path)
    rows = read_table(args.table)
    cell_of = {row[0]: row[1] for row in rows}
    registers = [row[0] for row in rows if REGISTER.match(row[1])]
    groups = {group: 0.0 for group in GROUPS}
    units = {}
    counts = {"memories": 0, "clock gates": 0, "clock buffers": 0, "registers": 0}
    for instance, cell, internal, switching, leakage in rows:
        dynamic = internal + switching
        if MEMORY.match(cell):
            group = "memories"
            counts["memories"] += 1
        elif CLOCK_GATE.match(cell):
            group = "clock network"
            counts["clock gates"] += 1
        elif instance in drivers:
            group = "clock network"
            counts["clock buffers"] += 1
        elif REGISTER.match(cell):
            group = "registers"
            counts["registers"] += 1
        else:
            group = "combinational"
        groups[group] += dynamic
        groups["leakage"] += leakage
        unit = "clock tree" if group == "clock network" and not CLOCK_GATE.match(cell) else unit_of(instance)
        units.setdefault(unit, {"memories": 0.0, "clock network": 0.0, "registers": 0.0,
                                "combinational": 0.0, "leakage": 0.0})
        units[unit][group] += dynamic
        units[unit]["leakage"] += leakage
    if counts["memories"] != args.macros:
        fail(f"{counts['memories']} memory instances, expected {args.macros}")
    if counts["clock buffers"] == 0:
        fail("no clock buffer of the DEF's clock nets is in the table")

    cells = sum(groups.values()) * 1e3
    allowance = args.macros * args.allowance_mw
    print(f"POWER SPLIT {args.label}".rstrip())
    print(f"  {len(rows)} instances, {clock_nets} clock nets, {counts['clock gates']} clock gates, "
          f"{counts['clock buffers']} clock buffers, {counts['registers']} registers, "
          f"{gated_registers(registers, pin_net, cell_of)} of them behind a clock gate")
    print(f"  {'group':<16} {'mW':>9} {'share':>7}")
    for group in GROUPS:
        print(f"  {group:<16} {groups[group] * 1e3:9.2f} {100 * groups[group] * 1e3 / cells:6.1f}%")
    print(f"  {'table total':<16} {cells:9.2f}")
    print(f"  {'SRAM allowance':<16} {allowance:9.2f}   ({args.macros} x {args.allowance_mw} mW)")
    print(f"  {'total':<16} {cells + allowance:9.2f}")
    if args.calibration:
        print(f"  {'calibrated':<16} {(cells + allowance) * args.calibration:9.2f}   (x {args.calibration})")
    print(f"  {'unit':<16} {'total':>8} {'memory':>8} {'clock':>8} {'regs':>8} {'comb':>8} {'leak':>8}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        values = [parts[group] * 1e3 for group in GROUPS]
        print(f"  {unit:<16} {sum(values):8.2f} " + " ".join(f"{value:8.2f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
