#!/usr/bin/env python3
# ============================================================================
# design_json.py  Design description of the patched copy
# ============================================================================

"""Write the patched copy's design.json with its sources, bench and cases
named from the project's root, so that synthesis and sign-off read the copy
and the project's own specification, and the copy's model. Every bench run
is given the copy's case folder."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="root of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        target = os.path.join(args.copy, name)
        if not os.path.exists(target):
            raise SystemExit(f"{path}: {name} is not in the copy")
        return target

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    if "model" in design:
        design["model"] = moved(design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench.get(key, [])]

    # The bench runs from the project's root and reads its cases in the copy
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs from {args.copy}")


if __name__ == "__main__":
    sys.exit(main())
