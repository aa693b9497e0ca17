# Routed clock wires: length by layer, and extracted R and C per um
#
# A report with no verdict. It reads a routed top database and one corner's
# SPEF of it, takes every clock net with at least 5 um of wire, and prints for
# each group of nets (the register tree, the spine trunk, the tiles' chains and
# the SRAM taps) the wire length, the SPEF's total capacitance and the sum of its
# resistors per um of wire, and the share of the length on each layer. The
# estimates before routing time clock wires as M5 (set_wire_parasitics).
#   openroad -python -no_splash -exit scripts/clock_wire_rc.py DATABASE SPEF
import collections
import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: clock_wire_rc.py DATABASE SPEF")
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
if db is None or db.getChip() is None:
    sys.exit(f"clock_wire_rc: cannot read {sys.argv[1]}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Wire length of each clock net by layer, from its wire's path points
layer_length = {}
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    per = collections.Counter()
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if last is not None:
                per[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
    layer_length[net.getName().replace("\\", "")] = {name: value / dbu for name, value in per.items()}
if not layer_length:
    sys.exit("clock_wire_rc: no routed clock nets")

# Total capacitance and resistance of each of those nets from the SPEF
text = open(sys.argv[2]).read()
header = text[:text.find("*D_NET")]
if "*C_UNIT 1 PF" not in header or "*R_UNIT 1 OHM" not in header:
    sys.exit("clock_wire_rc: the SPEF's units are not PF and OHM")
names = {m.group(1): m.group(2).replace("\\", "") for m in re.finditer(r"^\*(\d+) (\S+)$", header, re.M)}
groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, collections.Counter(), 0])
read = 0
for match in re.finditer(r"^\*D_NET \*(\d+) ([\d.eE+-]+)\n(.*?)^\*END", text, re.M | re.S):
    name = names.get(match.group(1))
    if name not in layer_length:
        continue
    read += 1
    length = sum(layer_length[name].values())
    if length < 5:
        continue
    body = match.group(3)
    resistance = sum(float(value) for value in re.findall(r"^\d+ \S+ \S+ ([\d.eE+-]+)", body[body.find("*RES"):], re.M))
    group = ("tile_chain" if name.startswith("tile_clock") else "spine_trunk" if name.startswith("spine_trunk")
             else "sram_tap" if name.startswith("sram_clock") else "tree")
    entry = groups[group]
    entry[0] += length
    entry[1] += float(match.group(2))
    entry[2] += resistance
    entry[3].update(layer_length[name])
    entry[4] += 1
if read != len(layer_length):
    sys.exit(f"clock_wire_rc: {len(layer_length) - read} clock nets have no parasitics in the SPEF")
for group, (length, capacitance, resistance, per, count) in sorted(groups.items()):
    shares = " ".join(f"{name} {100 * value / length:.0f}%" for name, value in sorted(per.items()))
    print(f"{group:12s} {count:5d} nets {length:9.1f} um  C {1000 * capacitance / length:.4f} fF/um  "
          f"R {resistance / length:5.1f} ohm/um  {shares}")
