#!/usr/bin/env python3
# Floorplan and scan targets of one level (run with openroad -python)
import argparse
import os
import re
import sys

import odb

# Floorplan targets
START_UTILIZATION = 0.52
START_TOLERANCE = 0.04
PLACED_UTILIZATION_MAX = 0.68
SRAM_CHANNEL_MIN = 80.0
PARTITION_CHANNEL_MAX = 25.0
PARTITION_SOUTH_GAP = 10.0
CHANNEL_CELLS_MAX = 0
BANK_BAND_MIN = 70.0
CHANNEL_UTILIZATION_MAX = 0.50
PARTITION_LAYERS = ("Metal5", "TopMetal1")
TOP_LAYERS = ("TopMetal1", "TopMetal2")
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# Longest SRAM read net, pin to load: 150 um is about 38 fF at the slow corner against 64
SRAM_OUTPUT_NET_MAX = 150.0
PARTITION_MASTER = "stsv_corr"
TURNED = {"R90", "R270", "MXR90", "MYR90"}


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, target, good):
        verdict = "ok" if good else "MISS"
        if not good:
            self.misses += 1
        print(f"{verdict:4}  {name:58} {value:>14}   target {target}")


def finish(code, message=None):
    # OpenROAD's Python prints a traceback for SystemExit, so leave without one
    if message:
        print(f"check_floorplan: {message}")
    sys.stdout.flush()
    os._exit(code)


def flow_setting(name):
    """A plain 'export NAME = value' from the flow's common settings."""
    path = os.path.join(os.path.dirname(__file__), "..", "flow", "common.mk")
    with open(path) as settings:
        for line in settings:
            found = re.match(rf"export {name} = (\S+)$", line.strip())
            if found:
                return float(found.group(1))
    finish(2, f"{name} is not set in flow/common.mk")


def load(path):
    if not os.path.exists(path):
        finish(2, f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
            and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]


def area(block, insts):
    return sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight()) for i in insts)


def macros(block, master):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    return sorted(found, key=lambda i: (i.getBBox().xMin(), -i.getBBox().yMin()))


def utilization(block, level):
    """Partition: cells and macros over the core. Top: its own cells over the free strip."""
    core = box_um(block, block.getCoreArea())
    cells = area(block, standard_cells(block))
    if level == "stsv_corr":
        sram = area(block, macros(block, SRAM_MASTER))
        return (cells + sram) / ((core[2] - core[0]) * (core[3] - core[1]))
    partitions = macros(block, PARTITION_MASTER)
    strip_bottom = max(box_um(block, p.getBBox())[3] for p in partitions)
    strip = (core[2] - core[0]) * (core[3] - strip_bottom)
    return cells / (strip - area(block, macros(block, SRAM_MASTER)))


def orientations(report, block):
    turned = [f"{m.getName()} {m.getOrient()}" for m in block.getInsts()
              if m.getMaster().isBlock() and m.getOrient() in TURNED]
    report.figure("macros turned by 90 degrees", str(len(turned)), "0", not turned)
    for line in turned:
        print(f"      {line}")


def keepouts(report, block, keepout, clearance):
    """Nearest cell to each macro, beside it (x) and above or below it (y)."""
    cells = [box_um(block, c.getBBox()) for c in standard_cells(block)]
    for macro in macros(block, SRAM_MASTER) + macros(block, PARTITION_MASTER):
        left, bottom, right, top = box_um(block, macro.getBBox())
        side = min([max(left - c[2], c[0] - right) for c in cells if c[1] < top and c[3] > bottom] + [1e9])
        end = min([max(bottom - c[3], c[1] - top) for c in cells if c[0] < right and c[2] > left] + [1e9])
        name = macro.getName().replace("\\", "")
        report.figure(f"keep-out beside {name} (um)", f"{side:.2f}", f">= {keepout}", side >= keepout - 0.005)
        report.figure(f"keep-out above/below {name} (um)", f"{end:.2f}", f">= {clearance}", end >= clearance - 0.005)


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            left, bottom, right, top = box_um(block, box)
            middle = (left + right) / 2
            if top >= die[3] - 0.01:
                return "north", middle
            if bottom <= die[1] + 0.01:
                return "south", middle
            return "east or west", middle
    return "unplaced", None


def signal_ports(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def layers(report, block, tech, signal_top, supply):
    top_name = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
    report.figure("highest routing layer", top_name, signal_top, top_name == signal_top)
    ceiling = tech.findLayer(signal_top).getRoutingLevel()
    high = sorted({box.getTechLayer().getName() for b in signal_ports(block) for p in b.getBPins()
                   for box in p.getBoxes() if box.getTechLayer().getRoutingLevel() > ceiling})
    report.figure("signal pins above it", ", ".join(high) or "none", "none", not high)
    supply_layers = sorted({box.getTechLayer().getName() for b in block.getBTerms()
                            if b.getSigType() in ("POWER", "GROUND")
                            for p in b.getBPins() for box in p.getBoxes()})
    report.figure("supply pin layers", ", ".join(supply_layers) or "none", supply, supply_layers == [supply])


def scan(report, block):
    flops = [i for i in standard_cells(block)
             if i.getMaster().isSequential() and "dl" not in i.getMaster().getName()
             and "lgcp" not in i.getMaster().getName()]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
    floating = [i.getName() for i in flops
                if i.getMaster().getName().startswith("sg13g2_sdf")
                and any(t.getMTerm().getName() in ("SCE", "SCD") and t.getNet() is None for t in i.getITerms())]
    report.figure("flops", str(len(flops)), "> 0", len(flops) > 0)
    report.figure("flops that are not scan flops", str(len(plain)), "0", not plain)
    report.figure("scan flops with a floating scan pin", str(len(floating)), "0", not floating)
    for name in (plain + floating)[:10]:
        print(f"      {name}")


def sram_outputs(report, block):
    """Each SRAM read pin should drive only a short net to its register."""
    worst, where = 0.0, "none"
    for macro in macros(block, SRAM_MASTER):
        for pin in macro.getITerms():
            if not pin.getMTerm().getName().startswith("A_DOUT"):
                continue
            net = pin.getNet()
            if net is None:
                continue
            _, px, py = pin.getAvgXY()
            for load in net.getITerms():
                if load.getInst().getName() == macro.getName():
                    continue
                _, lx, ly = load.getAvgXY()
                distance = um(block, abs(lx - px) + abs(ly - py))
                if distance > worst:
                    worst = distance
                    where = f"{macro.getName()}/{pin.getMTerm().getName()}".replace("\\", "")
    report.figure("longest SRAM read net, pin to load (um)", f"{worst:.1f}", f"<= {SRAM_OUTPUT_NET_MAX:.0f}",
                  worst <= SRAM_OUTPUT_NET_MAX)
    print(f"      {where}")


def partition(report, block, tech):
    keepout = flow_setting("MACRO_KEEPOUT")
    core = box_um(block, block.getCoreArea())
    row_height = um(block, block.getRows()[0].getSite().getHeight())
    srams = macros(block, SRAM_MASTER)
    report.figure("SRAMs", str(len(srams)), "2", len(srams) == 2)
    if len(srams) != 2:
        return
    upper, lower = sorted(srams, key=lambda i: -i.getBBox().yMin())
    upper_box, lower_box = box_um(block, upper.getBBox()), box_um(block, lower.getBBox())
    report.figure("upper SRAM orientation", upper.getOrient(), "R0", upper.getOrient() == "R0")
    report.figure("lower SRAM orientation", lower.getOrient(), "MX", lower.getOrient() == "MX")
    report.figure("SRAM channel between pin rows (um)", f"{upper_box[1] - lower_box[3]:.2f}",
                  f">= {SRAM_CHANNEL_MIN}", upper_box[1] - lower_box[3] >= SRAM_CHANNEL_MIN - 0.005)
    channel = [c for c in standard_cells(block)
               if upper_box[0] <= um(block, c.getBBox().xMin()) < upper_box[2]
               and lower_box[3] <= um(block, c.getBBox().yMin()) < upper_box[1]]
    channel_area = (upper_box[2] - upper_box[0]) * (upper_box[1] - lower_box[3])
    report.figure("SRAM channel utilization", f"{100 * area(block, channel) / channel_area:.1f} %",
                  f"<= {100 * CHANNEL_UTILIZATION_MAX:.0f} %", area(block, channel) <= CHANNEL_UTILIZATION_MAX * channel_area)
    hold = [c for c in channel if c.getName().startswith("hold")]
    report.figure("hold buffers in the SRAM channel", str(len(hold)), "reported", True)
    report.figure("stack on the west core edge (um)", f"{upper_box[0] - core[0]:.2f}", "0",
                  abs(upper_box[0] - core[0]) < 0.005 and abs(lower_box[0] - core[0]) < 0.005)
    report.figure("stack top below the north core edge (um)", f"{core[3] - upper_box[3]:.2f}",
                  f"< {row_height}", core[3] - upper_box[3] < row_height)
    orientations(report, block)
    keepouts(report, block, keepout, flow_setting("MACRO_WELL_CLEARANCE"))

    stack_east = max(upper_box[2], lower_box[2]) + keepout
    wrong = []
    for bterm in signal_ports(block):
        side, x = pin_side(block, bterm)
        name = bterm.getName()
        if name.startswith("smp_"):
            if side != "south":
                wrong.append(f"{name} {side}")
        elif side != "north" or x < stack_east:
            wrong.append(f"{name} {side} at {x}")
    report.figure("pins off their side", str(len(wrong)), "0 (smp_* south, rest north east of SRAMs)", not wrong)
    for line in wrong[:10]:
        print(f"      {line}")
    layers(report, block, tech, *PARTITION_LAYERS)


def top(report, block, tech):
    keepout = flow_setting("MACRO_KEEPOUT")
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    row_height = um(block, block.getRows()[0].getSite().getHeight())
    partitions = macros(block, PARTITION_MASTER)
    report.figure("partitions", str(len(partitions)), "4", len(partitions) == 4)
    if len(partitions) != 4:
        return
    boxes = [box_um(block, p.getBBox()) for p in partitions]
    for p, box in zip(partitions, boxes):
        report.figure(f"{p.getName()} orientation", p.getOrient(), "R0", p.getOrient() == "R0")
        report.figure(f"{p.getName()} above the south edge (um)", f"{box[1] - die[1]:.2f}",
                      f"{PARTITION_SOUTH_GAP} +- 0.5", abs(box[1] - die[1] - PARTITION_SOUTH_GAP) <= 0.5)
    cells = [(c, box_um(block, c.getBBox())) for c in standard_cells(block)]
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        report.figure("channel between partitions (um)", f"{gap:.2f}", f"<= {PARTITION_CHANNEL_MAX}",
                      0 < gap <= PARTITION_CHANNEL_MAX)
        inside = [c.getName() for c, box in cells
                  if box[2] > left[2] + 0.005 and box[0] < right[0] - 0.005 and box[1] < max(left[3], right[3])]
        report.figure(f"cells in the channel at x {left[2]:.2f} um", str(len(inside)),
                      f"<= {CHANNEL_CELLS_MAX}", len(inside) <= CHANNEL_CELLS_MAX)
        for name in inside[:5]:
            print(f"      {name}")

    banks = macros(block, SRAM_MASTER)
    report.figure("top banks", str(len(banks)), "2", len(banks) == 2)
    bank_boxes = [box_um(block, b.getBBox()) for b in banks]
    stack_width = flow_setting("PARTITION_MARGIN_X") + 416.64 + keepout
    for bank, box, under in zip(banks, bank_boxes, boxes[1:3]):
        report.figure(f"{bank.getName()} orientation (pins south)", bank.getOrient(), "R0", bank.getOrient() == "R0")
        report.figure(f"{bank.getName()} below the north core edge (um)", f"{core[3] - box[3]:.2f}",
                      f"< {row_height}", core[3] - box[3] < row_height)
        over = under[0] - 0.005 <= box[0] and box[2] <= under[0] + stack_width + 0.005
        report.figure(f"{bank.getName()} over a partition's SRAM stack", f"{box[0]:.2f}..{box[2]:.2f}",
                      "partitions 1 and 2", over)
        band = box[1] - under[3]
        report.figure(f"band under {bank.getName()} (um)", f"{band:.2f}", f">= {BANK_BAND_MIN}", band >= BANK_BAND_MIN)
    orientations(report, block)
    keepouts(report, block, keepout, flow_setting("MACRO_WELL_CLEARANCE"))

    wrong = []
    for bterm in signal_ports(block):
        side, x = pin_side(block, bterm)
        name = bterm.getName()
        sample = re.match(r"rx(\d)_", name)
        if sample:
            span = boxes[int(sample.group(1))]
            if side != "south" or not span[0] <= x <= span[2]:
                wrong.append(f"{name} {side} at {x}")
        elif side != "north" or any(b[0] - keepout <= x <= b[2] + keepout for b in bank_boxes):
            wrong.append(f"{name} {side} at {x}")
    report.figure("pins off their side", str(len(wrong)), "0 (rxN_* south under N, rest north)", not wrong)
    for line in wrong[:10]:
        print(f"      {line}")
    layers(report, block, tech, *TOP_LAYERS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("stsv_corr", "stsv_top"))
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    arguments = parser.parse_args()

    report = Report()
    print(f"{arguments.level}: {arguments.floorplan}")
    database, block = load(arguments.floorplan)
    start = utilization(block, arguments.level)
    report.figure("utilization at the floorplan", f"{100 * start:.1f} %",
                  f"{100 * START_UTILIZATION:.0f} +- {100 * START_TOLERANCE:.0f} %",
                  abs(start - START_UTILIZATION) <= START_TOLERANCE)

    print(f"{arguments.level}: {arguments.placed}")
    database, block = load(arguments.placed)
    placed = utilization(block, arguments.level)
    report.figure("utilization after placement", f"{100 * placed:.1f} %",
                  f"<= {100 * PLACED_UTILIZATION_MAX:.0f} %", placed <= PLACED_UTILIZATION_MAX)
    if arguments.level == "stsv_corr":
        partition(report, block, database.getTech())
    else:
        top(report, block, database.getTech())
    sram_outputs(report, block)
    scan(report, block)

    print(f"{arguments.level}: {report.misses} misses")
    finish(1 if report.misses else 0)


main()
