#!/usr/bin/env python3
# ============================================================================
# check_memory.py  Memory and swap ahead of a long run
# ============================================================================

"""Fail at once when the machine's memory and swap together fall short of
what a run needs, with the figures and the need."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap together, in GiB")
    parser.add_argument("--what", required=True, help="name of the run, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    args = parser.parse_args()

    figures = read_meminfo(args.meminfo)
    memory = figures["MemTotal"] / 2**20
    swap = figures["SwapTotal"] / 2**20
    if memory + swap < args.need_gb:
        print(f"{args.what} needs {args.need_gb:.0f} GiB of memory and swap together; this machine has "
              f"{memory:.1f} GiB of memory and {swap:.1f} GiB of swap. Add swap (README, section 'Use') "
              f"or run on a larger machine.", file=sys.stderr)
        return 1
    print(f"memory {memory:.1f} GiB and swap {swap:.1f} GiB, {args.what} needs {args.need_gb:.0f} GiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
