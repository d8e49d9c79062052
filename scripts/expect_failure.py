#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# expect_failure.py : every check rejects its bad case
# ----------------------------------------------------------------------------
import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def command_for(case, check, args):
    layout = case / "layout.def"
    settings = case / "settings.tcl" if (case / "settings.tcl").exists() else Path(args.settings)
    if check == "straps":
        return [sys.executable, str(HERE / "check_straps.py"), "--def", str(layout),
                "--tech-lef", args.tech_lef, "--settings", str(settings)]
    return [sys.executable, str(HERE / "check_floorplan.py"), "--def", str(layout),
            "--floorplan-def", str(layout), "--settings", str(settings),
            "--tech-lef", args.tech_lef, "--lefs", *args.lefs, "--only", check]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", type=Path)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    cases = sorted(path for path in args.cases.iterdir() if (path / "expect").is_file())
    if not cases:
        print("no cases under %s" % args.cases)
        return 1
    missed = 0
    for case in cases:
        check, fragment = (case / "expect").read_text().splitlines()[:2]
        run = subprocess.run(command_for(case, check, args), capture_output=True, text=True)
        output = run.stdout + run.stderr
        caught = run.returncode == 1 and ("FAIL %s" % check) in output and fragment in output
        missed += not caught
        print("%-8s %-24s %s" % ("rejected" if caught else "MISSED", case.name, fragment))
        if not caught:
            print(output)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
