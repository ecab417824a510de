# Functional ECO 2: put back the stored wires of nets that the detailed router reworked far
# from the change. Run with `openroad -python` after flow/eco2/patch.tcl.
#   ECO_START    the kit-update database that the ECO started from
#   ECO_DB       the ECO's routed database, rewritten in place
#   ECO_MARGIN   microns: a net whose wire changed within this distance of the change stays
#                as the router left it (default 10)
#
# The detailed router reworks the pin wires of some 24 nets on any run over the kit-update
# database, 21 of them in the clock tree, far from any cell that the ECO adds (run r35: the
# nearest 108 um away; the nets that had to make room for the new wires all within 2 um).
# Their stored wires are the ones that sign-off passed in the kit update. A net keeps the
# router's wire if its pins changed, or if any shape that changed lies within the margin
# of the change: the new cells, the wires of the nets whose pins changed, and the changed
# shapes of every net so kept.
import os
import sys

import odb


def fail(message):
    print(f"eco2_restore: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    return db, block


def raw(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]


def shapes(wire):
    found = set()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = "via " + via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.add((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def pins(net):
    names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()]
    names += [bterm.getName() for bterm in net.getBTerms()]
    return sorted(names)


def distance(a, b):
    return max(0, b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def main():
    start_path = os.environ.get("ECO_START", "")
    eco_path = os.environ.get("ECO_DB", "")
    margin_um = float(os.environ.get("ECO_MARGIN", "10"))
    start_db, start = load(start_path)
    eco_db, eco = load(eco_path)
    margin = int(round(margin_um * eco.getDbUnitsPerMicron()))

    zone = []
    changed = {}
    pin_nets = []
    for net in eco.getNets():
        if net.isSpecial():
            continue
        old = start.findNet(net.getName())
        if old is None or pins(old) != pins(net):
            pin_nets.append(net.getName())
            zone += [shape[1:] for shape in shapes(net.getWire())]
            continue
        if raw(old.getWire()) != raw(net.getWire()):
            changed[net.getName()] = (net, old, shapes(old.getWire()) ^ shapes(net.getWire()))
    for inst in eco.getInsts():
        if start.findInst(inst.getName()) is None and not inst.getMaster().isFiller():
            box = inst.getBBox()
            zone.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not pin_nets:
        fail("no net changed its pins: this is not an ECO database")

    # Nets kept as routed, grown until no changed shape of a restored net is near one
    kept = set()
    growing = True
    while growing:
        growing = False
        for name, (net, old, diff) in changed.items():
            if name in kept:
                continue
            if any(distance(shape[1:], other) <= margin for shape in diff for other in zone):
                kept.add(name)
                zone += [shape[1:] for shape in diff]
                growing = True

    restored = []
    for name in sorted(changed):
        if name in kept:
            print(f"ECO2 kept {name}: changed within {margin_um:g} um of the change")
            continue
        net, old, diff = changed[name]
        if old.getWire() is None:
            fail(f"{name} had no wire in the kit-update database")
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        wire = odb.dbWire_create(net)
        wire.append(old.getWire(), False)
        if raw(wire) != raw(old.getWire()):
            fail(f"{name}: the restored wire differs from the stored one")
        nearest = min((distance(shape[1:], other) for shape in diff for other in zone), default=None)
        where = f"{nearest / eco.getDbUnitsPerMicron():.1f} um from the change" if nearest is not None \
            else "same shapes, other encoding"
        print(f"ECO2 restored {name}: {len(diff)} shapes, {where}")
        restored.append(name)

    if odb.write_db(eco_db, eco_path) is False:
        fail(f"could not write {eco_path}")
    print(f"FIGURE eco2_nets_pins_changed {len(pin_nets)}")
    print(f"FIGURE eco2_nets_kept {len(kept)}")
    print(f"FIGURE eco2_nets_restored {len(restored)}")


main()
