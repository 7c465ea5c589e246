# =============================================================================
# splice_wires.py : copy the scratch route into the patched database
# =============================================================================

# Usage: openroad -python -exit flow/metal/splice_wires.py
# Environment: METAL_PATCHED_ODB, METAL_SCRATCH_ODB, METAL_ROUTE_NETS,
# METAL_ROUTED_ODB

import os
import sys

import odb

# The spacing rule that flow/metal/route_scratch.tcl gives the routed nets
SCRATCH_RULE = "metal_eco_spacing"

Decoder = odb.dbWireDecoder


def fail(message):
    print(f"[ERROR FLW-1376] metal splice: {message}")
    sys.exit(1)


def note(message):
    print(f"[INFO FLW-1377] metal splice: {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# -----------------------------------------------------------------------------
# Both databases and the list
# -----------------------------------------------------------------------------

target_db, target = load(os.environ["METAL_PATCHED_ODB"])
source_db, source = load(os.environ["METAL_SCRATCH_ODB"])
target_tech = target_db.getTech()

with open(os.environ["METAL_ROUTE_NETS"]) as stream:
    names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]

# -----------------------------------------------------------------------------
# Wire copy by names
# -----------------------------------------------------------------------------

added_vias = []


def block_via(via):
    """The target's via of the same name and shape, created if missing."""
    boxes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for box in via.getBoxes())
    found = target.findVia(via.getName())
    if found is None:
        found = odb.dbVia_create(target, via.getName())
        for layer, x_min, y_min, x_max, y_max in boxes:
            odb.dbBox_create(found, target_tech.findLayer(layer), x_min, y_min, x_max, y_max)
        added_vias.append(via.getName())
    own = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in found.getBoxes())
    if own != boxes:
        fail(f"via {via.getName()} differs between the scratch and the patched database")
    return found


def copy_wire(net, wire):
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    decoder = Decoder()
    decoder.begin(wire)
    shapes = 0
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                rule_name = decoder.getRule().getNonDefaultRule().getName()
                # The scratch route's spacing rule only kept the router
                # clear of held shapes; the wire carries no rule of its own.
                if rule_name != SCRATCH_RULE:
                    rule = target.findNonDefaultRule(rule_name)
                    if rule is None:
                        fail(f"{net.getName()}: no rule {rule_name}")
            if rule is not None:
                encoder.newPath(layer, wire_type, rule.getLayerRule(layer))
            else:
                encoder.newPath(layer, wire_type)
        elif op == Decoder.POINT:
            encoder.addPoint(*decoder.getPoint())
        elif op == Decoder.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif op == Decoder.TECH_VIA:
            encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
            shapes += 1
        elif op == Decoder.VIA:
            encoder.addVia(block_via(decoder.getVia()))
            shapes += 1
        elif op == Decoder.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(wire.getData(index + offset) for offset in range(4)))
            shapes += 1
        elif op == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif op == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            # The router writes no junction, short or virtual path.
            fail(f"{net.getName()}: wire opcode {op} is not copied")
    encoder.end()
    return shapes


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


single = [name for name in names if target.findNet(name) is not None and pin_count(target.findNet(name)) < 2]
names = [name for name in names if name not in single]
if single:
    note(f"{len(single)} listed nets keep a single pin and get no wire: {' '.join(single)}")

for name in names:
    routed = source.findNet(name)
    net = target.findNet(name)
    if routed is None or net is None:
        fail(f"no net {name} in {'the scratch' if routed is None else 'the patched'} database")
    if routed.getWire() is None:
        fail(f"{name} was not routed")
    if net.getWire() is not None:
        fail(f"{name} already has a wire in the patched database")
    copy_wire(net, routed.getWire())
note(f"{len(names)} wires copied, block vias added: {' '.join(added_vias) or 'none'}")

# -----------------------------------------------------------------------------
# Every pin reached
# -----------------------------------------------------------------------------

# Each via, wire segment, patch and pin is a node with its rectangles by
# layer. Nodes that touch on a layer are joined, and a net is connected
# when all its pins end up in one node group.


def wire_nodes(wire):
    nodes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                nodes.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                               box.xMax() + x, box.yMax() + y) for box in via.getBoxes()])
            else:
                nodes.append([(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax())])
    decoder = Decoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.POINT:
            x, y = decoder.getPoint()
        elif op == Decoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif op == Decoder.RECT:
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            nodes.append([(decoder.getLayer().getName(), x + left, y + bottom, x + right, y + top)])
    return nodes


def pin_nodes(net):
    nodes = []
    for iterm in net.getITerms():
        rects = []
        shapes = odb.dbITermShapeItr()
        shapes.begin(iterm)
        shape = odb.dbShape()
        while shapes.next(shape):
            if not shape.isVia() and shape.getTechLayer() is not None:
                rects.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax()))
        nodes.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", rects))
    for bterm in net.getBTerms():
        rects = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                rects.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        nodes.append((bterm.getName(), rects))
    return nodes


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def unreached_pins(net):
    pins = pin_nodes(net)
    nodes = [rects for _, rects in pins] + wire_nodes(net.getWire())
    parent = list(range(len(nodes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) != root(second) and touch(nodes[first], nodes[second]):
                parent[root(first)] = root(second)
    groups = {}
    for index, (name, _) in enumerate(pins):
        groups.setdefault(root(index), []).append(name)
    largest = max(groups.values(), key=len)
    return [name for members in groups.values() if members is not largest for name in members], len(nodes) - len(pins)


opens = 0
for name in names:
    net = target.findNet(name)
    left, shapes = unreached_pins(net)
    pins = pin_count(net)
    if left:
        opens += 1
        print(f"[WARNING FLW-1378] metal splice: {name} leaves {len(left)} of {pins} pins unreached: {' '.join(left[:8])}")
    else:
        note(f"{name}: {pins} pins connected by {shapes} shapes")
if opens:
    fail(f"{opens} routed nets are open")

odb.write_db(target_db, os.environ["METAL_ROUTED_ODB"])
note(f"{os.environ['METAL_ROUTED_ODB']} written")
