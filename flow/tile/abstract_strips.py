# Shapes of the routed tile near its edges, for the abstract
#
# Run by flow/tile/views.tcl as: openroad -python flow/tile/abstract_strips.py ODB CLEARANCE_DBU OUT DEF
#
# Lists every shape on M1 to M6 and V1 to V6 that reaches within CLEARANCE_DBU of the die's
# edge: signal wires and their vias' metal, supply wires, and the cells' pins
# and obstructions. A shape of a net that has a boundary pin is written as
# "PIN name layer xl yl xh yh", so that the abstract gives it to that pin: the
# writer's obstructions merge a pin's own wiring with its neighbours', and the
# top's router then saw its wire to the pin break the spacing to an obstruction
# that was the same net (run top-route-21, 26 of 28 markers left on M6 at the
# L1 pins). Every other shape is written as "OBS layer xl yl xh yh". Coordinates
# are database units of the tile.

import re
import sys

import odb

# The cut layers too: a top via in a strip kept the cut spacing to the tile's
# metal but not to its vias, and sign-off's DRC found V4 and V5 cuts of the top
# 33 nm or closer to the tile's own at the west edges (top-eco-2).
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6")
# Standard cells stand in rows, so only the four row orientations occur
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


def main():
    odb_file, clearance, out_file, def_file = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_file)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    inner = (die.xMin() + clearance, die.yMin() + clearance, die.xMax() - clearance, die.yMax() - clearance)

    def near_edge(xl, yl, xh, yh):
        return xl < inner[0] or yl < inner[1] or xh > inner[2] or yh > inner[3]

    lines = []

    def add(owner, layer, xl, yl, xh, yh):
        if layer is None or layer.getName() not in LAYERS:
            return
        if not near_edge(xl, yl, xh, yh):
            return
        lines.append(f"{owner} {layer.getName()} {xl} {yl} {xh} {yh}")

    def owner_of(net):
        if net is None:
            return "OBS"
        if net.getSigType() in ("POWER", "GROUND"):
            return "OBS"
        bterms = sorted(bterm.getName() for bterm in net.getBTerms())
        if not bterms:
            return "OBS"
        return "PIN " + bterms[0]

    # Signal wires and their vias
    counted_nets = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        owner = owner_of(net)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    if via is None:
                        raise SystemExit(f"abstract_strips: via without a definition on {net.getName()}")
                    x, y = item.point.x(), item.point.y()
                    for box in via.getBoxes():
                        add(owner, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                else:
                    add(owner, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        counted_nets += 1

    # The router's patches
    # A wire's path leaves out the rectangles that the router adds at a via or a
    # line end ("RECT" in the DEF), and the top's router put its own M4 patch
    # 27 nm from one of the tile's at u_tile3's pin l1_wdata[119], which the
    # sign-off deck counts against the 40 nm end-to-end spacing (top-signoff-3).
    # They are read from the DEF that the tile's final stage writes with the
    # database.
    patch = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    tech = db.getTech()
    patches = 0
    in_nets = False
    net = None
    with open(def_file) as source:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                net = block.findNet(name)
                if net is None:
                    raise SystemExit(f"abstract_strips: {def_file} names net {name}, which {odb_file} lacks")
            if "RECT" not in text:
                continue
            found = patch.search(text)
            if found is None:
                raise SystemExit(f"abstract_strips: unread patch in {def_file}: {text}")
            layer = tech.findLayer(found.group(1))
            x, y = int(found.group(2)), int(found.group(3))
            dx1, dy1, dx2, dy2 = (int(found.group(k)) for k in range(4, 8))
            add(owner_of(net), layer, x + dx1, y + dy1, x + dx2, y + dy2)
            patches += 1
    if not in_nets:
        raise SystemExit(f"abstract_strips: {def_file} has no NETS section")

    # Supply wires
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        via = box.getBlockVia()
                    x, y = box.getViaXY()
                    for part in via.getBoxes():
                        add("OBS", part.getTechLayer(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                else:
                    add("OBS", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Cells' pins and obstructions
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if not near_edge(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = [("OBS", box) for box in master.getObstructions()]
        for iterm in inst.getITerms():
            owner = owner_of(iterm.getNet())
            for mpin in iterm.getMTerm().getMPins():
                boxes.extend((owner, box) for box in mpin.getGeometry())
        offset = transform.getOffset()
        orient = transform.getOrient()
        if orient not in FLIPS:
            raise SystemExit(f"abstract_strips: {inst.getName()} has orientation {orient}")
        fx, fy = FLIPS[orient]
        for owner, box in boxes:
            xs = sorted(fx * x + offset[0] for x in (box.xMin(), box.xMax()))
            ys = sorted(fy * y + offset[1] for y in (box.yMin(), box.yMax()))
            add(owner, box.getTechLayer(), xs[0], ys[0], xs[1], ys[1])

    with open(out_file, "w") as channel:
        channel.write(f"# Generated by flow/tile/abstract_strips.py from {odb_file}, clearance {clearance} dbu\n")
        channel.write("\n".join(lines) + "\n")
    print(f"abstract_strips: {len(lines)} shapes within {clearance} dbu of the edge, {counted_nets} routed nets read, "
          f"{patches} patches read from {def_file}")


main()
