"""Static IR drop and grid current density of one level, from sign-off's IR analysis.

Reads the worst point of each supply from ir/NET.voltage.csv and the current of every grid
resistor from ir/NET.current.csv in a sign-off folder, takes wire widths and via cut counts
from that folder's database, gives the drop along each strap of the top metal, and judges the current density on the upper grid layers
against the technology LEF's DCCURRENTDENSITY. For a cut layer the LEF value is read as mA
per square micron of cut, the stricter of its two readings. Each feed point of the
configuration's power.sources is reported with the current that it delivers.

Usage: openroad -python -no_splash scripts/ir_report.py SIGNOFF_DIR SOURCES_TOML TECH_LEF VOLTS
"""

import collections
import csv
import math
import os
import re
import sys
import tomllib

from openroad import Design, Tech

SUPPLIES = ("VDD", "VSS")
WIRE_LAYERS = ("TopMetal1", "TopMetal2")
CUT_LAYERS = {"TopVia2": ("TopMetal1", "TopMetal2")}
FEED_REACH_UM = 10.0
VIA_REACH_UM = 2.0
# Share of the total current that the feed points must account for
FEED_SUM_TOLERANCE = 0.02

failures = []


def leave(status):
    # openroad's Python prints a trace on sys.exit, so leave directly
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    leave(1)


def miss(message):
    failures.append(message)
    print(f"MISS {message}")


def lef_values(path):
    """DCCURRENTDENSITY AVERAGE of each layer, mA per um (wires) or per um2 (cuts), and
    RESISTANCE RPERSQ of each routing layer."""
    limits = {}
    resistances = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                resistances[layer] = float(words[2])
    return limits, resistances


def read_csv(path, columns):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} is empty or lacks the columns {', '.join(columns)}")
    return rows


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_report.py SIGNOFF_DIR SOURCES_TOML TECH_LEF VOLTS")
    folder, sources_toml, tech_lef, volts = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    limits, resistances = lef_values(tech_lef)
    for layer in list(WIRE_LAYERS) + list(CUT_LAYERS):
        if layer not in limits:
            fail(f"{tech_lef} gives no DCCURRENTDENSITY for {layer}")
    with open(sources_toml, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for supply in SUPPLIES:
        if not sources.get(supply):
            fail(f"{sources_toml} gives no feed point of {supply}")

    odb_path = os.path.join(folder, "layout", "final.odb")
    if not os.path.exists(odb_path):
        fail(f"{odb_path} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    power_w = None
    for supply in SUPPLIES:
        log = os.path.join(folder, "ir", f"{supply}.log")
        if not os.path.exists(log):
            fail(f"{log} is missing")
        text = open(log).read()
        match = re.search(r"Total power\s*:\s*(\S+) W", text)
        if not match:
            fail(f"{log} gives no total power")
        power_w = float(match.group(1))
    total_ma = power_w / volts * 1000
    print(f"ir_report: {os.path.basename(folder.rstrip('/'))}, {power_w * 1000:.1f} mW, {total_ma:.1f} mA per supply "
          f"at {volts} V")

    for supply in SUPPLIES:
        net = block.findNet(supply)
        if net is None:
            fail(f"no net {supply} in {odb_path}")
        wires = collections.defaultdict(list)
        cuts = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    for name, (below, above) in CUT_LAYERS.items():
                        if via.getBottomLayer().getName() == below and via.getTopLayer().getName() == above:
                            params = via.getViaParams() if via.hasParams() else None
                            count = params.getNumCutRows() * params.getNumCutCols() if params else 1
                            cut_area = (params.getXCutSize() * params.getYCutSize() / dbu ** 2) if params else None
                            cuts.append(((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu),
                                         name, count, cut_area))
                elif box.getTechLayer().getName() in WIRE_LAYERS:
                    wires[box.getTechLayer().getName()].append(
                        (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        for inst in block.getInsts():
            master = inst.getMaster()
            mterm = master.findMTerm(supply) if master.isBlock() else None
            if mterm is None:
                continue
            origin_x, origin_y = inst.getLocation()
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer().getName() in WIRE_LAYERS:
                        wires[box.getTechLayer().getName()].append(
                            ((box.xMin() + origin_x) / dbu, (box.yMin() + origin_y) / dbu,
                             (box.xMax() + origin_x) / dbu, (box.yMax() + origin_y) / dbu))

        def width_at(layer, x0, y0, x1, y1):
            found = [min(r[2] - r[0], r[3] - r[1]) for r in wires[layer]
                     if r[0] <= min(x0, x1) and max(x0, x1) <= r[2] and r[1] <= min(y0, y1) and max(y0, y1) <= r[3]]
            return max(found) if found else None

        voltages = read_csv(os.path.join(folder, "ir", f"{supply}.voltage.csv"),
                            ("Instance", "Layer", "X location", "Y location", "Voltage"))
        if supply == "VDD":
            worst = min(voltages, key=lambda row: float(row["Voltage"]))
            drop = volts - float(worst["Voltage"])
        else:
            worst = max(voltages, key=lambda row: float(row["Voltage"]))
            drop = float(worst["Voltage"])
        print(f"{supply} drop {drop * 1000:.2f} mV ({drop / volts * 100:.3f} %) at {worst['Instance']} "
              f"({float(worst['X location']):.1f}, {float(worst['Y location']):.1f}) um")

        segments = read_csv(os.path.join(folder, "ir", f"{supply}.current.csv"),
                            ("Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                             "Node1 X location", "Node1 Y location", "Current"))
        worst_density = {}
        for row in segments:
            layer0, layer1 = row["Node0 Layer"], row["Node1 Layer"]
            x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
            x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
            current_ma = abs(float(row["Current"])) * 1000
            if layer0 == layer1 and layer0 in WIRE_LAYERS:
                width = width_at(layer0, x0, y0, x1, y1)
                if width is None:
                    fail(f"{supply} {layer0} resistor ({x0}, {y0})-({x1}, {y1}) um lies on no wire of the database")
                key, density, unit = layer0, current_ma / width, "mA/um"
                where = f"({x0:.1f}, {y0:.1f})-({x1:.1f}, {y1:.1f}) um, {width:.2f} um wide"
            elif layer0 != layer1 and any((layer0, layer1) in (pair, pair[::-1]) for pair in CUT_LAYERS.values()):
                # The solver puts a via's node on the nearest node of the wires that it joins
                vias = [via for via in cuts if via[0][0] - VIA_REACH_UM <= x0 <= via[0][2] + VIA_REACH_UM
                        and via[0][1] - VIA_REACH_UM <= y0 <= via[0][3] + VIA_REACH_UM]
                if not vias:
                    fail(f"{supply} {layer0}-{layer1} resistor at ({x0}, {y0}) um is on no via of the database")
                _, name, count, cut_area = min(
                    vias, key=lambda via: abs((via[0][0] + via[0][2]) / 2 - x0) + abs((via[0][1] + via[0][3]) / 2 - y0))
                key, density, unit = name, current_ma / (count * cut_area), "mA/um2"
                where = f"({x0:.1f}, {y0:.1f}) um, {count} cuts, {current_ma / count:.3f} mA a cut"
            else:
                continue
            if key not in worst_density or density > worst_density[key][0]:
                worst_density[key] = (density, unit, where, current_ma)
        # Drop along each strap of the top metal: from each end to the point of least current,
        # where the currents from the two ends meet
        strap_layer = WIRE_LAYERS[-1]
        straps = collections.defaultdict(list)
        for row in segments:
            if row["Node0 Layer"] == strap_layer == row["Node1 Layer"] \
                    and row["Node0 Y location"] == row["Node1 Y location"]:
                x0, x1 = sorted((float(row["Node0 X location"]), float(row["Node1 X location"])))
                straps[float(row["Node0 Y location"])].append((x0, x1, abs(float(row["Current"]))))
        strap_drops = []
        for y, pieces in straps.items():
            pieces.sort()
            width = width_at(strap_layer, pieces[0][0], y, pieces[-1][1], y)
            if width is None:
                fail(f"{supply} {strap_layer} strap at y {y} um lies on no wire of the database")
            meet = min(range(len(pieces)), key=lambda index: pieces[index][2])
            ohms = resistances[strap_layer] / width
            west = sum(current * ohms * (x1 - x0) for x0, x1, current in pieces[:meet])
            east = sum(current * ohms * (x1 - x0) for x0, x1, current in pieces[meet + 1:])
            strap_drops.append((max(west, east), y, pieces[meet][0]))
        if strap_drops:
            low = min(strap_drops)
            high = max(strap_drops)
            print(f"{supply} {strap_layer} straps drop {low[0] * 1000:.2f} to {high[0] * 1000:.2f} mV from their ends, "
                  f"worst at y {high[1]:.2f} um, x {high[2]:.0f} um ({len(strap_drops)} straps)")

        for layer in list(WIRE_LAYERS) + list(CUT_LAYERS):
            if layer not in worst_density:
                print(f"{supply} {layer}: no grid resistor on this layer")
                continue
            density, unit, where, current_ma = worst_density[layer]
            limit = limits[layer]
            print(f"{supply} {layer} worst {density:.3f} {unit} ({density / limit * 100:.1f} % of {limit:g}), "
                  f"{current_ma:.3f} mA at {where}")
            if density > limit:
                miss(f"{supply} {layer} carries {density:.3f} {unit}, over the LEF's {limit:g}")

        # Feed points: the current that leaves the grid nodes on the feed's layer within
        # FEED_REACH_UM of the point. The solver places a source's node where its own grid
        # has one, up to a few microns from the point, and feed points lie 37 um apart or more.
        fed = 0.0
        for layer, x, y in sources[supply]:
            width = width_at(layer, x, y, x, y)
            if width is None:
                fail(f"{supply} feed point ({x}, {y}) um on {layer} lies on no wire of the database")
            inside = lambda px, py: abs(px - x) <= FEED_REACH_UM and abs(py - y) <= FEED_REACH_UM
            current_ma = 0.0
            for row in segments:
                if row["Node0 Layer"] != layer and row["Node1 Layer"] != layer:
                    continue
                a = inside(float(row["Node0 X location"]), float(row["Node0 Y location"])) and row["Node0 Layer"] == layer
                b = inside(float(row["Node1 X location"]), float(row["Node1 Y location"])) and row["Node1 Layer"] == layer
                if a != b:
                    current_ma += abs(float(row["Current"])) * 1000
            fed += current_ma
            density = current_ma / width
            print(f"{supply} feed {layer} ({x:.2f}, {y:.2f}) um: {current_ma:.3f} mA, {density:.3f} mA/um "
                  f"({density / limits[layer] * 100:.1f} % of {limits[layer]:g})")
            if density > limits[layer]:
                miss(f"{supply} feed point ({x}, {y}) um carries {density:.3f} mA/um, over the LEF's {limits[layer]:g}")
        print(f"{supply} feed points deliver {fed:.1f} mA of {total_ma:.1f} mA")
        if not math.isclose(fed, total_ma, rel_tol=FEED_SUM_TOLERANCE):
            miss(f"{supply} feed points account for {fed:.1f} mA, not the {total_ma:.1f} mA that the level draws")

    print("IR-REPORT " + ("FAIL" if failures else "PASS"))
    leave(1 if failures else 0)


main()
