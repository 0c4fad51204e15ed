"""Holds the placed quadrant and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

import odb

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = 12.0
HALO_UM = 1.0
TOP_LAYER = "M6"
CHAINS = 4
SPARE_SHARE = 0.02

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_in_um(block, box):
    micron = block.getDbUnitsPerMicron()
    return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def floorplan_utilization(floorplan):
    """Share of the core that every instance takes, macros counted, in percent, and the core area."""
    micron = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    core_area = core.dx() / micron * core.dy() / micron
    used = sum(inst.getMaster().getWidth() / micron * inst.getMaster().getHeight() / micron
               for inst in floorplan.getInsts())
    return 100.0 * used / core_area, core_area


def pin_place(block, bterm):
    """Die edge and centre (um) of a port's first pin shape, or None while it is unplaced."""
    boxes = [box_in_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    die = box_in_um(block, block.getDieArea())
    x = (boxes[0][0] + boxes[0][2]) / 2
    y = (boxes[0][1] + boxes[0][3]) / 2
    if abs(y - die[1]) < 0.5:
        side = "south"
    elif abs(y - die[3]) < 0.5:
        side = "north"
    elif abs(x - die[0]) < 0.5:
        side = "west"
    else:
        side = "east"
    return side, x, y


def cell_area(inst):
    micron = inst.getBlock().getDbUnitsPerMicron()
    return inst.getMaster().getWidth() / micron * inst.getMaster().getHeight() / micron


def standard_cells(block):
    """Logic cells: no macros, taps, tie cells, fillers or decaps."""
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith("TAPCELL")]


SPARE_NAME = re.compile(r"spare_[0-9]+_")


def spare_cells(cells):
    """Cells of the spare clusters (spare_<index>_<cell>); the top's clock chains to the spare flops
    are working buffers, not spares."""
    return [inst for inst in cells if SPARE_NAME.match(inst.getName())]


def shift_loads(net):
    """SI pins and ports that a net reaches, through any buffers that repair put in."""
    shift_ins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                shift_ins.append(inst)
            elif inst.getMaster().getName().startswith("BUF") and iterm.isInputSignal():
                nets.append(inst.findITerm("Y").getNet())
    return shift_ins, ports


def clock_root(net):
    """The port that a clock net comes from, through buffers, inverters and gates."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        pin = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        if inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--config", required=True, help="ORFS configuration of the block")
    options = parser.parse_args()

    block = load(options.odb)
    micron = block.getDbUnitsPerMicron()

    def um(value):
        return value / micron

    def box_um(box):
        return box_in_um(block, box)

    # Flow settings
    settings = {}
    with open(options.config) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    check("routing ends at " + TOP_LAYER, settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")

    supply_layers = set()
    signal_layers = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                else:
                    signal_layers.add(layer)
    check("supply pins on " + TOP_LAYER, supply_layers == {TOP_LAYER}, ", ".join(sorted(supply_layers)))
    tech = block.getDataBase().getTech()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = [layer for layer in signal_layers if tech.findLayer(layer).getRoutingLevel() > top_level]
    check("signal pins at or below " + TOP_LAYER, not high, ", ".join(sorted(signal_layers)))

    # Utilization at floorplan, macros counted
    utilization, core_area = floorplan_utilization(load(options.floorplan))
    check(f"utilization at floorplan {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}%",
          abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2")

    # Banks: one row of four facing pairs along the north edge, west bank mirrored
    core = block.getCoreArea()
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                   key=lambda inst: inst.getBBox().xMin())
    check("eight banks", len(banks) == 8, f"{len(banks)} found")
    orients = [bank.getOrient() for bank in banks]
    check("west bank of each pair mirrored (MY), east bank R0",
          orients == ["MY", "R0"] * (len(banks) // 2), " ".join(orients))
    channels = [um(east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(banks[0::2], banks[1::2])]
    check(f"{CHANNEL_UM:.0f} um channel in every pair", all(abs(width - CHANNEL_UM) < 0.1 for width in channels),
          " ".join(f"{width:.2f}" for width in channels))
    tops = [um(core.yMax() - bank.getBBox().yMax()) for bank in banks]
    check("banks along the north edge", all(0 <= gap < 1.0 for gap in tops),
          f"at most {max(tops, default=0):.2f} um below the core top")

    # Keep-outs: halo and hard blockage on every bank, no cell inside them
    blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages()
                 if not blockage.isSoft()]
    keepouts = []
    for bank in banks:
        box = box_um(bank.getBBox())
        halo = bank.getHalo()
        grown = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        halo_ok = halo is not None and min(um(halo.xMin()), um(halo.yMin()),
                                           um(halo.xMax()), um(halo.yMax())) >= HALO_UM
        covered = any(blockage[0] <= grown[0] + 0.01 and blockage[1] <= grown[1] + 0.01
                      and blockage[2] >= min(grown[2], um(core.xMax())) - 0.01
                      and blockage[3] >= min(grown[3], um(core.yMax())) - 0.01 for blockage in blockages)
        keepouts.append(grown)
        check(f"keep-out around {bank.getName()}", halo_ok and covered,
              "halo " + ("ok" if halo_ok else "missing") + ", blockage " + ("ok" if covered else "missing"))
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getType() != "BLOCK"
                 and any(overlaps(box_um(inst.getBBox()), keepout) for keepout in keepouts)
                 and not inst.getMaster().getName().startswith("TAPCELL")]
    check("no cell inside a bank keep-out", not intruders, ", ".join(intruders[:5]))

    # Pin sides
    die = box_um(block.getDieArea())
    middle = (die[1] + die[3]) / 2
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        place = pin_place(block, bterm)
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        side, x, y = place
        wanted = "south" if name.startswith("evt_in_") else "north" if name.startswith("evt_out_") else "west"
        if side != wanted:
            misplaced.append(f"{name} {side}")
        elif name in ("clk", "rst_n") and abs(y - middle) > 5.0:
            misplaced.append(f"{name} at y {y:.1f}, not mid-height")
    check("pins on their edges", not misplaced, ", ".join(misplaced[:8]))

    # Scan: every register a scan flop, four chains from scan_in to scan_out
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())]
    check("every register is a scan flop", not plain, ", ".join(plain[:5]))
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    loose = [name for name, flop in flops.items()
             if flop.findITerm("SE").getNet() is None
             or clock_root(flop.findITerm("SE").getNet()) != "scan_en"]
    check("scan enable on every scan flop", not loose, ", ".join(loose[:5]))

    seen = set()
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        out = block.findBTerm(f"scan_out[{index}]")
        if port is None or out is None:
            check(f"chain {index}", False, "scan ports missing")
            continue
        shift_ins, ports = shift_loads(port.getNet())
        chain = []
        domains = set()
        ends = False
        while len(shift_ins) == 1 and shift_ins[0].getName() not in seen:
            flop = shift_ins[0]
            seen.add(flop.getName())
            chain.append(flop)
            domains.add(clock_root(flop.findITerm("CLK").getNet()))
            shift_ins, ports = shift_loads(flop.findITerm("QN").getNet())
            ends = out.getName() in ports
        last = chain[-1].getName() if chain else ""
        lengths.append(len(chain))
        check(f"chain {index} from scan_in to scan_out", ends and "first_stage" not in last,
              f"{len(chain)} flops, clock {', '.join(sorted(str(domain) for domain in domains))}, ends on {last}")
        check(f"chain {index} in one clock domain", len(domains) == 1)
    check("every scan flop on a chain", len(seen) == len(flops), f"{len(seen)} of {len(flops)}")
    check("chains balanced", lengths and max(lengths) - min(lengths) <= 1, " ".join(map(str, lengths)))

    # Spares: at least 2% of the cell area, gates dont_touch
    cells = standard_cells(block)
    spares = spare_cells(cells)
    spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith("SDFH")]
    cell_total = sum(cell_area(inst) for inst in cells)
    spare_area = sum(cell_area(inst) for inst in spares)
    check(f"spares at least {SPARE_SHARE:.0%} of cell area", spare_area >= SPARE_SHARE * cell_total,
          f"{len(spare_flops)} clusters, {spare_area:.0f} of {cell_total:.0f} um2 ({100 * spare_area / cell_total:.1f}%)")
    touchable = [inst.getName() for inst in spares
                 if not inst.getMaster().getName().startswith("SDFH") and not inst.isDoNotTouch()]
    check("spare gates dont_touch, spare flops free",
          not touchable and not any(flop.isDoNotTouch() for flop in spare_flops), ", ".join(touchable[:5]))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
