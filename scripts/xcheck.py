#!/usr/bin/env python3
# ==============================================================================
# xcheck.py  Four-state reset check of the mcdi control outputs
# ==============================================================================
"""Run the reset X check on the RTL or on a netlist and report per output."""

import argparse
import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ModelError, check_models, fail, run_simulation, write_models  # noqa: E402

SRAM_MODELS = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x64.sv"]


def rtl_sources(design, rtl_root):
    with open(design) as handle:
        files = json.load(handle)["files"]
    sources = [os.path.join(rtl_root, path) for path in files]
    return sources + sorted(glob.glob("tb/models/*.sv"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulator", required=True, help="command that compiles and runs (-f, --top)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design.json paths")
    parser.add_argument("--netlist", help="check this netlist instead of the RTL")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--out", default="build/v/xcheck")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        if args.netlist:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise ModelError("FLOW_HOME is not set")
            if not os.path.isfile(args.netlist):
                raise ModelError(f"netlist {args.netlist} not found")
            models = os.path.join(args.out, "cells.v")
            skip = {os.path.splitext(os.path.basename(path))[0] for path in SRAM_MODELS}
            cells = write_models([args.netlist], models, flow_home, skip)
            compared = check_models(cells, args.out, flow_home, args.simulator, args.timeout)
            print(f"xcheck: {len(cells)} cell models from Liberty, {compared} match the kit's Verilog")
            sources = [models] + SRAM_MODELS + [args.netlist]
            subject = args.netlist
        else:
            if not os.path.isfile(args.design):
                raise ModelError(f"{args.design} not found")
            sources = rtl_sources(args.design, args.rtl_root)
            subject = f"RTL of {args.design} in {args.rtl_root}"
        sources.append(args.bench)
        absent = [path for path in sources if not os.path.isfile(path)]
        if absent:
            raise ModelError(f"input {absent[0]} not found")
        status, log_path, seconds = run_simulation(args.simulator, args.out, sources, "xcheck_tb", args.timeout)
    except ModelError as error:
        fail(f"xcheck: FAIL, {error}")

    print(f"xcheck: {subject}, {seconds:.0f} s")
    if status is None:
        fail(f"xcheck: FAIL, time-out after {args.timeout} s (log {log_path})")
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    signal_lines = [line for line in lines if line.startswith("XCHECK SIGNAL ")]
    for line in [line for line in lines if line.startswith("XCHECK ")]:
        print("  " + line)
    problems = []
    if status != 0:
        problems.append(f"simulator exit status {status}")
    if len(signal_lines) != 10:
        problems.append(f"{len(signal_lines)} signal results for 10 control outputs")
    problems += [line for line in signal_lines if not line.endswith(" PASS")]
    if not any(line.startswith("XCHECK PASS") for line in lines):
        problems.append("no XCHECK PASS line")
    if problems:
        for problem in problems:
            print(f"xcheck: {problem}")
        fail(f"xcheck: FAIL (log {log_path})")
    print("xcheck: PASS, no control output unknown from E4 after reset release")


if __name__ == "__main__":
    main()
