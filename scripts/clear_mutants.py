#!/usr/bin/env python3
# ============================================================================
# clear_mutants.py  Hand-made mutants of the cadence clear
# ============================================================================

"""Change one line of the cadence clear's RTL (specification, section 9.4)
at a time, in a copy of rtl/, and run the bench runs that cover it. Every
mutant must fail a run; the unchanged RTL must pass them all."""

import argparse
import os
import shutil
import subprocess
import sys

# Mutants that no run can catch, with the reason
EQUIVALENT = {
    "clear_every_block": "the channel's state is written only by its field's end update, so clearing "
                         "it again at the later blocks of the job that cleared it changes nothing",
}

# name, file, text, mutated text, runs that must catch it
MUTANTS = [
    ("set_wins_over_take", "mcdi_loader.sv",
     "cad_clear_held <= (cad_clear_held | cad_clear_write) & ~cad_clear_take;",
     "cad_clear_held <= (cad_clear_held & ~cad_clear_take) | cad_clear_write;",
     ["irq,clear_edges"]),
    ("take_reads_write", "mcdi_loader.sv",
     ".push_clear  (field_start & cad_clear_held[in_dest]),",
     ".push_clear  (field_start & (cad_clear_held[in_dest] | cad_clear_write[in_dest])),",
     ["irq,clear_edges"]),
    ("clear_not_applied", "mcdi_cadence.sv",
     "assign clear_apply = read_valid & clear;",
     "assign clear_apply = 1'b0;",
     ["cadence32,clear_lock32", "cadence22,clear_lock22"]),
    ("clear_every_block", "mcdi_line_order.sv",
     "assign cad_clear = job_cad_clear & first_block;",
     "assign cad_clear = job_cad_clear;",
     ["cadence32,clear_lock32", "cadence22,clear_lock22"]),
    ("clear_without_request", "mcdi_line_order.sv",
     "assign cad_clear = job_cad_clear & first_block;",
     "assign cad_clear = first_block;",
     ["cadence32,clear_lock32", "cadence22,clear_lock22"]),
    ("no_forced_interpolation", "mcdi_search_control.sv",
     "? 2'd1 : job_e_info.mode_force;",
     "? 2'd0 : job_e_info.mode_force;",
     ["cadence32,clear_lock32", "cadence22,clear_lock22"]),
    ("request_in_wrong_entry", "mcdi_job_queue.sv",
     "clear_entries[write_pointer[0]] <= push_clear;",
     "clear_entries[~write_pointer[0]] <= push_clear;",
     ["cadence32,clear_lock32", "cadence22,clear_lock22"]),
    ("no_lock_drop_event", "mcdi_cadence.sv",
     "| (clear_apply & (state[channel].lock32 | state[channel].lock22));",
     "| 1'b0;",
     ["irq,clear_edges", "cadence32,clear_lock32"]),
    ("status_bit_from_synced", "mcdi_regs.sv",
     "cad_clear_held[read_address[3:0]],",
     "synced[read_address[3:0]],",
     ["registers,clear_channels"]),
    ("held_not_reset", "mcdi_loader.sv",
     "      cad_clear_held <= 16'd0;",
     "      cad_clear_held <= cad_clear_held;",
     ["reset_core,clear_resets"]),
]


def run_bench(copy, rtl, out, runs, jobs):
    environment = dict(os.environ, RTL=rtl, OUT=out, JOBS=str(jobs))
    result = subprocess.run(["tb/run_bench.sh", *runs], cwd=copy, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="project root or a copy with rtl/, tb/ and tests/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--null", action="store_true",
                        help="replace every mutation by no change; each must then survive")
    args = parser.parse_args()

    copy = os.path.abspath(args.copy)
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    runs = sorted({run for mutant in MUTANTS for run in mutant[4]})

    status, text = run_bench(copy, os.path.join(copy, "rtl"), os.path.join(out, "unchanged"),
                             runs, args.jobs)
    print(text.rstrip())
    if status != 0:
        print("MUTANTS FAIL: the unchanged RTL fails a run")
        return 1

    caught = 0
    equivalent = 0
    selected = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    for name, file_name, text_before, text_after, mutant_runs in selected:
        rtl = os.path.join(out, name, "rtl")
        shutil.copytree(os.path.join(copy, "rtl"), rtl)
        path = os.path.join(rtl, file_name)
        with open(path) as handle:
            source = handle.read()
        if source.count(text_before) != 1:
            print(f"MUTANT {name}: the text to change is not found once in {file_name}")
            return 1
        if not args.null:
            with open(path, "w") as handle:
                handle.write(source.replace(text_before, text_after))
        status, text = run_bench(copy, rtl, os.path.join(out, name, "tb"),
                                 mutant_runs, args.jobs)
        if status != 0:
            verdict = "caught"
            caught += 1
        elif name in EQUIVALENT:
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
