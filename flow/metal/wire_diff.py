# =============================================================================
# wire_diff.py : wire and via changes between two databases
# =============================================================================

# Usage: openroad -python -exit flow/metal/wire_diff.py BEFORE.odb AFTER.odb
#        REPORT [--held-except NETS] [--boxes FILE]

import argparse
import collections
import sys

import odb

Decoder = odb.dbWireDecoder

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("report")
parser.add_argument("--held-except", metavar="NETS",
                    help="fail when a net outside this list, a special net or the fill changes")
parser.add_argument("--boxes", metavar="FILE",
                    help="write each added or removed shape as 'LAYER x0 y0 x1 y1' in um")
arguments = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


before_db, before = load(arguments.before)
after_db, after = load(arguments.after)

# -----------------------------------------------------------------------------
# Decoded wires
# -----------------------------------------------------------------------------


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


def decoded(wire):
    """The wire's opcodes with objects by name, and its shapes by layer."""
    ops = []
    shapes = []
    decoder = Decoder()
    decoder.begin(wire)
    x = y = 0
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op == Decoder.PATH:
            ops.append(("path", decoder.getLayer().getName(), str(decoder.getWireType())))
        elif op in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            ops.append(("junction", op, decoder.getJunctionValue(), decoder.getLayer().getName()))
        elif op == Decoder.POINT:
            x, y = decoder.getPoint()
            ops.append(("point", x, y))
        elif op == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            ops.append(("point", x, y, extension))
        elif op == Decoder.VIA:
            ops.append(("via", decoder.getVia().getName()))
        elif op == Decoder.TECH_VIA:
            ops.append(("via", decoder.getTechVia().getName()))
        elif op == Decoder.RECT:
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            layer = decoder.getLayer().getName()
            ops.append(("rect", layer, left, bottom, right, top))
            shapes.append((layer, x + left, y + bottom, x + right, y + top))
        elif op == Decoder.ITERM:
            iterm = decoder.getITerm()
            ops.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == Decoder.BTERM:
            ops.append(("bterm", decoder.getBTerm().getName()))
        elif op == Decoder.RULE:
            ops.append(("rule", decoder.getRule().getNonDefaultRule().getName()))

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                shapes.extend(via_boxes(shape.getTechVia() or shape.getVia(), *shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return ops, shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                shapes.extend(via_boxes(box.getTechVia() or box.getBlockVia(), *box.getViaXY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if net.getWire() is not None:
        shapes.extend(decoded(net.getWire())[1])
    return collections.Counter(shapes)


def fill_shapes(block):
    shapes = collections.Counter()
    for fill in block.getFills():
        rect = odb.Rect()
        fill.getRect(rect)
        shapes[(fill.getTechLayer().getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())] += 1
    return shapes


# -----------------------------------------------------------------------------
# Net by net
# -----------------------------------------------------------------------------

KINDS = ("wires", "special", "fill")
added = collections.Counter()
removed = collections.Counter()
differing = {}
changed_shapes = []


def compare(kind, name, old, new):
    """old and new are shape counters; records the net when they differ."""
    plus = new - old
    minus = old - new
    for layer, *_ in plus.elements():
        added[(kind, layer)] += 1
    for layer, *_ in minus.elements():
        removed[(kind, layer)] += 1
    changed_shapes.extend(list(plus.elements()) + list(minus.elements()))
    return bool(plus or minus)


names = {net.getName() for net in before.getNets()} | {net.getName() for net in after.getNets()}
compared = 0
for name in sorted(names):
    old_net = before.findNet(name)
    new_net = after.findNet(name)
    old_special = old_net is not None and old_net.isSpecial()
    new_special = new_net is not None and new_net.isSpecial()
    if old_special or new_special:
        old = special_shapes(old_net) if old_special else collections.Counter()
        new = special_shapes(new_net) if new_special else collections.Counter()
        if old_special != new_special or compare("special", name, old, new):
            differing[name] = "special"
        continue
    compared += 1
    old_wire = old_net.getWire() if old_net is not None else None
    new_wire = new_net.getWire() if new_net is not None else None
    if old_wire is None and new_wire is None:
        continue
    old_ops, old_shapes = decoded(old_wire) if old_wire is not None else ([], [])
    new_ops, new_shapes = decoded(new_wire) if new_wire is not None else ([], [])
    if old_ops == new_ops:
        continue
    moved = compare("wires", name, collections.Counter(old_shapes), collections.Counter(new_shapes))
    if old_wire is None:
        differing[name] = "added"
    elif new_wire is None:
        differing[name] = "removed"
    else:
        # Equal shapes in another order still count: a held wire is kept
        # exactly as encoded.
        differing[name] = "changed" if moved else "re-encoded"

fill_changed = compare("fill", "fill", fill_shapes(before), fill_shapes(after))

# -----------------------------------------------------------------------------
# Verdict on the held wires
# -----------------------------------------------------------------------------

failures = []
if arguments.held_except:
    with open(arguments.held_except) as stream:
        allowed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    for name, how in sorted(differing.items()):
        if name not in allowed:
            failures.append(f"special net {name} changed" if how == "special" else f"held net {name} {how}")
    for name in sorted(allowed):
        net = after.findNet(name)
        if net is None or (net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1):
            failures.append(f"listed net {name} is missing or has no wire")
    if fill_changed:
        failures.append("fill changed")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lines = [f"Wire differences from {arguments.before} to {arguments.after}", ""]
counts = collections.Counter(differing.values())
lines.append(f"{compared} signal and clock nets compared, {len(differing)} nets differ "
             f"({', '.join(f'{counts[how]} {how}' for how in ('added', 'removed', 'changed', 're-encoded', 'special'))})")
lines.append("")
listed = len(lines)
for name, how in sorted(differing.items()):
    lines.append(f"  {how:<11} {name}")
lines.append("")

lines.append("Shapes added and removed on each layer:")
lines.append("")
header = f"  {'layer':<8}{'type':<9}" + "".join(f"{kind + ' +':>11}{kind + ' -':>11}" for kind in KINDS)
lines.append(header)
for layer in before_db.getTech().getLayers():
    if layer.getType() not in ("ROUTING", "CUT"):
        continue
    name = layer.getName()
    figures = [figure for kind in KINDS for figure in (added[(kind, name)], removed[(kind, name)])]
    lines.append(f"  {name:<8}{layer.getType():<9}" + "".join(f"{figure:>11}" for figure in figures))
changed_layers = sorted({layer for (_, layer) in added} | {layer for (_, layer) in removed})
lines.append("")
lines.append(f"Layers with changes: {' '.join(changed_layers) or 'none'}")

if arguments.held_except:
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"wire_diff: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")

with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
if arguments.boxes:
    dbu = before.getDbUnitsPerMicron()
    with open(arguments.boxes, "w") as stream:
        stream.write(f"# Shapes added or removed from {arguments.before} to {arguments.after}, "
                     "written by flow/metal/wire_diff.py\n")
        for layer, x0, y0, x1, y1 in sorted(changed_shapes):
            stream.write(f"{layer} {x0 / dbu:.4f} {y0 / dbu:.4f} {x1 / dbu:.4f} {y1 / dbu:.4f}\n")
# The console gets the first few nets only.
print("\n".join(lines[:listed + min(20, len(differing))] + lines[listed + len(differing):]))
sys.exit(1 if failures else 0)
