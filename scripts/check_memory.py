#!/usr/bin/env python3
# ============================================================================
# check_memory.py  Memory and swap ahead of a long run
# ============================================================================

"""Compare the machine's memory and swap together with what a run needs.

Where they fall short and --swap-file is given, add a swap file of the
missing size there (as root, with the disk room for it) and compare again;
--dry-run only says what it would add. Fail with the figures when the need
is still not met."""

import argparse
import math
import os
import shutil
import subprocess
import sys

DISK_SPARE_GIB = 16  # left free on the swap file's disk for the build and reports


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
    return figures["MemTotal"] / 2**20, figures["SwapTotal"] / 2**20


def add_swap(path, gib, dry_run):
    """Make and switch on a swap file of gib GiB; the reason it can't, else None."""
    folder = os.path.dirname(os.path.abspath(path)) or "/"
    if os.geteuid() != 0 and not dry_run:
        return "adding swap needs root"
    if os.path.exists(path):
        # A swap file of an earlier run that is no longer on, after a restart
        if dry_run:
            print(f"would switch on the swap file {path}", file=sys.stderr)
            return None
        done = subprocess.run(["swapon", path], capture_output=True, text=True)
        if done.returncode != 0:
            return f"{path} exists and 'swapon {path}' failed: {done.stderr.strip()}"
        print(f"switched on the swap file {path}", file=sys.stderr)
        return None
    probe = folder
    while not os.path.isdir(probe):
        probe = os.path.dirname(probe)
    free = shutil.disk_usage(probe).free / 2**30
    if free < gib + DISK_SPARE_GIB:
        return f"{probe} has {free:.0f} GiB free, under the {gib} GiB of swap and {DISK_SPARE_GIB} GiB spare"
    steps = [["mkdir", "-p", folder], ["fallocate", "-l", f"{gib}G", path], ["chmod", "600", path],
             ["mkswap", path], ["swapon", path]]
    if dry_run:
        print(f"would add {gib} GiB of swap at {path}: " + "; ".join(" ".join(step) for step in steps),
              file=sys.stderr)
        return None
    for step in steps:
        done = subprocess.run(step, capture_output=True, text=True)
        if done.returncode != 0:
            if os.path.exists(path):
                os.remove(path)
            return f"{' '.join(step)} failed: {done.stderr.strip()}"
    print(f"added {gib} GiB of swap at {path}; 'swapoff {path}' and removing the file take it off",
          file=sys.stderr)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--need-gb", type=float, required=True, help="memory and swap together, in GiB")
    parser.add_argument("--what", required=True, help="name of the run, for the message")
    parser.add_argument("--meminfo", default="/proc/meminfo")
    parser.add_argument("--swap-file", help="where to add swap when memory and swap fall short")
    parser.add_argument("--dry-run", action="store_true", help="say what swap would be added, add none")
    args = parser.parse_args()

    memory, swap = read_meminfo(args.meminfo)
    have = f"{memory:.1f} GiB of memory and {swap:.1f} GiB of swap"
    if memory + swap >= args.need_gb:
        print(f"{have}; {args.what} needs {args.need_gb:.0f} GiB together", file=sys.stderr)
        return 0

    short = f"{args.what} needs {args.need_gb:.0f} GiB of memory and swap together; this machine has {have}"
    if not args.swap_file:
        print(f"{short}.", file=sys.stderr)
        return 1
    missing = math.ceil(args.need_gb - memory - swap)
    failure = add_swap(args.swap_file, missing, args.dry_run)
    if failure:
        print(f"{short}, and no swap was added: {failure}.", file=sys.stderr)
        return 1
    if args.dry_run:
        return 0
    memory, swap = read_meminfo(args.meminfo)
    if memory + swap < args.need_gb:
        print(f"{short} after adding swap.", file=sys.stderr)
        return 1
    print(f"{memory:.1f} GiB of memory and {swap:.1f} GiB of swap; {args.what} needs {args.need_gb:.0f} GiB "
          f"together", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
