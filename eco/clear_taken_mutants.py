#!/usr/bin/env python3
# ============================================================================
# clear_taken_mutants.py  Hand-made mutants of the taken-clear interrupt
# ============================================================================

"""Change the taken-clear interrupt of the patched copy's RTL (specification,
section 11.6) one mutant at a time, in a scratch copy of its rtl/, and run
the copy's bench runs that cover it. Every mutant must fail a run or be
argued equivalent; the unchanged RTL must pass them all."""

import argparse
import os
import shutil
import subprocess
import sys

# Mutants that no run can catch, with the reason
EQUIVALENT = {
    "hold_merge_removed": "a take is made only at a job's first beat, and a job's first block row is at least "
                          "876 beats (672 window beats and 204 current-field beats at FIELD_ROWS 2), so the "
                          "new hold never sees an event in its first held cycle and its merge never acts",
}

# The new hold on its own copy of the module, so that the three released
# holds keep theirs
HOLD = ("mcdi_event_hold.sv", "mcdi_event_hold_taken.sv",
        [("module mcdi_event_hold (", "module mcdi_event_hold_taken (")])
HOLD_INSTANCE = ("mcdi.sv", "  mcdi_event_hold u_event_clear_taken (", "  mcdi_event_hold_taken u_event_clear_taken (")

TAKE = "assign ev_clear_taken = push & field_start & cad_clear_held[in_dest];"
W1C = "irq_status_next = (irq_status & ~write_data[3:0]) | irq_set;"

# name, edits (file, text, mutated text), module copy or None, runs that must catch it
MUTANTS = [
    ("no_take_event", [("mcdi_loader.sv", TAKE, "assign ev_clear_taken = 1'b0;")], None,
     ["edges,clear_taken", "cadence32,clear_lock32"]),
    ("event_without_request", [("mcdi_loader.sv", TAKE, "assign ev_clear_taken = push & field_start;")], None,
     ["workload", "errors,taken_resets"]),
    ("event_without_field_start", [("mcdi_loader.sv", TAKE,
                                    "assign ev_clear_taken = push & cad_clear_held[in_dest];")], None,
     ["texture,taken_tiles"]),
    ("event_of_channel_0", [("mcdi_loader.sv", TAKE,
                             "assign ev_clear_taken = push & field_start & cad_clear_held[0];")], None,
     ["registers,clear_channels"]),
    ("w1c_wins_over_set", [("mcdi_regs.sv", W1C,
                            "irq_status_next = ((irq_status & ~write_data[3:0]) | irq_set) & ~{write_data[3], 3'd0};")],
     None, ["edges,clear_taken"]),
    ("bit_3_not_cleared", [("mcdi_regs.sv", W1C,
                            "irq_status_next = (irq_status & ~{1'b0, write_data[2:0]}) | irq_set;")], None,
     ["edges,clear_taken"]),
    ("enable_bit_3_not_written", [("mcdi_regs.sv", "irq_enable_next = write_data[3:0];",
                                   "irq_enable_next = {irq_enable[3], write_data[2:0]};")], None,
     ["registers,clear_channels", "edges,clear_taken"]),
    ("status_bit_3_not_read", [("mcdi_regs.sv", "ADDR_IRQ_STATUS:     read_value = {28'd0, irq_status};",
                                "ADDR_IRQ_STATUS:     read_value = {29'd0, irq_status[2:0]};")], None,
     ["cadence32,clear_lock32", "edges,clear_taken"]),
    ("irq_without_bit_3", [("mcdi_regs.sv", "irq <= |(irq_status_next & irq_enable_next) & ~reset_port;",
                            "irq <= |(irq_status_next[2:0] & irq_enable_next[2:0]) & ~reset_port;")], None,
     ["edges,clear_taken"]),
    ("status_bit_3_not_reset", [("mcdi_regs.sv", "      irq_status <= '0;",
                                 "      irq_status <= {irq_status[3], 3'd0};")], None,
     ["errors,taken_resets"]),
    ("enable_bit_3_not_reset", [("mcdi_regs.sv", "      irq_enable <= '0;",
                                 "      irq_enable <= {irq_enable[3], 3'd0};")], None,
     ["errors,taken_resets"]),
    ("hold_one_cycle", [HOLD_INSTANCE],
     HOLD[:2] + ([*HOLD[2], ("assign event_held = first | second;", "assign event_held = first;")],),
     ["edges,clear_taken"]),
    ("hold_three_cycles", [HOLD_INSTANCE],
     HOLD[:2] + ([*HOLD[2], ("  logic second;\n", "  logic second;\n  logic third;\n"),
                  ("      second <= first;\n", "      second <= first;\n      third  <= second;\n"),
                  ("      second <= 1'b0;\n", "      second <= 1'b0;\n      third  <= 1'b0;\n"),
                  ("assign event_held = first | second;", "assign event_held = first | second | third;")],),
     ["edges,clear_taken"]),
    ("hold_merge_removed", [HOLD_INSTANCE],
     HOLD[:2] + ([*HOLD[2], ("first  <= event_pulse & ~first;", "first  <= event_pulse;")],),
     ["edges,clear_taken", "errors,taken_resets", "cadence32,clear_lock32", "cadence22,clear_lock22",
      "irq,clear_edges"]),
]


def run_bench(copy, rtl, out, runs, jobs):
    environment = dict(os.environ, RTL=rtl, OUT=out, JOBS=str(jobs))
    result = subprocess.run(["tb/run_bench.sh", *runs], cwd=copy, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def replace_once(path, text_before, text_after, apply):
    with open(path) as handle:
        source = handle.read()
    if source.count(text_before) != 1:
        raise SystemExit(f"the text to change is not found once in {os.path.basename(path)}: {text_before!r}")
    if apply:
        with open(path, "w") as handle:
            handle.write(source.replace(text_before, text_after))


def make_mutant(copy_rtl, rtl, edits, module_copy, apply):
    shutil.copytree(copy_rtl, rtl)
    if module_copy is not None:
        source, target, changes = module_copy
        shutil.copyfile(os.path.join(rtl, source), os.path.join(rtl, target))
        for text_before, text_after in changes:
            replace_once(os.path.join(rtl, target), text_before, text_after, True)
        if not apply:
            os.remove(os.path.join(rtl, target))
    for file_name, text_before, text_after in edits:
        replace_once(os.path.join(rtl, file_name), text_before, text_after, apply)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="patched copy with rtl/, tb/ and tests/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--null", action="store_true",
                        help="replace every mutation by no change; each must then survive")
    args = parser.parse_args()

    copy = os.path.abspath(args.copy)
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    selected = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    if args.only and len(selected) != len(args.only):
        print(f"MUTANTS FAIL: unknown mutant among {args.only}")
        return 1
    runs = sorted({run for mutant in selected for run in mutant[3]})

    status, text = run_bench(copy, os.path.join(copy, "rtl"), os.path.join(out, "unchanged"), runs, args.jobs)
    print(text.rstrip())
    if status != 0:
        print("MUTANTS FAIL: the unchanged RTL fails a run")
        return 1

    caught = 0
    equivalent = 0
    for name, edits, module_copy, mutant_runs in selected:
        rtl = os.path.join(out, name, "rtl")
        make_mutant(os.path.join(copy, "rtl"), rtl, edits, module_copy, not args.null)
        status, text = run_bench(copy, rtl, os.path.join(out, name, "tb"), mutant_runs, args.jobs)
        if status != 0:
            verdict = "caught"
            caught += 1
        elif name in EQUIVALENT and not args.null:
            verdict = f"survived, argued equivalent: {EQUIVALENT[name]}"
            equivalent += 1
        else:
            verdict = "SURVIVED"
        print(f"MUTANT {name}: {verdict}")
        for line in text.splitlines():
            print(f"    {line}")
    print(f"{caught} of {len(selected)} mutants caught, {equivalent} argued equivalent")
    if caught + equivalent != len(selected):
        print("MUTANTS FAIL")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
