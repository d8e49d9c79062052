#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content digest of a stage's inputs
# ----------------------------------------------------------------------------
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in sorted(set(args.inputs)):
        if not path.is_file():
            sys.stderr.write("stamp: ERROR: input %s of %s is missing\n" % (path, args.stamp))
            sys.exit(1)
        digest.update(b"file\0" + str(path).encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    line = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees the old date otherwise
    if args.stamp.is_file() and args.stamp.read_text() == line:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print("stamp: %s changed" % args.stamp)


if __name__ == "__main__":
    main()
