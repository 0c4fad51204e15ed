#!/usr/bin/env python3
# Writes a copy of a quadrant view without its early clock-to-output arcs (view_arcs.tcl marks
# each with "early arc" on its timing group's first line), and renames its library after the
# corner. The top's build reads such copies, so that a change of the early arcs alone leaves it
# as it is; its ECO and sign-off read the views with both arcs.

import argparse
import re
import sys


def strip_early(lines):
    kept = []
    skipping = None
    removed = 0
    for line in lines:
        if skipping is not None:
            if line.rstrip() == skipping + "}":
                skipping = None
            continue
        match = re.match(r"^(\s*)timing\(\) \{.*early arc", line)
        if match:
            skipping = match.group(1)
            removed += 1
            continue
        kept.append(line)
    if skipping is not None:
        raise SystemExit("view_late_arcs.py: an early arc has no closing brace")
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("copy")
    parser.add_argument("--library", required=True, help="library name of the copy")
    args = parser.parse_args()
    with open(args.view) as stream:
        lines = stream.read().split("\n")
    if not lines or not re.match(r"^library \(\w+\)", lines[0]):
        raise SystemExit(f"view_late_arcs.py: {args.view} does not start with its library")
    lines[0] = re.sub(r"^library \(\w+\)", f"library ({args.library})", lines[0])
    kept, removed = strip_early(lines)
    with open(args.copy, "w") as stream:
        stream.write("\n".join(kept))
    print(f"{args.copy}: {removed} early arcs left out", file=sys.stderr)


if __name__ == "__main__":
    main()
