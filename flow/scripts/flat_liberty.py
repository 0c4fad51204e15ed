#!/usr/bin/env python3
"""Liberty of one corner for flat timing, with the kit's clock gates readable in scan shift.

Usage: flat_liberty.py OUT_DIR LIBERTY...

Prints the Liberty paths to read, one line, separated by spaces. A file without an integrated
clock gate is read where it lies. A file with one is copied to OUT_DIR (outside the repository),
and in the copy the clock gates' output pin loses the condition of its enabled clock arc,
'when : "(ENA) + (!ENA * SE)"', in its timing groups (its power groups keep theirs).

Reason: with scan_en held at 1 by the shift mode's case analysis, OpenSTA disables the kit's
CLK to GCLK arcs while that condition stands, so no clock passes a clock gate, and every register
behind one is unclocked: untimed, and left out of the mean clock arrival that the port budgets
count from. The top's sign-off reads the kit's clock gates without this condition. The condition
says only that the gate is open, which the arc's own sense already implies.

Fails when a file with a clock gate has no such condition to remove, so that a changed kit stops
the check instead of passing it unread.
"""

import gzip
import os
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
GROUP = re.compile(r'^\s*(timing|internal_power)\s*\(')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def strip(lines):
    """Lines without the condition on the clock gates' GCLK pins, and the count removed."""
    out = []
    removed = 0
    gate = False
    pin = None
    group = None
    for line in lines:
        cell = CELL.match(line)
        if cell:
            gate = cell.group(1).startswith("ICG")
            pin = None
        named = PIN.match(line)
        if named:
            pin = named.group(1)
            group = None
        opened = GROUP.match(line)
        if opened:
            group = opened.group(1)
        if gate and pin == "GCLK" and group == "timing" and CONDITION.match(line):
            removed += 1
            out.append("\n")
            continue
        out.append(line)
    return out, removed


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    out_dir = argv[1]
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for path in argv[2:]:
        lines = read(path)
        if not any("clock_gating_integrated_cell" in line for line in lines):
            paths.append(path)
            continue
        kept, removed = strip(lines)
        gates = sum(1 for line in lines if "clock_gating_integrated_cell" in line)
        if removed == 0:
            sys.exit(f"flat_liberty: {path} has {gates} clock gates and no condition on GCLK to remove")
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(out_dir, name)
        with open(target, "w") as handle:
            handle.writelines(kept)
        print(f"flat_liberty: {name}: {gates} clock gates, {removed} conditions removed", file=sys.stderr)
        paths.append(target)
    print(" ".join(paths))


if __name__ == "__main__":
    main(sys.argv)
