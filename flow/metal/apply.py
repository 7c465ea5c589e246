# =============================================================================
# apply.py : metal-only patch of release 1.2 on its spare cells
# =============================================================================

# Usage: openroad -python -exit flow/metal/apply.py (the ORFS run target)
# Environment: METAL_BASE_ODB, METAL_OLD_NETLIST, METAL_NEW_NETLIST,
# METAL_ENDPOINTS (flow/eco/patch.py's list), METAL_BASE_CHAINS, METAL_CHAINS,
# METAL_PATCHED_ODB, METAL_ROUTE_NETS, METAL_USED, METAL_REPORT, METAL_WORK,
# FLOW_HOME, PLATFORM_DIR

import gzip
import json
import os
import re
import subprocess
import sys

import odb

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "eco"))
from netlist import Netlist, SEQUENTIAL, register_base  # noqa: E402

PREFIX = "metal13_"

# The spare mix (Specification, Section 9.6): the patch is mapped onto
# these masters alone. The flop is taken for a new register.
SPARE_GATES = ["NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R",
               "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
               "OAI22x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R",
               "XNOR2x1_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R"]
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+\d?)(\d+)$")

report = []


def fail(message):
    print(f"[ERROR FLW-0940] metal ECO: {message}")
    sys.exit(1)


def note(message):
    print(f"[INFO FLW-0941] metal ECO: {message}")
    report.append(message)


def unescaped(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


work = os.environ["METAL_WORK"]
os.makedirs(work, exist_ok=True)

# -----------------------------------------------------------------------------
# Database and netlists
# -----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["METAL_BASE_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

directions = {}
macros = set()
for library in db.getLibs():
    for master in library.getMasters():
        directions[master.getName()] = {term.getName(): term.getIoType() for term in master.getMTerms()}
        if master.isBlock():
            macros.add(master.getName())

old = Netlist(os.environ["METAL_OLD_NETLIST"], directions)
new = Netlist(os.environ["METAL_NEW_NETLIST"], directions)
old_points = old.endpoints(macros)
new_points = new.endpoints(macros)

# -----------------------------------------------------------------------------
# Changed endpoints, from flow/eco/patch.py
# -----------------------------------------------------------------------------

changed = []
added = []
with open(os.environ["METAL_ENDPOINTS"]) as stream:
    for line in stream:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] != "endpoint":
            fail(f"unparsed line in {os.environ['METAL_ENDPOINTS']}: {line.strip()}")
        _, base, pin, kind = fields
        (added if kind == "new" else changed).append((base, pin))
if not changed and not added:
    fail("no changed endpoint")

new_registers = sorted({base for base, pin in added})
for base, pin in changed:
    if base == "port" or pin != "D":
        fail(f"endpoint {base}/{pin}: the metal patch changes register data pins only")
for base in new_registers:
    pins = sorted(pin for b, pin in added if b == base)
    names = [name for name in new.cells if register_base(name) == base]
    if len(names) != 1 or not re.match(r"^DFFHQNx\d_", new.cells[names[0]][0]):
        fail(f"new register {base} is not one flop of the kit: {names}")
    if pins != ["CLK", "D"]:
        fail(f"new register {base} has changed pins {pins}, expected CLK and D")
    if new_points[(base, "CLK")] != "clk":
        fail(f"new register {base} is clocked by {new_points[(base, 'CLK')]}, not clk")
if len(new_registers) > 1:
    fail(f"{len(new_registers)} new registers; the patch takes one spare flop a register and handles one")
note(f"changed register data pins: {' '.join(sorted(base for base, pin in changed))}")
note(f"new registers: {' '.join(new_registers) or 'none'}")

# -----------------------------------------------------------------------------
# Patch logic: each changed data pin is its old net corrected by the
# difference of the two cones, and a new register takes its whole cone
# -----------------------------------------------------------------------------

old_compared = {key: old_points[key] for key in changed}
new_compared = {key: new_points[key] for key in changed + [(base, "D") for base in new_registers]}
cones = os.path.join(work, "cones.v")
with open(os.devnull, "w") as scratch:
    old_inputs = old.write_cones(scratch, "cones_old", old_compared, macros)
    new_inputs = new.write_cones(scratch, "cones_new", new_compared, macros)
inputs = sorted(set(old_inputs) | set(new_inputs))
with open(cones, "w") as stream:
    stream.write("// Cones of the changed endpoints, written by flow/metal/apply.py\n")
    old.write_cones(stream, "cones_old", old_compared, macros, new_inputs)
    new.write_cones(stream, "cones_new", new_compared, macros, old_inputs)

models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
functions = os.path.join(work, "cell_functions.v")
with open(functions, "w") as stream:
    for name in ("AO", "INVBUF", "OA", "SIMPLE"):
        with open(f"{models}/asap7sc7p5t_{name}_RVT_TT_201020.v") as model:
            text = model.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        stream.write(text)


def port(key):
    return "\\" + key + " "


def endpoint_key(base, pin):
    return f"e|{base}|{pin}"


def yosys(script_name, text):
    script = os.path.join(work, script_name + ".ys")
    log = os.path.join(work, script_name + ".log")
    with open(script, "w") as stream:
        stream.write(text)
    status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys script {script} failed, see {log}")
    return log


def proofs(log):
    results = {}
    point = None
    with open(log) as stream:
        for line in stream:
            match = re.match(r"^POINT (\S+)$", line.strip())
            if match:
                point = match.group(1)
            elif "SAT proof finished" in line and point is not None:
                results[point] = "SUCCESS" in line
                point = None
    return results


# The form of each correction: the new data is the old OR the difference
# when the difference only raises it, the old AND NOT the difference when
# it only lowers it, and the old XOR the difference otherwise.
forms_v = os.path.join(work, "forms.v")
with open(forms_v, "w") as stream:
    stream.write("module forms (\n")
    stream.write(",\n".join([f"  input {port(key)}" for key in inputs]
                            + [f"  output {port('raise|' + b)}" for b, p in changed]
                            + [f"  output {port('lower|' + b)}" for b, p in changed]) + "\n);\n")
    for module in ("cones_old", "cones_new"):
        keys = old_compared if module == "cones_old" else new_compared
        for key in keys:
            stream.write(f"  wire {port(module + '|' + endpoint_key(*key))};\n")
        connections = [f".{port(key)}({port(key)})" for key in inputs]
        connections += [f".{port(endpoint_key(*key))}({port(module + '|' + endpoint_key(*key))})" for key in keys]
        stream.write(f"  {module} u_{module} (" + ", ".join(connections) + ");\n")
    for base, pin in changed:
        o = port("cones_old|" + endpoint_key(base, pin))
        n = port("cones_new|" + endpoint_key(base, pin))
        stream.write(f"  assign {port('raise|' + base)} = ({o} ^ {n}) & ~{n};\n")
        stream.write(f"  assign {port('lower|' + base)} = ({o} ^ {n}) & {n};\n")
    stream.write("endmodule\n")
text = f"read_verilog {functions}\nread_verilog {cones}\nread_verilog {forms_v}\n"
text += "hierarchy -top forms\nflatten\nproc\nopt_clean\n"
for base, pin in changed:
    for kind in ("raise", "lower"):
        text += f"log POINT {kind}|{base}\nsat -prove {port(kind + '|' + base)} 0 forms\n"
results = proofs(yosys("forms", text))
forms = {}
for base, pin in changed:
    for kind in ("raise", "lower"):
        if f"{kind}|{base}" not in results:
            fail(f"no proof result for the {kind} form of {base}")
    if results[f"raise|{base}"]:
        forms[base] = "or"
    elif results[f"lower|{base}"]:
        forms[base] = "andnot"
    else:
        forms[base] = "xor"
    note(f"correction of {base}/D: old data {forms[base].upper()} difference")

# The patch module: inputs are the boundary nets and the old data nets,
# outputs the new data nets.
patch_v = os.path.join(work, "patch.v")
old_key = {base: f"o|{base}|D" for base, pin in changed}
new_key = {base: f"n|{base}|D" for base in [b for b, p in changed] + new_registers}
with open(patch_v, "w") as stream:
    stream.write("// Patch logic before mapping, written by flow/metal/apply.py\n")
    stream.write("module metal_patch (\n")
    stream.write(",\n".join([f"  input {port(key)}" for key in inputs]
                            + [f"  input {port(old_key[b])}" for b, p in changed]
                            + [f"  output {port(new_key[b])}" for b in new_key]) + "\n);\n")
    for module in ("cones_old", "cones_new"):
        keys = old_compared if module == "cones_old" else new_compared
        for key in keys:
            stream.write(f"  wire {port(module + '|' + endpoint_key(*key))};\n")
        connections = [f".{port(key)}({port(key)})" for key in inputs]
        connections += [f".{port(endpoint_key(*key))}({port(module + '|' + endpoint_key(*key))})" for key in keys]
        stream.write(f"  {module} u_{module} (" + ", ".join(connections) + ");\n")
    for base, pin in changed:
        o = port("cones_old|" + endpoint_key(base, pin))
        n = port("cones_new|" + endpoint_key(base, pin))
        difference = f"({o} ^ {n})"
        if forms[base] == "or":
            value = f"{port(old_key[base])} | {difference}"
        elif forms[base] == "andnot":
            value = f"{port(old_key[base])} & ~{difference}"
        else:
            value = f"{port(old_key[base])} ^ {difference}"
        stream.write(f"  assign {port(new_key[base])} = {value};\n")
    for base in new_registers:
        stream.write(f"  assign {port(new_key[base])} = {port('cones_new|' + endpoint_key(base, 'D'))};\n")
    stream.write("endmodule\n")

# A Liberty view of the spare gates alone, from the kit's slow-corner views
spare_lib = os.path.join(work, "spare_gates.lib")
libraries = {"SIMPLE": "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
             "INVBUF": "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "AO": "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
             "OA": "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"}
header = None
cells = {}
for name, file_name in libraries.items():
    with gzip.open(os.path.join(os.environ["PLATFORM_DIR"], "lib/NLDM", file_name), "rt") as stream:
        text = stream.read()
    first = re.search(r"^\s*cell\s*\(", text, flags=re.M)
    if header is None:
        header = text[:first.start()]
    for match in re.finditer(r"^\s*cell\s*\((\w+)\)\s*\{", text, flags=re.M):
        if match.group(1) not in SPARE_GATES:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    cells[match.group(1)] = text[match.start():index + 1]
                    break
missing = [name for name in SPARE_GATES if name not in cells]
if missing:
    fail(f"no Liberty view of {missing}")
with open(spare_lib, "w") as stream:
    stream.write(header)
    for name in SPARE_GATES:
        stream.write(cells[name] + "\n")
    stream.write("}\n")

mapped_json = os.path.join(work, "patch_mapped.json")
mapped_v = os.path.join(work, "patch_mapped.v")
text = f"read_verilog {functions}\nread_verilog {cones}\nread_verilog {patch_v}\n"
text += "hierarchy -top metal_patch\nflatten\nproc\nopt -full\ntechmap\nopt -full\n"
# ABC's stock script leaves both cones in each difference (89 gates here);
# collapsing the function first and factoring it again gives the smaller
# difference (51).
text += f"abc -liberty {spare_lib} -script \"+strash; collapse; sop; fx; strash; dch; amap\"\nopt_clean -purge\n"
text += f"stat -liberty {spare_lib}\nwrite_json {mapped_json}\nwrite_verilog -noattr {mapped_v}\n"
yosys("map", text)

# METAL_SPOIL=1 turns the first NAND2 of the mapped patch into a NOR2, so
# that `make bad-metal-patch` sees the proof below fail.
if os.environ.get("METAL_SPOIL") == "1":
    with open(mapped_v) as stream:
        text = stream.read()
    with open(mapped_v, "w") as stream:
        stream.write(text.replace("NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", 1))
    note("METAL_SPOIL: first NAND2 of the mapped patch turned into a NOR2")

# The mapped patch with each old data net driven by its old cone, against
# the new cones, endpoint by endpoint
check_v = os.path.join(work, "check.v")
with open(check_v, "w") as stream:
    stream.write("module check (\n")
    stream.write(",\n".join([f"  input {port(key)}" for key in inputs]
                            + [f"  output {port('gold|' + b)}" for b in new_key]
                            + [f"  output {port('gate|' + b)}" for b in new_key]) + "\n);\n")
    for module in ("cones_old", "cones_new"):
        keys = old_compared if module == "cones_old" else new_compared
        for key in keys:
            stream.write(f"  wire {port(module + '|' + endpoint_key(*key))};\n")
        connections = [f".{port(key)}({port(key)})" for key in inputs]
        connections += [f".{port(endpoint_key(*key))}({port(module + '|' + endpoint_key(*key))})" for key in keys]
        stream.write(f"  {module} u_{module} (" + ", ".join(connections) + ");\n")
    connections = [f".{port(key)}({port(key)})" for key in inputs]
    connections += [f".{port(old_key[b])}({port('cones_old|' + endpoint_key(b, 'D'))})" for b, p in changed]
    connections += [f".{port(new_key[b])}({port('gate|' + b)})" for b in new_key]
    stream.write("  metal_patch u_patch (" + ", ".join(connections) + ");\n")
    for base in new_key:
        stream.write(f"  assign {port('gold|' + base)} = {port('cones_new|' + endpoint_key(base, 'D'))};\n")
    stream.write("endmodule\n")
text = f"read_verilog {functions}\nread_verilog {cones}\nread_verilog {mapped_v}\nread_verilog {check_v}\n"
text += "hierarchy -top check\nflatten\nproc\nopt_clean\n"
for base in new_key:
    text += f"log POINT {base}\nsat -prove {port('gold|' + base)} {port('gate|' + base)} check\n"
results = proofs(yosys("check", text))
for base in new_key:
    if not results.get(base):
        fail(f"the mapped patch of {base}/D is not proven equal to the new cone")
note(f"mapped patch proven equal to the new cones at {len(new_key)} data pins (yosys sat)")

# -----------------------------------------------------------------------------
# The mapped gates
# -----------------------------------------------------------------------------

with open(mapped_json) as stream:
    module = json.load(stream)["modules"]["metal_patch"]
port_bits = {}
for name, item in module["ports"].items():
    if len(item["bits"]) != 1:
        fail(f"patch port {name} is {len(item['bits'])} bits wide")
    port_bits[name] = (item["direction"], item["bits"][0])
gates = {}
for name, cell in module["cells"].items():
    if cell["type"] not in SPARE_GATES:
        fail(f"mapped cell {name} is a {cell['type']}, not a spare gate")
    pins = {}
    for pin, bits in cell["connections"].items():
        if len(bits) != 1 or isinstance(bits[0], str):
            fail(f"mapped cell {name} pin {pin} is {bits}: constants are not built")
        pins[pin] = bits[0]
    gates[name] = (cell["type"], pins,
                   {pin: "output" if directions[cell["type"]][pin] == "OUTPUT" else "input" for pin in pins})
count = {}
for master, pins, directions_ in gates.values():
    count[master] = count.get(master, 0) + 1
note(f"mapped patch: {len(gates)} gates, " + ", ".join(f"{master.split('_')[0]} {n}" for master, n in sorted(count.items())))

# -----------------------------------------------------------------------------
# Spares of the database
# -----------------------------------------------------------------------------

free = {}
tie_nets = {}
for inst in block.getInsts():
    match = SPARE_NAME.match(inst.getName())
    if not match:
        continue
    master = inst.getMaster().getName()
    if master.startswith("TIE"):
        continue
    free.setdefault(master, []).append(inst)
    tie_nets[inst.getName()] = f"spare_{match.group(1)}_low"
for master in SPARE_GATES + [SPARE_FLOP]:
    if master not in free:
        fail(f"no spare {master} in the database")

# Spares whose pins the router cannot reach past a held wire
blocked = {}
with open(os.path.join(here, "blocked_spares.txt")) as stream:
    for line in stream:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            fail(f"blocked_spares.txt: no reason for {fields[0]}")
        blocked[fields[0]] = fields[1].strip()
for name in blocked:
    inst = block.findInst(name)
    if inst is None or inst not in free.get(inst.getMaster().getName(), []):
        fail(f"blocked spare {name} is not a spare of the database")
    free[inst.getMaster().getName()].remove(inst)
note(f"{len(blocked)} spares blocked: {' '.join(sorted(blocked))}")


def take(master, point):
    candidates = free[master]
    if not candidates:
        fail(f"no {master} spare left")
    best = min(candidates, key=lambda inst: (distance(centre(inst), point), inst.getName()))
    candidates.remove(best)
    return best


def give_back(inst):
    free[inst.getMaster().getName()].append(inst)


# A cluster holds one NOR2 and two NAND2, so a gate may also be built from
# a spare of another kind with inputs joined: AOI21 or AOI22 with each
# input pair joined is a NOR2, OAI21 or OAI22 so joined a NAND2, an AOI22
# or OAI22 with its B pair joined an AOI21 or OAI21, and a NAND2 or NOR2
# with both inputs joined an inverter. Each maps its pins to
# the gate's. Such a spare is taken only where it is nearer by more than
# the penalty (um) than a spare of the gate's own kind.
SUBSTITUTES = {
    "NOR2x1_ASAP7_75t_R": [("AOI21x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B": "B"}),
                           ("AOI22x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "NAND2x1_ASAP7_75t_R": [("OAI21x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B": "B"}),
                            ("OAI22x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "OAI21x1_ASAP7_75t_R": [("OAI22x1_ASAP7_75t_R", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "AOI21x1_ASAP7_75t_R": [("AOI22x1_ASAP7_75t_R", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"})],
    "INVx2_ASAP7_75t_R": [("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "A"}),
                          ("NOR2x1_ASAP7_75t_R", {"A": "A", "B": "A"})],
}
SUBSTITUTE_PENALTY = 3.0


def take_for(master, point):
    """Nearest free spare that builds a gate of this master, and its pin map"""
    options = [(master, None)] + SUBSTITUTES.get(master, [])
    best = None
    for candidate, pin_map in options:
        for inst in free.get(candidate, []):
            cost = distance(centre(inst), point) / dbu + (SUBSTITUTE_PENALTY if pin_map else 0.0)
            key = (cost, inst.getName())
            if best is None or key < best[0]:
                best = (key, inst, pin_map)
    if best is None:
        fail(f"no spare left that builds a {master}")
    _, inst, pin_map = best
    free[inst.getMaster().getName()].remove(inst)
    return inst, pin_map


# -----------------------------------------------------------------------------
# Database objects of the patch's inputs and outputs
# -----------------------------------------------------------------------------

boundary_insts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if (SEQUENTIAL.match(master.getName()) or master.isBlock()) and not inst.getName().startswith("spare_"):
        boundary_insts[register_base(unescaped(inst.getName()))] = inst


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def input_port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if len(loads) == 1 and is_buffer(loads[0].getInst()):
        for term in loads[0].getInst().getITerms():
            if term.isOutputSignal():
                return term.getNet()
    return net


def net_position(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return centre(term.getInst())
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    fail(f"net {net.getName()} has no driver")


# Chains: a header line a chain, then one flop a line from scan_in to scan_out
chains = []
with open(os.environ["METAL_BASE_CHAINS"]) as stream:
    lines = stream.read().splitlines()
preamble = []
for line in lines:
    if line.startswith("chain "):
        fields = line.split()
        chains.append({"fields": fields, "flops": []})
    elif line.startswith("  ") and chains:
        chains[-1]["flops"].append(line.strip())
    elif not chains:
        preamble.append(line)
    else:
        fail(f"unparsed chain line: {line}")
for chain in chains:
    if int(chain["fields"][3]) != len(chain["flops"]):
        fail(f"chain {chain['fields'][1]} lists {len(chain['flops'])} flops, header says {chain['fields'][3]}")
clk_chains = [c for c in chains if c["fields"][2] == "clk"]
shortest = min(len(c["flops"]) for c in clk_chains)

chain_links = []
for chain in clk_chains:
    if len(chain["flops"]) != shortest:
        continue
    names = chain["flops"]
    for index in range(len(names) - 1):
        a = block.findInst(names[index])
        b = block.findInst(names[index + 1])
        if a is None or b is None:
            fail(f"chain flop {names[index]} or {names[index + 1]} is not in the database")
        chain_links.append((chain, index, a, b, centre(a), centre(b)))

# The new register's spare flop: the one that adds the least wire to
# reach the registers that its cone reads and the changed data pins of its
# clock domain, plus the wire that a place on one of the shortest clk
# chains adds (between two neighbours, A to the flop to B, less A to B).
flops = {}
chain_link = {}
for base in new_registers:
    points = []
    for key in new_inputs:
        kind, name, pin = (key.split("|") + [""])[:3]
        if kind == "b" and name in boundary_insts:
            points.append(centre(boundary_insts[name]))
    for other, pin in changed:
        if other in boundary_insts:
            points.append(centre(boundary_insts[other]))
    target = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    best = None
    for inst in free[SPARE_FLOP]:
        point = centre(inst)
        for link in chain_links:
            chain, index, a, b, pa, pb = link
            chain_cost = distance(pa, point) + distance(point, pb) - distance(pa, pb)
            cost = (distance(point, target) + chain_cost, inst.getName(), chain["fields"][1], index)
            if best is None or cost < best[0]:
                best = (cost, inst, link, chain_cost)
    (cost, _, _, _), inst, link, chain_cost = best
    free[SPARE_FLOP].remove(inst)
    flops[base] = inst
    chain_link[base] = (link, chain_cost)
    note(f"new register {base}: spare {inst.getName()} at ({centre(inst)[0] / dbu:.2f}, {centre(inst)[1] / dbu:.2f}) um, "
         f"{distance(centre(inst), target) / dbu:.2f} um from its cone's registers and {chain_cost / dbu:.2f} um of chain wire")

input_nets = {}
for name, (direction, bit) in port_bits.items():
    if direction != "input":
        continue
    kind, ref = name.split("|", 1)
    if kind == "o":
        base = ref.rsplit("|", 1)[0]
        term = boundary_insts[base].findITerm("D")
        input_nets[bit] = term.getNet()
    elif kind == "b":
        base, pin = ref.rsplit("|", 1)
        if base in flops:
            input_nets[bit] = ("flop", base, pin)
            continue
        inst = boundary_insts.get(base)
        if inst is None:
            fail(f"no database cell for {base}")
        term = inst.findITerm(pin)
        if term is None or term.getNet() is None:
            fail(f"{base}/{pin} has no net in the database")
        input_nets[bit] = term.getNet()
    elif kind == "p":
        input_nets[bit] = input_port_net(ref)
    else:
        fail(f"patch input {name} is of no known kind")

# Loads of each bit among the gates and the outputs
drivers = {}
loads = {}
for name, (master, pins, dirs) in gates.items():
    for pin, bit in pins.items():
        if dirs[pin] == "output":
            drivers[bit] = name
        else:
            loads.setdefault(bit, []).append(name)
output_load = {}
for name, (direction, bit) in port_bits.items():
    if direction == "output":
        base = name.split("|")[1]
        output_load.setdefault(bit, []).append(base)


def endpoint_position(base):
    if base in flops:
        return centre(flops[base])
    return centre(boundary_insts[base])


# A patch input may be tapped from any buffered copy of its net, and is
# taken from the copy nearest the gate, so that a high-fanout net such as
# a reset is not loaded at its root. The old data nets are taken as they
# are.
direct_bits = set()
for name, (direction, bit) in port_bits.items():
    if direction == "input" and name.startswith("o|"):
        direct_bits.add(bit)
copy_cache = {}


def copies(net):
    """The net and every net behind buffers from it, with the same logic"""
    if net.getName() in copy_cache:
        return copy_cache[net.getName()]
    found = [net]
    index = 0
    while index < len(found):
        for term in found[index].getITerms():
            inst = term.getInst()
            if term.isInputSignal() and re.match(r"^BUF", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None \
                            and output.getNet().getSigType() != "CLOCK" and output.getNet() not in found:
                        found.append(output.getNet())
        index += 1
    copy_cache[net.getName()] = found
    return found


def net_points(net):
    return [centre(term.getInst()) for term in net.getITerms()]


def nearest_copy(bit, point):
    net = input_nets[bit]
    if bit in direct_bits:
        return net
    return min(copies(net), key=lambda candidate: (min(distance(point, p) for p in net_points(candidate)),
                                                   candidate.getName()))


def input_position(bit, point=None):
    net = input_nets[bit]
    if isinstance(net, tuple):
        return centre(flops[net[1]])
    if point is None or bit in direct_bits:
        return net_position(net)
    candidate = nearest_copy(bit, point)
    return min(net_points(candidate), key=lambda p: distance(point, p))


# Each gate goes to the nearest free spare of its master, seen from its
# loads and its inputs, in two rounds: from the outputs back, then again
# with both sides placed.
placed = {}


def gate_target(name):
    master, pins, dirs = gates[name]
    points = []
    for pin, bit in pins.items():
        if dirs[pin] == "output":
            for load in loads.get(bit, []):
                if load in placed:
                    points.append(centre(placed[load]))
            for base in output_load.get(bit, []):
                points.append(endpoint_position(base))
        elif bit in drivers and drivers[bit] in placed:
            points.append(centre(placed[drivers[bit]]))
    # Inputs from the database count at their copy nearest the other points
    middle = None
    if points:
        middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for pin, bit in pins.items():
        if dirs[pin] != "output" and bit in input_nets:
            points.append(input_position(bit, middle))
    if not points:
        fail(f"gate {name} has no placed neighbour")
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


order = []
seen = set()


def visit(name):
    if name in seen:
        return
    seen.add(name)
    master, pins, dirs = gates[name]
    for pin, bit in pins.items():
        if dirs[pin] == "output":
            for load in loads.get(bit, []):
                visit(load)
    order.append(name)


for name in sorted(gates):
    visit(name)
# order holds loads before drivers
pin_maps = {}
for name in order:
    placed[name], pin_maps[name] = take_for(gates[name][0], gate_target(name))
for name in order:
    give_back(placed.pop(name))
    placed[name], pin_maps[name] = take_for(gates[name][0], gate_target(name))
substituted = sorted(name for name in gates if pin_maps[name])
note(f"{len(substituted)} gates built from spares of another kind with inputs joined: " + ", ".join(
    f"{gates[name][0].split('_')[0]} as {placed[name].getMaster().getName().split('_')[0]}" for name in substituted))

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

touched = set()
created = []


def new_net(label):
    net = odb.dbNet_create(block, f"{PREFIX}{label}")
    if net is None:
        fail(f"net {PREFIX}{label} could not be created")
    created.append(net)
    touched.add(net.getName())
    return net


def move(term, net):
    old_net = term.getNet()
    if old_net is not None:
        touched.add(old_net.getName())
        term.disconnect()
    term.connect(net)
    touched.add(net.getName())


released = set()


def release(inst):
    """Takes a spare off its tie net's dont_touch guard"""
    inst.setDoNotTouch(False)
    tie = block.findNet(tie_nets[inst.getName()])
    tie.setDoNotTouch(False)
    released.add(tie.getName())


bit_nets = {}
for bit, net in input_nets.items():
    if not isinstance(net, tuple):
        bit_nets[bit] = net
tapped = {}
for base, inst in flops.items():
    release(inst)
    qn = new_net(f"{base.split('.')[-1]}_qn")
    move(inst.findITerm("QN"), qn)
    for bit, net in input_nets.items():
        if isinstance(net, tuple) and net[1] == base:
            bit_nets[bit] = qn
for name in sorted(gates):
    inst = placed[name]
    release(inst)
    master, pins, dirs = gates[name]
    for pin, bit in pins.items():
        if dirs[pin] == "output":
            if bit not in bit_nets:
                bit_nets[bit] = new_net(f"n{len(created)}")
            move(inst.findITerm(pin), bit_nets[bit])
for name in sorted(gates):
    inst = placed[name]
    master, pins, dirs = gates[name]
    pin_map = pin_maps[name] or {pin: pin for pin in pins if dirs[pin] != "output"}
    for physical, logical in sorted(pin_map.items()):
        bit = pins[logical]
        if bit not in bit_nets:
            fail(f"gate {name} pin {logical} has an undriven input")
        net = bit_nets[bit]
        if bit in input_nets and not isinstance(input_nets[bit], tuple):
            net = nearest_copy(bit, centre(inst))
            if net is not input_nets[bit]:
                tapped[f"{inst.getName()}/{physical}"] = (input_nets[bit].getName(), net.getName())
        move(inst.findITerm(physical), net)
    spare_inputs = sorted(t.getMTerm().getName() for t in inst.getITerms() if t.isInputSignal())
    if sorted(pin_map) != spare_inputs:
        fail(f"spare {inst.getName()} has inputs {spare_inputs}, the gate map gives {sorted(pin_map)}")

note(f"{len(tapped)} gate inputs taken from a buffered copy of their net: " + ", ".join(
    f"{pin} {root} as {copy}" for pin, (root, copy) in sorted(tapped.items())))

# Data pins onto the patch's outputs
for name, (direction, bit) in port_bits.items():
    if direction != "output":
        continue
    base = name.split("|")[1]
    if bit not in bit_nets:
        fail(f"patch output {name} is undriven or constant")
    inst = flops[base] if base in flops else boundary_insts[base]
    move(inst.findITerm("D"), bit_nets[bit])

# -----------------------------------------------------------------------------
# The new flop: clock from the nearest ungated leaf of the clk tree, and
# a place on the shortest clk chain
# -----------------------------------------------------------------------------


def root_of(net):
    """Clock port that feeds a net through buffers, or None where an
    instance other than a buffer (a clock gate) stands in the way"""
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term.getInst()
        if driver is None or not re.match(r"^(BUF|CKINV|INV)", driver.getMaster().getName()):
            return None
        inputs = [t for t in driver.getITerms() if t.isInputSignal()]
        net = inputs[0].getNet()
    return None


leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getName().startswith("spare_"):
        continue
    sinks = [t for t in net.getITerms() if t.isInputSignal() and t.getMTerm().getName() == "CLK"
             and SEQUENTIAL.match(t.getInst().getMaster().getName())
             and not t.getInst().getMaster().getName().startswith("ICG")]
    if sinks and root_of(net) == "clk":
        leaves.append(net)
chain_changes = []
clock_nets = {}
for base, inst in flops.items():
    point = centre(inst)
    leaf = min(leaves, key=lambda net: (min(distance(point, centre(t.getInst())) for t in net.getITerms()),
                                        net.getName()))
    move(inst.findITerm("CLK"), leaf)
    clock_nets[base] = leaf.getName()
    note(f"new register {base}: clock pin on leaf net {leaf.getName()} "
         f"({sum(1 for t in leaf.getITerms() if t.isInputSignal())} sinks with it)")

for base, inst in flops.items():
    (chain, index, a, b, pa, pb), cost = chain_link[base]
    si_net = b.findITerm("SI").getNet()
    se_net = b.findITerm("SE").getNet()
    move(inst.findITerm("SI"), si_net)
    move(inst.findITerm("SE"), se_net)
    move(b.findITerm("SI"), inst.findITerm("QN").getNet())
    chain["flops"].insert(index + 1, inst.getName())
    chain["fields"][3] = str(len(chain["flops"]))
    chain_changes.append((base, chain["fields"][1], index + 1, a.getName(), b.getName(), cost))
    note(f"new register {base}: chain {chain['fields'][1]} between {a.getName()} and {b.getName()}, "
         f"position {index + 1} of {len(chain['flops'])}, {cost / dbu:.2f} um more wire (Manhattan)")

# The tie nets keep their guard
for name in sorted(released):
    block.findNet(name).setDoNotTouch(True)

# -----------------------------------------------------------------------------
# Wires of the changed nets, and the outputs
# -----------------------------------------------------------------------------

route_nets = sorted(touched)
for name in route_nets:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is gone")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
note(f"{len(route_nets)} nets whose pins changed, their wires destroyed: {' '.join(route_nets)}")

used = sorted(list(flops.items()) + [(name, placed[name]) for name in gates], key=lambda item: item[1].getName())
with open(os.environ["METAL_USED"], "w") as stream:
    stream.write("# used_spares.txt : spare cells used by release 1.3, written by flow/metal/apply.py\n")
    stream.write("# instance  master  cluster  role\n")
    for role, inst in sorted(used, key=lambda item: (int(SPARE_NAME.match(item[1].getName()).group(1)),
                                                     item[1].getName())):
        cluster = SPARE_NAME.match(inst.getName()).group(1)
        if role in flops:
            label = role
        else:
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet().getName()
            label = f"patch_gate_{output}"
            if pin_maps[role]:
                label += f"_as_{gates[role][0].split('x')[0].lower()}"
        stream.write(f"{inst.getName()}  {inst.getMaster().getName()}  {cluster}  {label}\n")

with open(os.environ["METAL_CHAINS"], "w") as stream:
    for line in preamble:
        stream.write(line + "\n")
    for chain in chains:
        stream.write(" ".join(chain["fields"]) + "\n")
        for name in chain["flops"]:
            stream.write(f"  {name}\n")

with open(os.environ["METAL_ROUTE_NETS"], "w") as stream:
    for name in route_nets:
        stream.write(name + "\n")

count = {}
for role, inst in used:
    master = inst.getMaster().getName().split("_")[0]
    count[master] = count.get(master, 0) + 1
note(f"spares used: {len(used)}, " + ", ".join(f"{m} {n}" for m, n in sorted(count.items())))
odb.write_db(db, os.environ["METAL_PATCHED_ODB"])
with open(os.environ["METAL_REPORT"], "w") as stream:
    stream.write("# Metal ECO patch, written by flow/metal/apply.py\n")
    for line in report:
        stream.write(line + "\n")
note("patched database written")
