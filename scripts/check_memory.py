#!/usr/bin/env python3
# ============================================================================
# check_memory.py  Memory and swap ahead of a long run
# ============================================================================

"""Compare the machine's memory and swap with what a run needs.

With --need-gb, fail at once when memory and swap together fall short of the
need. With --jobs, each JOBS=GIB pair gives what the run needs at that many
checks at a time; print the largest count that the machine holds, or fail
with the figures when even the smallest does not fit."""

import argparse
import sys


def read_meminfo(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2 or not fields[0].endswith(":"):
                raise SystemExit(f"{path}:{number}: line not understood: {line.rstrip()}")
            figures[fields[0][:-1]] = int(fields[1])
    for key in ("MemTotal", "SwapTotal"):
        if key not in figures:
            raise SystemExit(f"{path}: no {key}")
    return figures


def job_pair(text):
    jobs, _, need = text.partition("=")
    try:
        pair = int(jobs), float(need)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not JOBS=GIB: {text}")
    if pair[0] < 1 or pair[1] <= 0:
        raise argparse.ArgumentTypeError(f"not JOBS=GIB: {text}")
    return pair


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    need = parser.add_mutually_exclusive_group(required=True)
    need.add_argument("--need-gb", type=float, help="memory and swap together, in GiB")
    need.add_argument("--jobs", type=job_pair, nargs="+", metavar="JOBS=GIB",
                      help="memory and swap together that the run needs at JOBS checks at a time")
    parser.add_argument("--what", required=True, help="name of the run, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    figures = read_meminfo(args.meminfo)
    memory = figures["MemTotal"] / 2**20
    swap = figures["SwapTotal"] / 2**20
    have = f"this machine has {memory:.1f} GiB of memory and {swap:.1f} GiB of swap"

    if args.need_gb is not None:
        if memory + swap < args.need_gb:
            print(f"{args.what} needs {args.need_gb:.0f} GiB of memory and swap together; {have}.",
                  file=sys.stderr)
            return 1
        print(f"memory {memory:.1f} GiB and swap {swap:.1f} GiB, {args.what} needs {args.need_gb:.0f} GiB",
              file=sys.stderr)
        return 0

    fitting = [jobs for jobs, gib in args.jobs if memory + swap >= gib]
    if not fitting:
        smallest = min(args.jobs, key=lambda pair: pair[1])
        print(f"{args.what} needs {smallest[1]:.0f} GiB of memory and swap together at "
              f"{smallest[0]} check{'s' if smallest[0] > 1 else ''} at a time; {have}.", file=sys.stderr)
        return 1
    jobs = max(fitting)
    print(f"{args.what}: {have}, {jobs} check{'s' if jobs > 1 else ''} at a time", file=sys.stderr)
    print(jobs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
