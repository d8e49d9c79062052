#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_sampler.py : memory of a sign-off run, by check
# ----------------------------------------------------------------------------
# sample: every --interval seconds, adds up the resident and swapped memory
# of each process whose working folder or command line lies under a check's
# folder of the sign-off output (OUT/CHECK/...), and writes one line per
# check and sample, and one for the whole machine, until --pid ends.
# summary: each check's peak and time seen, with the elapsed time that the
# run's report gives each check.
import argparse
import json
import os
import sys
import time
from collections import defaultdict


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0])
    return values


def process_kib(pid):
    rss = swap = 0
    with open(f"/proc/{pid}/status") as handle:
        for line in handle:
            if line.startswith("VmRSS:"):
                rss = int(line.split()[1])
            elif line.startswith("VmSwap:"):
                swap = int(line.split()[1])
    return rss + swap


def check_of(pid, prefixes):
    """The check folder that a process works in or names, if any."""
    places = []
    try:
        places.append(os.readlink(f"/proc/{pid}/cwd"))
    except OSError:
        pass
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as handle:
            places += handle.read().decode(errors="replace").split("\0")
    except OSError:
        pass
    for place in places:
        for prefix in prefixes:
            at = place.find(prefix)
            if at >= 0:
                rest = place[at + len(prefix):].split("/")[0]
                if rest:
                    return rest
    return None


def sample(args):
    given = os.path.normpath(args.out_dir)
    prefixes = sorted({p.rstrip("/") + "/" for p in (given, os.path.abspath(given), os.path.realpath(given))},
                      key=len, reverse=True)
    with open(args.log, "a") as log:
        while True:
            totals = defaultdict(int)
            for entry in os.listdir("/proc"):
                if not entry.isdigit():
                    continue
                try:
                    check = check_of(entry, prefixes)
                    if check:
                        totals[check] += process_kib(entry)
                except (OSError, ValueError):
                    continue
            info = meminfo()
            used = (info["MemTotal"] - info["MemAvailable"]) + (info["SwapTotal"] - info["SwapFree"])
            stamp = int(time.time())
            log.write(f"{stamp}\tmachine\t{used / 1048576:.2f}\n")
            for check, kib in sorted(totals.items()):
                log.write(f"{stamp}\t{check}\t{kib / 1048576:.2f}\n")
            log.flush()
            if args.pid and not os.path.exists(f"/proc/{args.pid}"):
                return 0
            time.sleep(args.interval)


def summary(args):
    peak, first, last = defaultdict(float), {}, {}
    with open(args.log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print(f"memory_sampler: {args.log}:{number}: unparsed line", file=sys.stderr)
                return 1
            stamp, check, gib = int(fields[0]), fields[1], float(fields[2])
            peak[check] = max(peak[check], gib)
            first.setdefault(check, stamp)
            last[check] = stamp
    if "machine" not in peak:
        print(f"memory_sampler: {args.log}: no sample", file=sys.stderr)
        return 1
    seconds = {}
    if args.report:
        with open(args.report) as handle:
            report = json.load(handle)
        seconds = {name: check.get("seconds") for name, check in report["checks"].items()}
    names = sorted(set(peak) | set(seconds), key=lambda n: (n == "machine", n))
    print("check\telapsed_s\tpeak_gib\tseen_s")
    for name in names:
        elapsed = seconds.get(name)
        elapsed = "-" if elapsed is None else f"{elapsed:.0f}"
        seen = f"{last[name] - first[name]}" if name in first else "-"
        held = f"{peak[name]:.1f}" if name in peak else "-"
        print(f"{name}\t{elapsed}\t{held}\t{seen}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("sample")
    run.add_argument("--out-dir", required=True, help="the sign-off run's output folder")
    run.add_argument("--log", required=True)
    run.add_argument("--interval", type=float, default=10.0)
    run.add_argument("--pid", type=int, help="stop once this process has ended")
    total = commands.add_parser("summary")
    total.add_argument("--log", required=True)
    total.add_argument("--report", help="the run's report.json, for each check's elapsed time")
    args = parser.parse_args()
    return sample(args) if args.command == "sample" else summary(args)


if __name__ == "__main__":
    sys.exit(main())
