# =============================================================================
# move_wire.py : copy of a database with one wire path moved
# =============================================================================

# Usage: openroad -python -exit flow/metal/move_wire.py IN.odb OUT.odb NET DX DY
# A spoiled input for wire_diff.py and splice_wires.py, which must both fail
# on it.

import sys

import odb

Decoder = odb.dbWireDecoder

source, target, name, delta_x, delta_y = sys.argv[1:6]
delta_x = int(delta_x)
delta_y = int(delta_y)

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
net = block.findNet(name)
if net is None or net.getWire() is None:
    print(f"[ERROR FLW-1379] move wire: no wire on {name}")
    sys.exit(1)
wire = net.getWire()

# Opcodes by object, read before the wire is written again
ops = []
decoder = Decoder()
decoder.begin(wire)
while True:
    op = decoder.next()
    if op == Decoder.END_DECODE:
        break
    if op == Decoder.PATH:
        ops.append(["path", decoder.getLayer(), decoder.getWireType(), None])
    elif op == Decoder.RULE:
        ops[-1][3] = decoder.getRule()
    elif op == Decoder.POINT:
        ops.append(["point", *decoder.getPoint()])
    elif op == Decoder.POINT_EXT:
        ops.append(["point", *decoder.getPoint_ext()])
    elif op == Decoder.TECH_VIA:
        ops.append(["tech_via", decoder.getTechVia()])
    elif op == Decoder.VIA:
        ops.append(["via", decoder.getVia()])
    elif op == Decoder.RECT:
        index = decoder.getJunctionId()
        ops.append(["rect", *(wire.getData(index + offset) for offset in range(4))])
    else:
        print(f"[ERROR FLW-1379] move wire: opcode {op} on {name} is not handled")
        sys.exit(1)

# Only the first path moves, so the wire falls apart there.
odb.dbWire_destroy(wire)
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(net))
paths = 0
for kind, *values in ops:
    if kind == "path":
        paths += 1
        layer, wire_type, rule = values
        if rule is None:
            encoder.newPath(layer, wire_type)
        else:
            encoder.newPath(layer, wire_type, rule)
    elif kind == "point":
        if paths == 1:
            values[0] += delta_x
            values[1] += delta_y
        encoder.addPoint(*values)
    elif kind == "tech_via":
        encoder.addTechVia(values[0])
    elif kind == "via":
        encoder.addVia(values[0])
    elif kind == "rect":
        encoder.addRect(*values)
encoder.end()

odb.write_db(db, target)
print(f"[INFO FLW-1380] move wire: first path of {name} moved by {delta_x} {delta_y} in {target}")
