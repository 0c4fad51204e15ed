"""Targets of the specification that sign-off does not measure, on one level's layout."""

import argparse
import re
import sys

import numpy

from check_floorplan import (UTILIZATION_TARGET, UTILIZATION_TOLERANCE, SPARE_SHARE, check, results, load,
                             box_in_um, floorplan_utilization, pin_place, cell_area, standard_cells, spare_cells)

SLVT_SHARE = 0.28
SPARE_REACH_UM = 20.0
SPARE_GATES = 6
CHANNEL_LIMIT_UM = 12.0

# The die follows 1.6 times its height, rounded up to whole sites, which moves the ratio by less than 0.1%.
# We accept 1% (about 5 um of width) before the block's place in the chip floorplan has to be agreed again.
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01


def slvt_share(block):
    cells = standard_cells(block)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(cells) if cells else 0.0
    check(f"SLVT at most {SLVT_SHARE:.0%} of cells", bool(cells) and share <= SLVT_SHARE,
          f"{len(slvt)} of {len(cells)} ({100 * share:.1f}%)")


def spares(block):
    cells = standard_cells(block)
    spare = spare_cells(cells)
    total = sum(cell_area(inst) for inst in cells)
    spare_area = sum(cell_area(inst) for inst in spare)
    share = spare_area / total if total else 0.0
    check(f"spares at least {SPARE_SHARE:.0%} of cell area", share >= SPARE_SHARE,
          f"{spare_area:.0f} of {total:.0f} um2 ({100 * share:.2f}%)")

    # Distances are Manhattan, centre to centre, because an ECO wire is routed in x and y.
    def centres(instances):
        boxes = numpy.array([box_in_um(block, inst.getBBox()) for inst in instances]).reshape(-1, 4)
        return numpy.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))

    names = {inst.getName() for inst in spare}
    served = [inst for inst in cells if inst.getName() not in names]
    flops = centres([inst for inst in spare if inst.getMaster().getName().startswith("SDFH")])
    gates = centres([inst for inst in spare if not inst.getMaster().getName().startswith("SDFH")])
    points = centres(served)
    misses = []
    for start in range(0, len(points), 2048):
        chunk = points[start:start + 2048]
        if len(flops):
            flop_reach = numpy.abs(chunk[:, None, :] - flops[None, :, :]).sum(axis=2).min(axis=1)
        else:
            flop_reach = numpy.full(len(chunk), numpy.inf)
        if len(gates) >= SPARE_GATES:
            gate_reach = numpy.sort(numpy.abs(chunk[:, None, :] - gates[None, :, :]).sum(axis=2),
                                    axis=1)[:, SPARE_GATES - 1]
        else:
            gate_reach = numpy.full(len(chunk), numpy.inf)
        reach = numpy.maximum(flop_reach, gate_reach)
        for index in numpy.nonzero(reach > SPARE_REACH_UM)[0]:
            misses.append((reach[index], served[start + index].getName(), chunk[index]))
    detail = f"{len(misses)} of {len(served)} cells out of reach"
    if len(flops) == 0 or len(gates) < SPARE_GATES:
        detail += f", {len(flops)} spare flops and {len(gates)} spare gates in all"
    elif misses:
        far = max(misses, key=lambda miss: miss[0])
        detail += f", worst {far[1]} at ({far[2][0]:.1f}, {far[2][1]:.1f}) {far[0]:.1f} um"
    check(f"a spare flop and {SPARE_GATES} spare gates within {SPARE_REACH_UM:.0f} um of every cell",
          bool(served) and not misses, detail)


def clock_path_slew(sdc_files):
    # No project script reads clock-tree slew against an SDC limit yet, so a limit that appears fails here
    # until one does.
    limits = []
    for path in sdc_files:
        text = re.sub(r"\\\n", " ", open(path).read())
        for line in text.splitlines():
            if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                limits.append(f"{path}: {line.strip()}")
    check("no set_max_transition -clock_path in the SDC", not limits,
          "; ".join(limits) if limits else f"none in {len(sdc_files)} files, nothing to measure")


def pin_edges(block, wanted):
    """Every signal port on the edge that the first matching pattern gives."""
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for pattern, rule in wanted if re.match(pattern, name)), None)
        place = pin_place(block, bterm)
        if rule is None:
            misplaced.append(f"{name} has no edge in the plan")
        elif place is None:
            misplaced.append(f"{name} unplaced")
        elif not rule(*place):
            misplaced.append(f"{name} {place[0]} at ({place[1]:.1f}, {place[2]:.1f})")
    check("pins on their edges", not misplaced,
          f"{len(misplaced)} off: " + ", ".join(misplaced[:6]) if misplaced else "")


def quad(options):
    block = load(options.odb)

    utilization, core_area = floorplan_utilization(load(options.floorplan))
    check(f"utilization at floorplan {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}%, macros counted",
          abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2")

    # Pin plan: evt_out at the mouth of the bank channel nearest the middle, clk and rst_n at mid-height
    die = box_in_um(block, block.getDieArea())
    banks = sorted(box_in_um(block, inst.getBBox()) for inst in block.getInsts()
                   if inst.getMaster().getType() == "BLOCK")
    channels = [(west[2], east[0]) for west, east in zip(banks, banks[1:]) if east[0] - west[2] >= 6.0]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    channel = min(channels, key=lambda gap: abs((gap[0] + gap[1]) / 2 - middle_x), default=(0.0, 0.0))
    bank_bottom = min((bank[1] for bank in banks), default=die[3])
    pin_edges(block, [
        (r"evt_in_", lambda side, x, y: side == "south"),
        (r"evt_out_", lambda side, x, y: side == "north" and channel[0] <= x <= channel[1]),
        (r"(clk|rst_n)$", lambda side, x, y: side == "west" and abs(y - middle_y) <= 3.0),
        (r"(quad_id|est_|smp_|cfg_|stat_|scan_)", lambda side, x, y: side == "west" and y <= bank_bottom),
    ])

    slvt_share(block)
    spares(block)
    clock_path_slew(options.sdc)


def top(options):
    block = load(options.odb)

    # Outline
    rectangle = block.getDieAreaPolygon().isRect()
    west, south, east, north = box_in_um(block, block.getDieArea())
    aspect = (east - west) / (north - south)
    check(f"die a rectangle of {ASPECT}:1 +- {ASPECT_TOLERANCE:.0%}",
          rectangle and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"{'rectangle' if rectangle else 'not a rectangle'} {east - west:.3f} x {north - south:.3f} um, "
          f"{aspect:.4f}:1")

    # Channels between the quadrants, as a 2 x 2 block
    quads = [box_in_um(block, inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().getName() == "aff_quad"]
    if len(quads) == 4:
        south_west, south_east, north_west, north_east = sorted(quads, key=lambda box: (box[1], box[0]))
        gaps = [south_east[0] - south_west[2], north_east[0] - north_west[2],
                north_west[1] - south_west[3], north_east[1] - south_east[3]]
        check(f"channels between quadrants at most {CHANNEL_LIMIT_UM:.0f} um",
              all(0 < gap <= CHANNEL_LIMIT_UM for gap in gaps),
              "vertical {:.3f} and {:.3f}, horizontal {:.3f} and {:.3f} um".format(*gaps))
    else:
        check(f"channels between quadrants at most {CHANNEL_LIMIT_UM:.0f} um", False, f"{len(quads)} quadrants")

    pin_edges(block, [
        (r"(evt_in_q\d_|pt_in_)", lambda side, x, y: side == "south"),
        (r"(evt_out_q\d_|pt_out_)", lambda side, x, y: side == "north"),
        (r"(s_axi_|clk$|axi_aclk$|rst_n$|axi_aresetn$|scan_)", lambda side, x, y: side == "west"),
    ])

    slvt_share(block)
    spares(block)
    clock_path_slew(options.sdc)


parser = argparse.ArgumentParser(description=__doc__)
levels = parser.add_subparsers(dest="level", required=True)
quad_parser = levels.add_parser("quad", help="quadrant")
quad_parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
top_parser = levels.add_parser("top", help="top level")
for level_parser in (quad_parser, top_parser):
    level_parser.add_argument("--odb", required=True, help="final database (the placed one while developing)")
    level_parser.add_argument("--sdc", nargs="+", required=True, help="the level's SDC files, every mode")
options = parser.parse_args()

{"quad": quad, "top": top}[options.level](options)
failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
