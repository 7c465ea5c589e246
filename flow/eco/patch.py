# =============================================================================
# patch.py : functional patch of the routed database
# =============================================================================

# Usage: openroad -python -exit flow/eco/patch.py
# Environment: ECO_BASE_ODB, ECO_OLD_NETLIST, ECO_NEW_NETLIST,
# ECO_BASE_CHAINS, ECO_CHAINS, ECO_TOUCHED, ECO_REPORT, ECO_EDITS, ECO_SCOPE,
# ECO_WORK, FLOW_HOME; ECO_COMPARE_ONLY=1 stops after the comparison

import os
import re
import subprocess
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, SEQUENTIAL, TIE, register_base  # noqa: E402

PREFIX = "eco11_"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def fail(message):
    print(f"[ERROR FLW-0900] ECO patch: {message}")
    sys.exit(1)


report = []


def note(message):
    print(f"[INFO FLW-0901] ECO patch: {message}")
    report.append(message)


# -----------------------------------------------------------------------------
# Database and both netlists
# -----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_BASE_ODB"])
block = db.getChip().getBlock()

directions = {}
macros = set()
for library in db.getLibs():
    for master in library.getMasters():
        directions[master.getName()] = {term.getName(): term.getIoType() for term in master.getMTerms()}
        if master.isBlock():
            macros.add(master.getName())

old = Netlist(os.environ["ECO_OLD_NETLIST"], directions)
new = Netlist(os.environ["ECO_NEW_NETLIST"], directions)
note(f"old netlist {len(old.cells)} cells, new netlist {len(new.cells)} cells")

# -----------------------------------------------------------------------------
# Registers that synthesis left without a name
# -----------------------------------------------------------------------------

# A flop that carries only a number in both netlists is taken for the same
# register when it is the only such flop of its kind in each. Its inputs
# are then compared with the rest of the patched modules.
anonymous = re.compile(r"^_\d+_$")
old_only = [name for name in old.cells if anonymous.match(name) and old.is_boundary(name, macros)
            and not (name in new.cells and new.is_boundary(name, macros))]
new_only = [name for name in new.cells if anonymous.match(name) and new.is_boundary(name, macros)
            and not (name in old.cells and old.is_boundary(name, macros))]
aliases = []
if old_only or new_only:
    if len(old_only) != 1 or len(new_only) != 1 or old.cells[old_only[0]][0] != new.cells[new_only[0]][0]:
        fail(f"registers without names do not pair up: old {old_only[:5]}, new {new_only[:5]}")
    if old_only[0] in new.cells:
        new.rename(old_only[0], old_only[0] + "_gate")
    new.rename(new_only[0], old_only[0])
    aliases.append(old_only[0])
    note(f"register {new_only[0]} of the new netlist taken for {old_only[0]}")

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------

# An endpoint whose cone has the same structure in both netlists computes
# the same function, so only endpoints whose signature differs are patched.
old_signature = old.signatures(macros)
new_signature = new.signatures(macros)
old_points = old.endpoints(macros)
new_points = new.endpoints(macros)

# Synthesis maps the whole block again, so endpoints outside the changed
# modules can differ in structure alone, and some of their registers are
# merged differently. Only the modules that the change reaches are
# patched, and equivalence checking holds the rest to the new netlist.
scope = os.environ["ECO_SCOPE"].split()


def in_scope(key):
    return key[0] == "port" or key[0] in aliases or any(key[0].startswith(prefix) for prefix in scope)


removed = sorted(key for key in set(old_points) - set(new_points) if in_scope(key))
if removed:
    fail(f"endpoints removed by the new netlist: {removed[:10]}")

changed = []
outside = 0
for key, net in sorted(new_points.items()):
    if key not in old_points or new_signature(net) != old_signature(old_points[key]):
        if in_scope(key):
            changed.append(key)
        else:
            outside += 1

# -----------------------------------------------------------------------------
# Endpoints whose function is the same
# -----------------------------------------------------------------------------

# Yosys proves each differing cone of an existing endpoint against the old
# one by SAT, with the kit's cell models and the boundary nets as free
# inputs. Its equiv_simple left equal cones unproven here.
# What it proves equal stays as it is.
work = os.environ["ECO_WORK"]
os.makedirs(work, exist_ok=True)
compared = {key: new_points[key] for key in changed if key in old_points}
old_compared = {key: old_points[key] for key in compared}
cones = os.path.join(work, "cones.v")
with open(os.devnull, "w") as scratch:
    old_inputs = old.write_cones(scratch, "cones_old", old_compared, macros)
    new_inputs = new.write_cones(scratch, "cones_new", compared, macros)
with open(cones, "w") as stream:
    stream.write("// Cones of the changed endpoints, written by flow/eco/patch.py\n")
    old.write_cones(stream, "cones_old", old_compared, macros, new_inputs)
    new.write_cones(stream, "cones_new", compared, macros, old_inputs)
models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
# The models' timing blocks and primitives are left out, since Yosys reads
# neither and the functions need neither.
functions = os.path.join(work, "cell_functions.v")
with open(functions, "w") as stream:
    for name in ("AO", "INVBUF", "OA", "SIMPLE"):
        with open(f"{models}/asap7sc7p5t_{name}_RVT_TT_201020.v") as model:
            text = model.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        stream.write(text)
script = os.path.join(work, "cones.ys")
with open(script, "w") as stream:
    stream.write(f"read_verilog {functions}\n")
    stream.write(f"read_verilog {cones}\n")
    stream.write("hierarchy -check\n")
    stream.write("flatten\nproc\nopt_clean\n")
    stream.write("miter -equiv -flatten -make_outputs cones_old cones_new miter\nhierarchy -top miter\n")
    for base, pin in sorted(compared):
        output = f"e|{base}|{pin}"
        stream.write(f"log ENDPOINT {base} {pin}\n")
        stream.write(f"sat -prove \\gold_{output} \\gate_{output} miter\n")
log = os.path.join(work, "cones.log")
status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                        stderr=subprocess.STDOUT).returncode
if status != 0:
    fail(f"the cone comparison did not run, see {log}")
results = {}
endpoint = None
with open(log) as stream:
    for line in stream:
        match = re.match(r"^ENDPOINT (\S+) (\S+)$", line.strip())
        if match:
            endpoint = (match.group(1), match.group(2))
        elif "SAT proof finished" in line and endpoint is not None:
            results[endpoint] = "SUCCESS" in line
            endpoint = None
missing = [key for key in compared if key not in results]
if missing:
    fail(f"{len(missing)} cones without a proof result in {log}, first {missing[0]}")
unproven = {key for key, proven in results.items() if not proven}
note(f"{len(compared)} differing cones compared: {len(compared) - len(unproven)} proven equal, "
     f"{len(unproven)} changed")
changed = [key for key in changed if key not in compared or key in unproven]
changed_registers = sorted({key[0] for key in changed})
note(f"{len(changed)} changed endpoints on {len(changed_registers)} cells in {' '.join(scope)}")
note(f"{outside} endpoints outside them differ in structure, and are left as they are")
for name in changed_registers:
    note(f"  changed: {name} " + " ".join(sorted(pin for base, pin in changed if base == name)))

# A metal-only ECO (flow/metal) builds its patch from spare cells and takes
# only the changed endpoints from here, one a line after the notes.
if os.environ.get("ECO_COMPARE_ONLY") == "1":
    with open(os.environ["ECO_REPORT"], "w") as stream:
        stream.write("# Changed endpoints, written by flow/eco/patch.py\n")
        for line in report:
            stream.write(f"# {line}\n")
        for base, pin in changed:
            stream.write(f"endpoint {base} {pin} {'new' if (base, pin) not in old_points else 'changed'}\n")
    sys.exit(0)

# -----------------------------------------------------------------------------
# Database lookups
# -----------------------------------------------------------------------------

boundary_insts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if SEQUENTIAL.match(master.getName()) or master.isBlock():
        boundary_insts[register_base(unescaped(inst.getName()))] = inst

new_boundary = {}
for name, (master, pins) in new.cells.items():
    if new.is_boundary(name, macros):
        new_boundary[register_base(name)] = name

nets_before = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        nets_before[net.getName()] = sorted(
            [f"{unescaped(t.getInst().getName())}/{t.getMTerm().getName()}" for t in net.getITerms()]
            + [t.getName() for t in net.getBTerms()])

def dead(inst):
    master = inst.getMaster()
    if SEQUENTIAL.match(master.getName()) or master.isBlock():
        return False
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    if not outputs:
        return False
    for term in outputs:
        net = term.getNet()
        if net is None:
            continue
        if net.getBTerms():
            return False
        if any(load.isInputSignal() for load in net.getITerms()):
            return False
    return True


already_dead = {inst.getName() for inst in block.getInsts() if dead(inst)}
if already_dead:
    note(f"{len(already_dead)} cells without loads before the patch are left as they are")

# -----------------------------------------------------------------------------
# Edits, kept as a script for the routing session
# -----------------------------------------------------------------------------

# Every change is made here and also written as a command of
# flow/eco/edits.tcl, so that the routing session can make the same changes
# after it has started incremental global routing.
edits = []


def tcl(name):
    return "{" + name + "}"


def create_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} could not be created")
    edits.append(f"eco_net_create {tcl(name)}")
    return net


def create_inst(master, name):
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"instance {name} could not be created")
    edits.append(f"eco_inst_create {master.getName()} {tcl(name)}")
    return inst


def connect(term, net):
    term.connect(net)
    edits.append(f"eco_connect {tcl(term.getInst().getName())} {term.getMTerm().getName()} {tcl(net.getName())}")


def disconnect(term):
    term.disconnect()
    edits.append(f"eco_disconnect {tcl(term.getInst().getName())} {term.getMTerm().getName()}")


def destroy_inst(inst):
    edits.append(f"eco_inst_destroy {tcl(inst.getName())}")
    odb.dbInst_destroy(inst)


def destroy_net(net):
    edits.append(f"eco_net_destroy {tcl(net.getName())}")
    odb.dbNet_destroy(net)


serial = {"cell": 0, "net": 0}


def new_net():
    serial["net"] += 1
    net = create_net(f"{PREFIX}net{serial['net']}")
    if net is None:
        fail("net creation failed")
    return net


def new_inst(master_name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    serial["cell"] += 1
    inst = create_inst(master, f"{PREFIX}cell{serial['cell']}")
    if inst is None:
        fail(f"instance creation failed for {master_name}")
    return inst


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def input_port_net(port):
    """The net behind an input port's buffer, where the port has one"""
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    net = bterm.getNet()
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        for term in loads[0].getInst().getITerms():
            if term.isOutputSignal():
                return term.getNet()
    return net


# -----------------------------------------------------------------------------
# New boundary cells: the flops that the new netlist adds
# -----------------------------------------------------------------------------

added_flops = []
for base, name in sorted(new_boundary.items()):
    if base in boundary_insts or not in_scope((base, "")):
        continue
    master = new.cells[name][0]
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(\w+)$", master)
    if not match:
        fail(f"new cell {name} ({master}) is no flop with a scan twin")
    drive, vt = match.groups()
    twin = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
    flop = create_inst(twin, escaped(name))
    boundary_insts[base] = flop
    added_flops.append(flop)
note(f"{len(added_flops)} new flops: " + " ".join(unescaped(f.getName()) for f in added_flops))

# -----------------------------------------------------------------------------
# Cone cells and their nets
# -----------------------------------------------------------------------------

cone_cells = new.cone([new_points[key] for key in changed if key[1] != "CLK"], macros)
cell_map = {}
for name in cone_cells:
    cell_map[name] = new_inst(new.cells[name][0])
net_map = {}


def database_net(net_name):
    """Database net for a net of the new netlist"""
    if net_name in net_map:
        return net_map[net_name]
    if net_name in new.drivers:
        driver, pin = new.drivers[net_name]
        if driver in cell_map:
            net = new_net()
        elif new.is_boundary(driver, macros):
            inst = boundary_insts.get(register_base(driver))
            if inst is None:
                fail(f"no database cell for {driver}")
            term = inst.findITerm(pin)
            net = term.getNet()
            if net is None:
                net = new_net()
                connect(term, net)
        elif TIE.match(new.cells[driver][0]):
            tie = new_inst(new.cells[driver][0])
            cell_map[f"{driver} tie"] = tie
            net = new_net()
            connect(tie.findITerm(pin), net)
        else:
            fail(f"{net_name} is driven by {driver}, outside the cone")
    elif net_name in new.ports:
        net = input_port_net(net_name)
    else:
        fail(f"{net_name} has no driver")
    net_map[net_name] = net
    return net


for name, inst in cell_map.items():
    if name.endswith(" tie"):
        continue
    master, pins = new.cells[name]
    for pin, net_name in pins.items():
        if net_name == "":
            continue
        connect(inst.findITerm(pin), database_net(net_name))

# -----------------------------------------------------------------------------
# Endpoints onto their new cones
# -----------------------------------------------------------------------------

disconnected = []
for base, pin in changed:
    net_name = new_points[(base, pin)]
    if base == "port":
        bterm = block.findBTerm(pin)
        driver = bterm.getNet().getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            fail(f"output port {pin} has no buffer")
        term = [t for t in driver.getInst().getITerms() if t.isInputSignal()][0]
    else:
        inst = boundary_insts[base]
        term = inst.findITerm(pin)
        if term is None:
            fail(f"{base} has no pin {pin}")
        if pin == "CLK":
            if inst not in added_flops:
                fail(f"clock of {base} changed")
            continue
    if term.getNet() is not None:
        disconnected.append(term.getNet())
        disconnect(term)
    connect(term, database_net(net_name))

# -----------------------------------------------------------------------------
# Sweep of the gates left dead
# -----------------------------------------------------------------------------


swept = []
candidates = [net.getName() for net in disconnected]
while candidates:
    net = block.findNet(candidates.pop())
    if net is None or net.getBTerms() or any(t.isInputSignal() for t in net.getITerms()):
        continue
    for term in [t for t in net.getITerms() if t.isOutputSignal()]:
        inst = term.getInst()
        if inst.getName() in already_dead or not dead(inst):
            continue
        inputs = [t.getNet().getName() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        swept.append((unescaped(inst.getName()), inst.getMaster().getName()))
        destroy_inst(inst)
        candidates.extend(inputs)
    net = block.findNet(net.getName())
    if net is not None and not net.getITerms() and not net.getBTerms():
        destroy_net(net)
note(f"{len(swept)} dead cells swept")

# -----------------------------------------------------------------------------
# Starting places of the new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that it connects
# to, new cells included once they have a place; detailed placement then
# legalizes them with every other cell locked.
def connected_points(inst):
    points = []
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if net.getITerms().__len__() > 64:
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced():
                points.append(centre(other.getInst()))
    return points


def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


new_cells = [inst for name, inst in cell_map.items()]
for inst in new_cells:
    inst.setPlacementStatus("NONE")


def relax(cells, rounds):
    for _ in range(rounds):
        for inst in cells:
            points = connected_points(inst)
            if points:
                inst.setLocation(*mean(points))
                inst.setPlacementStatus("PLACED")


relax(new_cells, 20)

# -----------------------------------------------------------------------------
# New flops: clock, scan enable and a place on the shortest chain
# -----------------------------------------------------------------------------

chains = []
with open(os.environ["ECO_BASE_CHAINS"]) as stream:
    header = stream.readline()
    for line in stream:
        fields = line.split()
        if line.startswith("chain"):
            chains.append({"index": int(fields[1]), "clock": fields[2], "gate": fields[4], "flops": []})
        elif fields:
            chains[-1]["flops"].append(fields[0])
chain_of = {name: chain for chain in chains for name in chain["flops"]}


for flop in added_flops:
    name = unescaped(flop.getName())
    clock_net = new.cells[name][1]["CLK"]
    target = mean(connected_points(flop))
    # The nearest placed flop on the same clock gives the clock leaf, the
    # scan enable and the chain.
    nearest = None
    for base, inst in boundary_insts.items():
        if inst in added_flops or not inst.getMaster().getName().startswith("SDFH"):
            continue
        other = new_boundary.get(base)
        if other is None or new.cells[other][1].get("CLK") != clock_net or inst.getName() not in chain_of:
            continue
        x, y = centre(inst)
        distance = abs(x - target[0]) + abs(y - target[1])
        if nearest is None or distance < nearest[0]:
            nearest = (distance, inst)
    if nearest is None:
        fail(f"no placed flop on the clock of {name}")
    reference = nearest[1]
    connect(flop.findITerm("CLK"), reference.findITerm("CLK").getNet())
    connect(flop.findITerm("SE"), reference.findITerm("SE").getNet())
    flop.setLocation(*target)
    flop.setPlacementStatus("PLACED")

    clock = chain_of[reference.getName()]["clock"]
    shortest = min(len(c["flops"]) for c in chains if c["clock"] == clock)

    # The flop goes between the two neighbours on a shortest chain of its
    # clock that are nearest to it together. The least added wire is not
    # enough: on a long hop between two strips it is zero, and the new flop
    # would then drive the whole hop.
    def place_of(name):
        return centre(block.findInst(name))

    def detour(a, b):
        (ax, ay), (bx, by) = place_of(a), place_of(b)
        return abs(ax - target[0]) + abs(ay - target[1]) + abs(target[0] - bx) + abs(target[1] - by)

    best = None
    for candidate in chains:
        if candidate["clock"] != clock or len(candidate["flops"]) != shortest:
            continue
        names = candidate["flops"]
        for position in range(len(names) - 1):
            cost = detour(names[position], names[position + 1])
            if best is None or cost < best[0]:
                best = (cost, candidate, position)
    _, chain, position = best
    successor = block.findInst(chain["flops"][position + 1])
    shift_in = successor.findITerm("SI")
    upstream = shift_in.getNet()
    disconnect(shift_in)
    connect(flop.findITerm("SI"), upstream)
    output = flop.findITerm("QN").getNet()
    if output is None:
        output = create_net(f"{PREFIX}scan{len(added_flops)}")
        connect(flop.findITerm("QN"), output)
    connect(shift_in, output)
    chain["flops"].insert(position + 1, flop.getName())
    note(f"{name} on chain {chain['index']} after {unescaped(chain['flops'][position])}, "
         f"clock and scan enable from {unescaped(reference.getName())}")

relax(new_cells + added_flops, 5)
unplaced = [inst.getName() for inst in new_cells + added_flops if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} new cells connect to no placed cell: {unplaced[:5]}")

with open(os.environ["ECO_CHAINS"], "w") as stream:
    stream.write(header)
    for chain in chains:
        stream.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])} {chain['gate']}\n")
        for name in chain["flops"]:
            stream.write(f"  {name}\n")
for chain in chains:
    note(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])} flops")

# -----------------------------------------------------------------------------
# Nets whose pins changed
# -----------------------------------------------------------------------------

touched = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    pins = sorted([f"{unescaped(t.getInst().getName())}/{t.getMTerm().getName()}" for t in net.getITerms()]
                  + [t.getName() for t in net.getBTerms()])
    if nets_before.get(net.getName()) != pins:
        touched.append(net.getName())
with open(os.environ["ECO_TOUCHED"], "w") as stream:
    for name in touched:
        stream.write(name + "\n")

note(f"cells added {len(cell_map) + len(added_flops)} ({len(added_flops)} flops, {len(cell_map)} gates), "
     f"cells removed {len(swept)}, nets with changed pins {len(touched)}")
with open(os.environ["ECO_REPORT"], "w") as stream:
    stream.write("\n".join(report) + "\n")
    stream.write("\nswept cells\n")
    for name, master in swept:
        stream.write(f"  {name} {master}\n")
for inst in new_cells + added_flops:
    x, y = inst.getLocation()
    edits.append(f"eco_place {tcl(inst.getName())} {x} {y}")
with open(os.environ["ECO_EDITS"], "w") as stream:
    stream.write("# ECO edits, written by flow/eco/patch.py\n")
    stream.write("\n".join(edits) + "\n")
