#!/usr/bin/env python3
# ============================================================================
# move_pin_macro.py  Copy of a DEF with one pin and one macro moved
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--step", type=int, default=480, help="database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    pin = re.compile(r"(^\s*-\s+" + re.escape(args.pin) + r"\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                     re.M | re.S)
    text, pins = pin.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + args.step}{m.group(3)}", text, count=1)
    macro = re.compile(r"(^\s*-\s+" + re.escape(args.macro) + r"\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)",
                       re.M)
    text, macros = macro.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + args.step}", text, count=1)
    if pins != 1 or macros != 1:
        sys.exit(f"move_pin_macro: found {pins} pin and {macros} macro placements to move")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
