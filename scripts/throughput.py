#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput.py : stream the throughput cases at full rate and judge them
# ----------------------------------------------------------------------------
"""Runs the bench test ``throughput`` on every case folder tests/cases/tput_*
(model/gen_throughput.py), each in a simulation of its own, and prints one
row a case: FIELD_ROWS, jobs, cycles_per_block (specification, section 8)
and the longest idle gap of the output, before a block or inside one, with
its job and block.

Exit status: 1 when a bench run fails (an output beat differs from the
model, or no verdict), or when a case exceeds the limit of 256 cycles a
block and signoff/pending holds no own-key row ``throughput_cases``; with
that row the verdict is OPEN and the status 0, as the sign-off's OPEN.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

PENDING_KEY = "throughput_cases"

SUMMARY = re.compile(r"^THROUGHPUT case (\S+) rows (\d+) jobs (\d+) blocks (\d+) beats (\d+) cycles (\d+) "
                     r"cycles_per_block ([0-9.]+)$")
WORST = re.compile(r"^THROUGHPUT worst idle (\d+) cycles before job (-?\d+) block \((-?\d+),(-?\d+)\), "
                   r"worst gap within a block (\d+) cycles in job (-?\d+) block \((-?\d+),(-?\d+)\), "
                   r"(\d+) cycles within blocks in all$")
JOB = re.compile(r"^THROUGHPUT job (\d+): idle (\d+) cycles before its blocks, (\d+) within; "
                 r"input stalls (\d+) cycles in its priming phases")


def pending_keys(path):
    """Own keys (no colon) of the pending list, one row a key then its reason."""
    keys = set()
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def run_case(bench, case, cases, out, period_ns, reuse):
    log = out / f"{case}.log"
    fresh = (reuse and log.is_file() and log.stat().st_mtime > Path(bench).stat().st_mtime
             and all(log.stat().st_mtime > path.stat().st_mtime for path in (cases / case).iterdir()))
    if not fresh:
        with open(log, "w") as handle:
            subprocess.run([bench, "+verilator+seed+1", "+test=throughput", f"+tput_case={case}",
                            f"+cases={cases}", f"+period_ns={period_ns}"],
                           stdout=handle, stderr=subprocess.STDOUT, check=False)
    return parse(case, log)


def parse(case, log):
    result = {"case": case, "log": str(log), "verdict": "no verdict", "rows": None, "jobs": None,
              "per_block": None, "worst": None, "where": "", "job_idle": {}, "priming_stalls": {}}
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            result["verdict"] = line.strip()
        match = SUMMARY.match(line)
        if match:
            result["rows"], result["jobs"] = int(match.group(2)), int(match.group(3))
            # exact, not the bench's rounded print: 256 cycles / beat count
            result["per_block"] = 256.0 * int(match.group(6)) / int(match.group(5))
        match = WORST.match(line)
        if match:
            before, within = int(match.group(1)), int(match.group(5))
            # the longest gap, before a block or inside one
            if within > before:
                result["worst"] = within
                result["where"] = f"in job {match.group(6)} ({match.group(7)},{match.group(8)})"
            else:
                result["worst"] = before
                if before > 0:
                    result["where"] = f"before job {match.group(2)} ({match.group(3)},{match.group(4)})"
        match = JOB.match(line)
        if match:
            result["job_idle"][int(match.group(1))] = int(match.group(2)) + int(match.group(3))
            result["priming_stalls"][int(match.group(1))] = int(match.group(4))
    return result


def main():
    parser = argparse.ArgumentParser(description="Throughput cases at full rate against the 256-cycle limit.")
    parser.add_argument("--bench", required=True, help="the Verilator bench binary (tb/run_bench.sh)")
    parser.add_argument("--cases", default="tests/cases", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--limit", type=float, default=256.0)
    parser.add_argument("--period-ns", default="0.909")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", action="store_true",
                        help="read a case's log again when it is newer than the bench and the case")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    cases = sorted(path.name for path in args.cases.iterdir() if path.name.startswith("tput_") and path.is_dir())
    if args.only:
        cases = [case for case in cases if case in args.only]
    if not cases:
        print(f"no throughput cases (tput_*) under {args.cases}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run_case(args.bench, case, args.cases, args.out,
                                                      args.period_ns, args.reuse), cases))

    print(f"{'case':<16} {'FIELD_ROWS':>10} {'jobs':>5} {'cycles_per_block':>16} {'worst idle':>10}  "
          f"where (before or in the block)  bench")
    broken, over = [], []
    for result in results:
        bench_ok = result["verdict"] == "BENCH PASS" and result["per_block"] is not None
        if not bench_ok:
            broken.append(result)
        elif result["per_block"] > args.limit:
            over.append(result)
        per_block = f"{result['per_block']:.4f}" if result["per_block"] is not None else "-"
        worst = str(result["worst"]) if result["worst"] is not None else "-"
        print(f"{result['case']:<16} {str(result['rows'] or '-'):>10} {str(result['jobs'] or '-'):>5} "
              f"{per_block:>16} {worst:>10}  {result['where'] or '-':<31} "
              f"{'PASS' if bench_ok else result['verdict'] + ' (' + result['log'] + ')'}")

    for result in broken:
        print(f"FAIL {result['case']}: the bench run did not pass, see {result['log']}")
    for result in over:
        print(f"{result['case']}: cycles_per_block {result['per_block']:.4f} is over {args.limit:g}")
    if broken:
        print("THROUGHPUT FAIL")
        return 1
    if over:
        if PENDING_KEY in pending_keys(args.pending):
            print(f"THROUGHPUT OPEN: {len(over)} of {len(results)} cases over {args.limit:g}, "
                  f"pending {PENDING_KEY} in {args.pending}")
            return 0
        print(f"THROUGHPUT FAIL: {len(over)} of {len(results)} cases over {args.limit:g}, "
              f"and {args.pending} holds no row {PENDING_KEY}")
        return 1
    print(f"THROUGHPUT PASS: {len(results)} cases at most {args.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
