#!/usr/bin/env python3
"""Copy of a routed GDS with one standard cell moved, an input on which layer_compare.py must fail."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--shift", type=float, default=1.08, help="move east (um)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
centre = top.bbox().center()

# The logic cell nearest the middle of the block, so the choice does not depend on the file's order
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" not in name or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    where = instance.trans.disp
    candidates.append((abs(where.x - centre.x) + abs(where.y - centre.y), name, where.x, where.y, instance))
if not candidates:
    raise SystemExit(f"no standard cell instance in {top.name}")
distance, name, x, y, instance = min(candidates, key=lambda candidate: candidate[:4])

instance.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
layout.write(args.out)
print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {args.shift} um east into {args.out}")
