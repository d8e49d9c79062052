#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_power_sources.py : feed points of pads across the die edge
# ----------------------------------------------------------------------------
# Runs scripts/power_sources.py on small DEFs written here:
#   good: a 70 x 70 um die whose VDD pad at (75, 75) and VSS pads at x = 0
#         and y = 0 reach across the edges; each must give its points
#   bad:  the same die without the VSS strap under the west pads; the script
#         must fail and name the pad that lands on nothing
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_sources.py"

SETTINGS = "set keepout_width 24.0\nset keepout_height 24.0\n"

# Vertical M7 straps (x, lowest y) in um of each rail, up to the die's top;
# the west VSS strap starts above the 24 um southwest keep-out
GOOD = {"VDD": [(20.0, 0.0), (28.0, 0.0), (69.0, 0.0)], "VSS": [(3.0, 30.0), (45.0, 0.0), (55.0, 0.0)]}
BAD = {"VDD": [(20.0, 0.0), (28.0, 0.0), (69.0, 0.0)], "VSS": [(45.0, 0.0), (55.0, 0.0)]}

# Points the good die must give: (rail, x, y) of pads across an edge
EDGE_POINTS = [
    ("VDD", 69.0, 70.0),   # pad (75, 75): strap at the east edge, clipped at the top
    ("VSS", 3.0, 50.0),    # pad (0, 50): west edge
    ("VSS", 45.0, 0.0),    # pad (50, 0): south edge, clipped at the bottom
    ("VSS", 55.0, 0.0),
]


def write_def(path, straps, size=70.0):
    scale = 1000
    lines = ["VERSION 5.8 ;", "DESIGN t ;", "UNITS DISTANCE MICRONS %d ;" % scale,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (size * scale, size * scale),
             "SPECIALNETS %d ;" % len(straps)]
    for net, xs in straps.items():
        wires = ["ROUTED" if i == 0 else "NEW" for i in range(len(xs))]
        body = "\n".join("  %s M7 544 + SHAPE STRIPE ( %d %d ) ( * %d )"
                         % (word, x * scale, y * scale, size * scale) for word, (x, y) in zip(wires, xs))
        lines.append("- %s ( * %s ) + USE %s\n%s ;"
                     % (net, net, "POWER" if net == "VDD" else "GROUND", body))
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(folder, straps):
    write_def(folder / "t.def", straps)
    (folder / "settings.tcl").write_text(SETTINGS)
    out = folder / "sources.toml"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(folder / "t.def"),
                             "--settings", str(folder / "settings.tcl"), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def points(toml):
    found = set()
    rail = None
    for line in toml.read_text().splitlines():
        if line.startswith("sources."):
            rail = line.split(".")[1].split()[0]
        elif line.strip().startswith('["M7"'):
            x, y = [float(v) for v in line.strip().strip("],").split(",")[1:]]
            found.add((rail, x, y))
    return found


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as tmp:
        folder = Path(tmp)
        result, out = run(folder, GOOD)
        print(result.stdout, end="")
        if result.returncode != 0 or not out.exists():
            print("FAIL good die: the script failed\n" + result.stderr)
            return 1
        found = points(out)
        for point in EDGE_POINTS:
            status = "PASS" if point in found else "FAIL"
            failures += status == "FAIL"
            print("%s edge pad point %s at (%.1f, %.1f)" % (status, point[0], point[1], point[2]))
        if "VSS pad at (0.00, 0.00) lies over the southwest keep-out" not in result.stdout:
            print("FAIL the corner VSS pad over the keep-out is not reported")
            failures += 1
        else:
            print("PASS the corner VSS pad over the keep-out is reported and feeds nothing")

        out.unlink()
        result, out = run(folder, BAD)
        if result.returncode == 0 or out.exists():
            print("FAIL bad die: a pad with no strap under it was accepted")
            failures += 1
        elif "the VSS pad at (0.00, 50.00) covers no M7 strap" not in result.stdout:
            print("FAIL bad die: failed without naming the pad at (0, 50)\n" + result.stdout + result.stderr)
            failures += 1
        else:
            print("PASS bad die rejected: the VSS pad at (0, 50) covers no M7 strap")
    print("power_sources test: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
