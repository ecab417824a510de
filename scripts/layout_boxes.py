# Dump the die, macros, blocks, standard cells and pins of a database as boxes in um, for layout_png.py
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def um(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


boxes = {"die": [um(block.getDieArea())], "block": [], "sram": [], "cell": [], "pin": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("RM_IHPSG13"):
        kind = "sram"
    elif master.isBlock():
        kind = "block"
    elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    else:
        kind = "cell"
    boxes[kind].append(um(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes["pin"].append(um(shape))

with open(sys.argv[2], "w") as out:
    json.dump(boxes, out)
