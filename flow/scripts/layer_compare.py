#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one level (A0 against B0)."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^(M|V)[1-9]$")
MARKERS = {"BOUNDARY", "TEXT", "DIE", "DIEAREA"}


def fail(message):
    print(f"layer compare FAILED: {message}")
    sys.exit(1)


def layer_names(folder):
    names = {}
    properties_file = os.path.join(folder, "asap7.lyp")
    technology_file = os.path.join(folder, "asap7.lyt")
    for path in (properties_file, technology_file):
        if not os.path.isfile(path):
            fail(f"no layer map at {path}")
    for properties in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name

    # The LEF/DEF reader's map names a few layers that the display properties leave blank
    for entry in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology_file).read()):
        names.setdefault((int(entry[1]), int(entry[2])), entry[0])
    if not names:
        fail(f"no layer names in {folder}")
    return names


def layer_class(name):
    if name is None:
        return "unmapped"
    word = re.split(r"[\s.]", name)[0].upper()
    if METAL.match(word):
        return "M1 and up"
    if word in MARKERS:
        return "marker"
    return "below M1"


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def texts(layout, top, index):
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--a", required=True, help="A0 GDS")
parser.add_argument("--b", required=True, help="B0 GDS")
parser.add_argument("--report", help="table of every layer")
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/KLayout"),
                    help="folder of the kit's KLayout layer properties and technology")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--tile", type=float, default=25.0, help="tile edge (um)")
args = parser.parse_args()

start = time.time()
names = layer_names(args.layer_map)
layout_a, top_a = read_layout(args.a)
layout_b, top_b = read_layout(args.b)
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} and {top_b.name}")
if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
    fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
read_time = time.time() - start

# Layers of either file, each created empty in the other where it is missing
layers = sorted({(info.layer, info.datatype)
                 for layout in (layout_a, layout_b) for info in layout.layer_infos()})
indexes = [(layout_a.layer(layer, datatype), layout_b.layer(layer, datatype)) for layer, datatype in layers]

# Polygons: one tiled pass over all layers
# Each tile's XOR is clipped to the tile, and the result is merged again before counting,
# so a difference that crosses a tile edge counts once.
processor = db.TilingProcessor()
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
processor.dbu = layout_a.dbu
differences = []
for number, (index_a, index_b) in enumerate(indexes):
    processor.input(f"a{number}", top_a.begin_shapes_rec(index_a))
    processor.input(f"b{number}", top_b.begin_shapes_rec(index_b))
    region = db.Region()
    differences.append(region)
    processor.output(f"o{number}", region)
    processor.queue(f"_output(o{number}, a{number} ^ b{number})")
processor.execute("layer XOR")
xor_time = time.time() - start - read_time

rows = []
held_changed = []
metal_changed = []
for (layer, datatype), (index_a, index_b), region in zip(layers, indexes, differences):
    merged = region.merged()
    polygons = merged.count()
    area = merged.area() * layout_a.dbu ** 2
    text_changes = len(texts(layout_a, top_a, index_a) ^ texts(layout_b, top_b, index_b))
    name = names.get((layer, datatype))
    kind = layer_class(name)
    label = f"{layer}/{datatype} {name or '(not in the layer map)'}"
    if polygons == 0 and text_changes == 0:
        verdict = "same"
    elif kind == "M1 and up":
        verdict = "changed"
        metal_changed.append(label)
    else:
        verdict = "FAIL"
        held_changed.append(label)
    rows.append((f"{layer}/{datatype}", name or "-", kind, str(polygons), f"{area:.3f}", str(text_changes), verdict))

header = ("Layer", "Name", "Class", "Polygons", "Area um2", "Texts", "Result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
lines = [f"Layer XOR of {args.a} (A) and {args.b} (B), top cell {top_a.name}",
         f"{args.threads} threads, {args.tile:g} um tiles: read {read_time:.0f} s, XOR {xor_time:.0f} s, "
         f"total {time.time() - start:.0f} s",
         ""]
for row in [header] + rows:
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append("")

# Only M1 and the layers above it may change. Markers and layers that the map does not
# name are held as well, since B0 keeps placement and outline.
lines.append("changed from M1 up: " + (", ".join(metal_changed) if metal_changed else "none"))
if held_changed:
    lines.append(f"layer compare FAILED: {len(held_changed)} held layers differ: " + ", ".join(held_changed))
else:
    lines.append("layer compare passed: no layer below M1 differs")
text = "\n".join(lines) + "\n"
print(text, end="")
if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
sys.exit(1 if held_changed else 0)
