# =============================================================================
# netlist.py : gate-level netlist reader and register cones
# =============================================================================

import hashlib
import re
import sys

# Cells that bound a cone. Macros are found from the database.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    """Register name without the suffix that synthesis gives its cell type"""
    return name.split("$_", 1)[0]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self.read(path)

    def read(self, path):
        cell = None
        pending = ""
        with open(path) as stream:
            for line in stream:
                if cell is None:
                    match = DECLARATION.match(line)
                    if match:
                        direction, high, low, name = match.groups()
                        name = plain(name)
                        if high is None:
                            self.ports[name] = direction
                        else:
                            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                        cell = (match.group(1), plain(match.group(2)))
                        pending = ""
                        continue
                    if line.strip().startswith("assign"):
                        sys.exit(f"netlist: assign statements are not handled: {line.strip()}")
                else:
                    pending += line
                    if line.strip() == ");":
                        master, name = cell
                        pins = {pin: plain(net) for pin, net in CONNECTION.findall(pending)}
                        self.add_cell(name, master, pins)
                        cell = None

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if net == "":
                continue
            if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", net):
                sys.exit(f"netlist: constant {net} on {name}/{pin}")
            if self.direction(master, pin) == "OUTPUT":
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            sys.exit(f"netlist: no direction for {master}/{pin}")

    def is_boundary(self, name, macros):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master in macros

    # -------------------------------------------------------------------------
    # Cone signatures
    # -------------------------------------------------------------------------

    def signatures(self, macros):
        """Signature of the logic behind each net, in terms of boundary names"""
        memo = {}
        sys.setrecursionlimit(1000000)

        def signature(net):
            if net in memo:
                return memo[net]
            if net in self.ports and net not in self.drivers:
                text = f"port {net}"
            elif net not in self.drivers:
                text = f"undriven {net}"
            else:
                name, pin = self.drivers[net]
                master, pins = self.cells[name]
                if self.is_boundary(name, macros):
                    text = f"boundary {register_base(name)} {pin}"
                elif TIE.match(master):
                    text = f"tie {master[:5]}"
                else:
                    inputs = []
                    for input_pin in sorted(pins):
                        if self.direction(master, input_pin) != "OUTPUT":
                            inputs.append(f"{input_pin}={signature(pins[input_pin])}")
                    text = f"{master} {pin} (" + ",".join(inputs) + ")"
                    text = hashlib.sha1(text.encode()).hexdigest()
            memo[net] = text
            return text

        return signature

    def endpoints(self, macros):
        """Boundary cell inputs and output ports, with the net on each"""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(name, macros):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT" and net != "":
                    points[(register_base(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def cone(self, nets, macros):
        """Combinational cells between the given nets and the boundary"""
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.drivers:
                continue
            name, _ = self.drivers[net]
            if name in seen or self.is_boundary(name, macros):
                continue
            seen.add(name)
            cells.append(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    stack.append(input_net)
        return cells

    # -------------------------------------------------------------------------
    # Cones as a module of their own, for the equivalence check
    # -------------------------------------------------------------------------

    def write_cones(self, stream, module, points, macros, extra_inputs=()):
        """Module with one output for each endpoint and one input for each
        boundary net, named alike in both netlists"""
        cells = self.cone(points.values(), macros)
        inputs = {}

        def wire(net):
            if net in self.drivers:
                name, pin = self.drivers[net]
                if self.is_boundary(name, macros):
                    key = f"b|{register_base(name)}|{pin}"
                    inputs[key] = True
                    return "\\" + key + " "
                if TIE.match(self.cells[name][0]):
                    return "1'b1" if self.cells[name][0].startswith("TIEHI") else "1'b0"
                return "\\" + module + "|" + net + " "
            key = f"p|{net}"
            inputs[key] = True
            return "\\" + key + " "

        body = []
        for name in cells:
            master, pins = self.cells[name]
            model = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()) if net != "")
            body.append(f"  {model} \\c|{name} ({connections});")
        outputs = []
        for (base, pin), net in sorted(points.items()):
            output = f"\\e|{base}|{pin} "
            outputs.append(output)
            body.append(f"  assign {output} = {wire(net)};")
        for key in extra_inputs:
            inputs[key] = True
        ports = [f"  input {name}" for name in sorted("\\" + key + " " for key in inputs)]
        ports += [f"  output {name}" for name in outputs]
        stream.write(f"module {module} (\n" + ",\n".join(ports) + "\n);\n")
        nets = sorted({wire(net) for name in cells for net in self.cells[name][1].values()
                       if net != "" and wire(net).startswith("\\" + module + "|")})
        for net in nets:
            stream.write(f"  wire {net};\n")
        stream.write("\n".join(body) + "\nendmodule\n")
        return sorted(inputs)

    def rename(self, name, new_name):
        master, pins = self.cells.pop(name)
        self.cells[new_name] = (master, pins)
        for pin, net in pins.items():
            if self.drivers.get(net) == (name, pin):
                self.drivers[net] = (new_name, pin)
            if net in self.loads:
                self.loads[net] = [(new_name if cell == name else cell, load_pin) for cell, load_pin in self.loads[net]]
