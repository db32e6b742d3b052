import collections
import os
import re
import subprocess

import cell_models

# Only what write_verilog writes is read: scalar and vector ports, escaped names, named pin
# connections, concatenations on the pins of blocks, and plain assigns. An escaped name that is a
# plain identifier is that identifier; any other keeps its backslash, so that "\a[0]" and bit 0 of a
# vector "a" stay two nets, as they are in Verilog.

token_pattern = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.S | re.X)

Instance = collections.namedtuple("Instance", "type name pins start end")


identifier_pattern = re.compile(r"[A-Za-z_][\w$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    # the port bit or scalar port of that name, in either style
    def port(self, name):
        for key in (name, "\\" + name, name.lstrip("\\")):
            if key in self.directions:
                return key
        raise KeyError(f"{self.name} has no port {name}")


def tokenize(text):
    result = []
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist at '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                if identifier_pattern.match(value[1:]):
                    value = value[1:]
                kind = "name"
            result.append((kind, value, match.start(), match.end()))
        position = match.end()
    return result


def read(path):
    with open(path) as handle:
        text = handle.read()
    items = tokenize(text)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if items[index][1] != value:
            raise ValueError(f"{path}: expected '{value}' at '{items[index][1]}'")
        index += 1

    # A net, a bit of a vector, a constant, or a concatenation of them, as a list of nets.
    def expression():
        nonlocal index
        kind, value = items[index][:2]
        if value == "{":
            index += 1
            nets = []
            while items[index][1] != "}":
                nets += expression()
                if items[index][1] == ",":
                    index += 1
            index += 1
            return nets
        index += 1
        if kind == "name" and index < len(items) and items[index][1] == "[":
            bit = items[index + 1][1]
            index += 3
            return [f"{value}[{bit}]"]
        return [value]

    module = None
    while index < len(items):
        kind, value, start, _ = items[index]
        if module is None:
            if value != "module":
                raise ValueError(f"{path}: expected a module at '{value}'")
            module = Module(items[index + 1][1])
            modules[module.name] = module
            index += 2
            while items[index][1] != ";":
                if items[index][0] == "name":
                    module.ports.append(items[index][1])
                index += 1
            index += 1
        elif value == "endmodule":
            module = None
            index += 1
        elif value in ("input", "output", "inout", "wire"):
            index += 1
            bits = None
            if items[index][1] == "[":
                high, low = int(items[index + 1][1]), int(items[index + 3][1])
                bits = range(min(high, low), max(high, low) + 1)
                index += 5
            while items[index][1] != ";":
                name = items[index][1]
                if items[index][0] == "name" and value != "wire":
                    if bits is None:
                        module.directions[name] = value
                    else:
                        module.ranges[name] = bits
                        module.directions.update({f"{name}[{bit}]": value for bit in bits})
                index += 1
            index += 1
        elif value == "assign":
            index += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            module.assigns += list(zip(left, right))
        elif kind == "name":
            cell_type = value
            name = items[index + 1][1]
            index += 2
            expect("(")
            pins = {}
            while items[index][1] != ")":
                expect(".")
                pin = items[index][1]
                index += 1
                expect("(")
                pins[pin] = expression() if items[index][1] != ")" else []
                expect(")")
                if items[index][1] == ",":
                    index += 1
            index += 1
            end = items[index][3]
            expect(";")
            module.instances.append(Instance(cell_type, name, pins, start, end))
        else:
            raise ValueError(f"{path}: unexpected '{value}'")
    return text, modules


# latest database: final, else placed
def latest_database(design):
    for stage in ("final", "place"):
        path = f"build/{design}/{stage}/{stage}.odb"
        if os.path.exists(path):
            return path
    raise FileNotFoundError(f"build/{design} has neither a final nor a placed database")


def write_from_database(database, path):
    if not os.path.exists(database):
        raise FileNotFoundError(f"{database} does not exist")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    environment = dict(os.environ, NETLIST_ODB=database, NETLIST_FILE=path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise RuntimeError(f"write_verilog from {database} failed:\n{result.stdout}{result.stderr}")


bit_pattern = re.compile(r"^(.*)\[(\d+)\]$")


# vector ports, from vector ports or from escaped bits
def vector_ports(module):
    ports = collections.OrderedDict()
    for port in module.ports:
        if port in module.ranges:
            bits = module.ranges[port]
            ports[port] = (module.directions[f"{port}[{bits[0]}]"], bits[-1] + 1)
            continue
        match = bit_pattern.match(port.lstrip("\\"))
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        direction, width = ports.get(base, (module.directions[port], None))
        if bit is not None:
            width = max(width or 0, bit + 1)
        ports[base] = (direction, width)
    return ports


# The netlist under a new name, and a module with the old name and vector ports around it, so that
# a testbench or a level above connects to it as to the rtl.
def write_wrapped(text, module, path):
    inner = module.name + "_cells"
    renamed, count = re.subn(rf"^module {re.escape(module.name)} ", f"module {inner} ", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"module {module.name} not found")
    ports = vector_ports(module)
    lines = [renamed, f"module {module.name} ({', '.join(ports)});"]
    for base, (direction, width) in ports.items():
        size = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{size} {base};")
    connections = []
    for port in module.ports:
        match = bit_pattern.match(port.lstrip("\\"))
        if port.startswith("\\") and match:
            connections.append(f"    .{port} ({match.group(1)}[{match.group(2)}])")
        else:
            connections.append(f"    .{port}({port})")
    lines.append(f"  {inner} cells (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule\n")
    with open(path, "w") as out:
        out.write("\n".join(lines))


# cell types, and those never connected
def cell_types(modules):
    used = set()
    connected = set()
    for module in modules.values():
        for instance in module.instances:
            used.add(instance.type)
            if any(instance.pins.values()):
                connected.add(instance.type)
    return used, used - connected


# pin connections changed for the failing cases
def edit(text, module, changes):
    by_name = {instance.name: instance for instance in module.instances}
    for name, pin, value in sorted(changes, key=lambda change: -by_name[change[0]].start):
        instance = by_name[name]
        statement = text[instance.start:instance.end]
        statement, count = re.subn(rf"\.{re.escape(pin)}\((?:\\\S+\s*|[^()]*)\)", f".{pin}({value})", statement)
        if count != 1:
            raise ValueError(f"{name} has no pin {pin}")
        text = text[:instance.start] + statement + text[instance.end:]
    return text


# drivers and loads of each net
class Connectivity:
    def __init__(self, level):
        module = level.module
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for port, direction in module.directions.items():
            if direction == "input":
                self.drivers[port].append(("port", port, None))
            else:
                self.loads[port].append(("port", port, None))
        for left, right in module.assigns:
            self.drivers[left].append(("assign", right, None))
            self.loads[right].append(("assign", left, None))
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for offset, net in enumerate(nets):
                    if re.match(r"\d*'", net):
                        continue
                    if instance.type in level.cells:
                        bit = pin
                        direction = level.cells[instance.type].pins[pin]["direction"]
                    else:
                        block = level.blocks[instance.type].module
                        bit = block.port(f"{pin}[{len(nets) - 1 - offset}]" if len(nets) > 1 else pin)
                        direction = block.directions[bit]
                    side = self.drivers if direction == "output" else self.loads
                    side[net].append(("pin", instance, bit))

    @staticmethod
    def net_of(instance, bit):
        match = bit_pattern.match(bit.lstrip("\\"))
        if match and match.group(1) in instance.pins:
            nets = instance.pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return instance.pins[bit][0]

    def multiple_drivers(self):
        return {net: drivers for net, drivers in self.drivers.items() if len(drivers) > 1}


def describe(item):
    kind, reference, pin = item
    if kind == "pin":
        return f"{reference.name}/{pin}"
    return f"{kind} {reference}"


# A level: its netlist written from a database, the cells it uses, and the levels of the blocks in it
# (instance types that have no Liberty and are placed with connections).
class Level:
    def __init__(self, design, database, work, liberty, block_databases):
        os.makedirs(work, exist_ok=True)
        self.design = design
        self.database = database
        self.path = os.path.join(work, f"{design}.v")
        self.wrapped = os.path.join(work, f"{design}_wrapped.v")
        write_from_database(database, self.path)
        self.text, modules = read(self.path)
        self.module = modules[design]
        used, self.unconnected = cell_types(modules)
        self.cells = cell_models.read_liberty(liberty, used)
        self.blocks = {}
        for block in sorted(used - set(self.cells) - self.unconnected):
            path = block_databases.get(block) or latest_database(block)
            self.blocks[block] = Level(block, path, work, liberty, {})
        self.used = used - set(self.blocks)
        for level in self.blocks.values():
            self.used |= level.used
            self.unconnected |= level.unconnected

    def rewrite(self, text):
        self.text = text
        with open(self.path, "w") as out:
            out.write(text)
        self.module = read(self.path)[1][self.design]

    def sources(self):
        write_wrapped(self.text, self.module, self.wrapped)
        return [path for level in self.blocks.values() for path in level.sources()] + [self.wrapped]


def read_edits(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line.split())
    return lines
