"""Cell census of one level's databases, by unit and by kind."""

import argparse
import collections
import re
import sys

import odb

WRAPPERS = ("aff_clock_gate", "aff_sram_256x128", "aff_sram_256x64", "aff_sync")

LOGIC = "synthesized logic"
SYNTHESIS_BUFFERS = "synthesis buffers"
SWAP = "scan swap (area only)"
TIES = "tie cells"
CLONES = "gate clones"
HOLD_SCAN = "hold buffers, scan inputs only"
HOLD_OTHER = "hold buffers, other"
TAPS = "tap cells"
ENDS = "row end cells"
FILL = "fill cells"
MACROS = "macros"

# Leaf-name patterns of the cells that the flow and our hooks insert, in table order
INSERTED = [
    ("port buffers", r"(input|output)\d+"),
    ("repair buffers", r"(place|wire|load_slew|rebuffer|split|max_cap|max_length)\d+"),
    ("data slew and detour buffers", r"(data_slew|detour_buf|cross_buf_)\d+"),
    (HOLD_OTHER, r"hold\d+"),
    ("clock tree buffers", r"clkbuf_.*|clk_trunk_.*|clk_root\d+|.*_split"),
    ("clock tree dummy loads", r"clkload\d+"),
    ("clock delay, tap and pad buffers",
     r"delaybuf_.*|clock_pad\d+|clock_slew\d+|clock_sink\d+|bank_clock_tap_\d+|.*_delay_(late_|eco_)?\d+"),
    ("spare flop clock buffers", r"clock_chain\d+"),
    ("spare cells", r"spare_\d+_.*"),
]

KINDS = [SYNTHESIS_BUFFERS, SWAP, TIES, CLONES]
for kind, _ in INSERTED:
    KINDS += [HOLD_SCAN, kind] if kind == HOLD_OTHER else [kind]
NOT_COUNTED = [TAPS, ENDS, FILL, MACROS]

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--area", default="", help="labels of the databases whose area is shown")
parser.add_argument("--output", help="file for the table, since openroad prints its banner on stdout")
parser.add_argument("databases", nargs="+", metavar="LABEL=DB")
args = parser.parse_args()


def path_of(name):
    return re.split(r"(?<!\\)/", name)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"cell_census: no design in {path}")
    return db, db.getChip().getBlock()


# Units from the synthesized hierarchy
def module_paths(block):
    paths = {}
    for mod_inst in block.getModInsts():
        parts = []
        walk = mod_inst
        while walk is not None:
            parts.append(walk.getName())
            walk = walk.getParent().getModInst()
        paths["/".join(reversed(parts))] = mod_inst.getMaster().getName().split("$")[0]
    return paths


def unit_of(name, modules):
    parts = path_of(name)[:-1]
    while parts and modules.get("/".join(parts)) in WRAPPERS:
        parts.pop()
    if not parts:
        return "", None
    key = "/".join(parts)
    if key not in modules:
        sys.exit(f"cell_census: {name} lies in {key}, which is no module of the synthesized netlist")
    return "/".join(re.sub(r"\\?\[\d+\\?\]", "[*]", part) for part in parts), modules[key]


def master_area(master):
    return master.getWidth() * master.getHeight()


def inserted_kind(inst):
    leaf = path_of(inst.getName())[-1]
    return next((label for label, pattern in INSERTED if re.fullmatch(pattern, leaf)), None)


# A hold buffer counts as scan when every load at the end of its chain of hold buffers is an SI pin
def hold_loads(inst):
    loads = []
    net = inst.findITerm("Y").getNet()
    if net is None:
        return loads
    if net.getBTerms():
        loads.append("port")
    for iterm in net.getITerms():
        if iterm.getInst() == inst or not iterm.isInputSignal():
            continue
        if inserted_kind(iterm.getInst()) == HOLD_OTHER:
            loads += hold_loads(iterm.getInst())
        else:
            loads.append(iterm.getMTerm().getName())
    return loads


def census(db, block, modules, units, synthesized):
    cells = collections.Counter()
    area = collections.Counter()
    names = {inst.getName() for inst in block.getInsts()}
    unknown = []
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        master_type = master.getType()
        tie = master_type in ("CORE_TIEHIGH", "CORE_TIELOW")
        size = master_area(master)

        if master_type == "BLOCK":
            kind = MACROS
        elif master_type == "CORE_SPACER":
            kind = FILL
        elif master_type == "CORE_WELLTAP":
            kind = ENDS if path_of(name)[-1].startswith("PHY_EDGE_ROW") else TAPS
        elif synthesized is None or name in synthesized:
            unit, module = unit_of(name, modules)
            units[unit] = module
            if tie:
                kind = TIES
            elif master.getName().startswith("BUF"):
                kind = SYNTHESIS_BUFFERS
            else:
                kind = (LOGIC, unit)

            # Scan flops are counted at the area of the DFFHQN they replaced
            if master.getName().startswith("SDFH"):
                twin = db.findMaster(re.sub(r"^SDFH", "DFFHQN", master.getName()))
                if twin is None:
                    sys.exit(f"cell_census: {name} is a {master.getName()}, which has no DFFHQN twin")
                area[SWAP] += size - master_area(twin)
                size = master_area(twin)
        else:
            kind = inserted_kind(inst)
            if kind == HOLD_OTHER and set(hold_loads(inst)) == {"SI"}:
                kind = HOLD_SCAN
            elif kind is None and tie:
                kind = TIES

            # Timing repair names a cloned gate after its original
            elif kind is None and inst.getSourceType() == "TIMING":
                if re.sub(r"_\d+$", "", name) in names or re.fullmatch(r"clone\d+", path_of(name)[-1]):
                    kind = CLONES
            if kind is None:
                unknown.append(name)
                continue
        cells[kind] += 1
        area[kind] += size
    if unknown:
        sys.exit(f"cell_census: {len(unknown)} cells of no known kind, for example {unknown[0]}")
    return cells, area


# Read every database
columns = []
modules = None
synthesized = None
units = {}
for entry in args.databases:
    label, _, path = entry.partition("=")
    if not path:
        sys.exit(f"cell_census: {entry} is not LABEL=DB")
    db, block = read_block(path)
    # The synthesized netlist (1_synth.odb) comes first, because its instance names tell
    # synthesized logic apart from the cells that the flow adds later
    if modules is None:
        if block.getRows():
            sys.exit(f"cell_census: {path} has rows, but the first database must be the synthesized netlist")
        modules = module_paths(block)
        if not modules:
            sys.exit(f"cell_census: {path} has no module hierarchy, so it cannot name the units")
        top = block.getName()
    micron = block.getDbUnitsPerMicron()
    cells, area = census(db, block, modules, units, synthesized)
    if synthesized is None:
        synthesized = {inst.getName() for inst in block.getInsts()}
    columns.append((label, path, cells, {key: value / micron / micron for key, value in area.items()}))

area_labels = [label for label in args.area.split(",") if label]
for label in area_labels:
    if label not in [column[0] for column in columns]:
        sys.exit(f"cell_census: --area names {label}, which is no database label")


# Table
def unit_label(unit):
    if unit == "":
        return f"{top} (own logic)"
    return f"``{unit}`` ({units[unit]})"


def number(value, places):
    return f"{value:,.{places}f}"


def line(fields):
    return "  ".join(field.ljust(width) if index == 0 else field.rjust(width)
                     for index, (field, width) in enumerate(zip(fields, widths))).rstrip()


def row(label, keys):
    fields = [label]
    for _, _, cells, _ in columns:
        fields.append("" if keys == [SWAP] else number(sum(cells[key] for key in keys), 0))
    for label_of_area in area_labels:
        area = next(column[3] for column in columns if column[0] == label_of_area)
        fields.append(number(sum(area.get(key, 0.0) for key in keys), 1))
    return line(fields)


logic_units = sorted(units, key=lambda unit: -max(column[2][(LOGIC, unit)] for column in columns))
rows = [(unit_label(unit), (LOGIC, unit)) for unit in logic_units] + [(kind, kind) for kind in KINDS]
counted = [key for _, key in rows]
header = ["Cells"] + [column[0] for column in columns] + [f"um² {label}" for label in area_labels]
widths = [max(len(label) for label, _ in rows)] + [max(11, len(field)) for field in header[1:]]
rule = "  ".join("=" * width for width in widths)

table = []
table.append(f".. Generated by flow/scripts/cell_census.py from the databases of run {args.run}:")
for label, path, _, _ in columns:
    table.append(f"   {label} build/{path.split('/build/')[-1]}")
table.append("")
table.append(rule)
table.append(line(header))
table.append(rule)
for label, key in rows:
    table.append(row(label, [key]))
table.append(rule.replace("=", "-"))
table.append(row("placed cells", counted))
for kind in NOT_COUNTED:
    table.append(row(f"{kind} (not counted)", [kind]))
table.append(rule)
table.append("")

text = "\n".join(table) + "\n"
if args.output:
    with open(args.output, "w") as output:
        output.write(text)
else:
    sys.stdout.write(text)
