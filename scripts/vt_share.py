#!/usr/bin/env python3
# ==============================================================================
# vt_share.py  SLVT share of the standard cells of a netlist
# ==============================================================================
"""Count the standard cells of a flat netlist by threshold flavour."""

import argparse
import fnmatch
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
TOKEN = re.compile(r"\\\S+\s|//[^\n]*|/\*.*?\*/|;|[^\\;/]+|/", re.S)

# Fill, tap and decap cells carry no logic and are not counted. The
# synthesized netlist has none, so the figure stays comparable with the
# synthesis report, which counts every standard cell of its netlist.
PHYSICAL = ("FILLER*", "TAPCELL*", "DECAPx*")


def statements(path):
    """Statements of the netlist, split at semicolons outside escaped names."""
    with open(path) as handle:
        text = handle.read()
    current = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read the text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token)
    if position != len(text):
        raise ValueError(f"cannot read the text at offset {position}")
    rest = "".join(current).strip()
    if rest:
        yield rest


def count(path, macros):
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macro_count = 0
    modules = 0
    for statement in statements(path):
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].lstrip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"statement not understood: {statement[:80]!r}")
        master, name, pins = match.group(1), match.group(2), match.group(3).strip()
        flavour = FLAVOUR.search(master)
        if flavour and any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            if pins:
                raise ValueError(f"{name} of {master} is connected, so it is not fill or tap")
            physical += 1
        elif flavour:
            counts[flavour.group(1)] += 1
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            macro_count += 1
        else:
            raise ValueError(f"{name} is of unknown master {master}")
    if modules != 1:
        raise ValueError(f"{modules} modules, a flat netlist has one")
    return counts, physical, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT share must stay below this percentage")
    parser.add_argument("--macros", nargs="*", default=["fakeram*"], help="masters that are macros")
    args = parser.parse_args()

    try:
        counts, physical, macros = count(args.netlist, args.macros)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL, {args.netlist}: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL, {args.netlist}: no standard cells")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"vt_share: {verdict}, SLVT {counts['SL']} of {total} standard cells ({share:.2f}%, "
          f"limit below {args.limit:g}%), LVT {counts['L']}, RVT {counts['R']}, "
          f"{physical} fill and tap and {macros} macros not counted, {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
