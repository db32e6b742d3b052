import gzip
import itertools
import re

group_pattern = re.compile(r'''
    (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>\w+)\s*\((?P<arguments>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)
  | (?P<complex>\w+\s*\([^;{}]*?\)\s*;)
''', re.S | re.X)

cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.flops = []
        self.latches = []
        self.gating = None
        self.statetable = False

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "output"]

    def sequential(self):
        return bool(self.flops or self.latches or self.gating)

    # buffer (0) or inverter (1)
    def polarity(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential() or len(inputs) != 1 or len(outputs) != 1:
            return None
        tree = parse_expression(self.pins[outputs[0]].get("function", "0"))
        if tree == inputs[0]:
            return 0
        if tree == ("not", inputs[0]):
            return 1
        return None

    # scan flop: its output, and whether that inverts the scan input
    def scan_output(self):
        if "SI" not in self.pins or "SE" not in self.pins or len(self.flops) != 1 or len(self.outputs()) != 1:
            return None
        flop = self.flops[0]
        first, second = flop["variables"]
        output = self.outputs()[0]
        results = []
        for bit in (0, 1):
            values = {pin: 0 for pin in self.inputs()}
            values.update(SE=1, SI=bit)
            state = evaluate(parse_expression(flop["next_state"]), values)
            values.update({first: state, second: 1 - state})
            results.append(evaluate(parse_expression(self.pins[output]["function"]), values))
        if results == [0, 1]:
            return output, 0
        if results == [1, 0]:
            return output, 1
        raise ValueError(f"{self.name}: scan input does not reach {output}")


def unquote(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", " ").strip()


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    for match in group_pattern.finditer(text):
        if match.group("open"):
            group = match.group("group")
            arguments = [unquote(part) for part in match.group("arguments").split(",")]
            record = None
            if group == "pin" and len(stack) == 1:
                pin = arguments[0]
                record = cell.pins.setdefault(pin, {})
                cell.order.append(pin)
            elif group == "ff" and len(stack) == 1:
                record = {"variables": arguments}
                cell.flops.append(record)
            elif group == "latch" and len(stack) == 1:
                record = {"variables": arguments}
                cell.latches.append(record)
            elif group == "statetable" and len(stack) == 1:
                cell.statetable = True
            stack.append((group, record))
        elif match.group("close"):
            if stack:
                stack.pop()
            if not stack:
                break
        elif match.group("attribute"):
            attribute = match.group("name")
            value = unquote(match.group("value"))
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell.gating = value
            elif len(stack) == 2 and stack[-1][1] is not None:
                stack[-1][1][attribute] = value
    return cell


parsed = {}
absent = set()


def read_liberty(paths, names):
    wanted = set(names) - set(parsed) - absent
    for path in paths:
        if not wanted:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                parsed[name] = parse_cell(name, text[start:end])
                wanted.discard(name)
    absent.update(wanted)
    return {name: parsed[name] for name in names if name in parsed}


# Liberty expressions
token_pattern = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def tokens(expression):
    result = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = token_pattern.match(expression, position)
        if not match:
            raise ValueError(f"cannot read Liberty expression '{expression}'")
        result.append(match.group(1))
        position = match.end()
        while position < len(expression) and expression[position].isspace():
            position += 1
    return result


# Liberty expressions as trees: a name, a constant 0 or 1, ("not", a) or (operator, a, b, ...).
def parse_expression(expression):
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1] if position <= len(items) else None

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        term = primary()
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    def primary():
        item = take()
        if item == "(":
            term = either()
            if take() != ")":
                raise ValueError(f"unbalanced Liberty expression '{expression}'")
            return term
        if item in ("0", "1"):
            return int(item)
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"cannot read Liberty expression '{expression}'")
        return item

    result = either()
    if position != len(items):
        raise ValueError(f"cannot read Liberty expression '{expression}'")
    return result


operators = {"and": " & ", "or": " | ", "xor": " ^ "}


def to_verilog(tree):
    if isinstance(tree, int):
        return f"1'b{tree}"
    if isinstance(tree, str):
        return tree
    if tree[0] == "not":
        return "~" + to_verilog(tree[1])
    return "(" + operators[tree[0]].join(to_verilog(term) for term in tree[1:]) + ")"


def evaluate(tree, values):
    if isinstance(tree, int):
        return tree
    if isinstance(tree, str):
        return values[tree]
    terms = [evaluate(term, values) for term in tree[1:]]
    if tree[0] == "not":
        return 1 - terms[0]
    if tree[0] == "and":
        return int(all(terms))
    if tree[0] == "or":
        return int(any(terms))
    return sum(terms) % 2


def verilog_expression(expression):
    return to_verilog(parse_expression(expression))


# A function of the cell's inputs as a user-defined primitive: one row for each prime cube of the
# function and of its inverse, so that an unknown input gives an unknown output only where the cell
# itself would not decide. One table event per change is also much faster in Icarus than a tree of
# operators.
def primitive(name, tree, inputs):
    cubes = {}

    def value(cube):
        if cube not in cubes:
            if 2 not in cube:
                cubes[cube] = evaluate(tree, dict(zip(inputs, cube)))
            else:
                index = cube.index(2)
                low = value(cube[:index] + (0,) + cube[index + 1:])
                high = value(cube[:index] + (1,) + cube[index + 1:])
                cubes[cube] = low if low == high else None
        return cubes[cube]

    rows = []
    for cube in itertools.product((0, 1, 2), repeat=len(inputs)):
        result = value(cube)
        if result is None:
            continue
        wider = [cube[:index] + (2,) + cube[index + 1:] for index, literal in enumerate(cube) if literal != 2]
        if all(value(other) is None for other in wider):
            rows.append(" ".join("01?"[literal] for literal in cube) + f" : {result};")
    lines = [f"primitive {name} (out, {', '.join(inputs)});", "  output out;", f"  input {', '.join(inputs)};",
             "  table"]
    lines += [f"    {row}" for row in rows]
    lines += ["  endtable", "endprimitive"]
    return lines


def names_in(tree):
    if isinstance(tree, int):
        return set()
    if isinstance(tree, str):
        return {tree}
    return set().union(*(names_in(term) for term in tree[1:]))


def state_update(variable, value):
    if value in ("L", "H"):
        return {"L": "1'b0", "H": "1'b1"}[value]
    if value == "N":
        return variable
    if value == "T":
        return "~" + variable
    return "1'bx"


# A flip-flop whose state updates in the nonblocking region, so that a flop behind a deeper clock tree
# of zero-delay buffers still samples the data of the cycle before; the kit's own models race there.
# The state variable that is an output's whole function takes the output's name, and one that no
# output reads is left out.
def flop_lines(cell, flop, names, needed):
    first, second = flop["variables"]
    keep_second = second in needed
    first, second = names.get(first, first), names.get(second, second)
    next_state = parse_expression(flop["next_state"])
    inputs = [pin for pin in cell.inputs() if pin in names_in(next_state)]
    lines = primitive(f"{cell.name}_next_state", next_state, inputs)
    body = [f"  reg {first}{', ' + second if keep_second else ''};", "  wire next_state;",
            f"  {cell.name}_next_state next_state_table (next_state, {', '.join(inputs)});"]
    clock = parse_expression(flop["clocked_on"])
    if not isinstance(clock, str):
        body.append(f"  wire clocked = {to_verilog(clock)};")
        clock = "clocked"
    events = [f"posedge {clock}"]
    branches = []
    clear = flop.get("clear")
    preset = flop.get("preset")
    if clear:
        body.append(f"  wire clear = {verilog_expression(clear)};")
        events.append("posedge clear")
    if preset:
        body.append(f"  wire preset = {verilog_expression(preset)};")
        events.append("posedge preset")
    if clear and preset:
        both_first = state_update(first, flop.get("clear_preset_var1", "X"))
        both_second = state_update(second, flop.get("clear_preset_var2", "X"))
        branches.append(("clear & preset", both_first, both_second))
    if clear:
        branches.append(("clear", "1'b0", "1'b1"))
    if preset:
        branches.append(("preset", "1'b1", "1'b0"))
    # a rise to an unknown clock keeps only a state that the data would not change
    branches.append((None, f"{clock} === 1'b1 || {first} === next_state ? next_state : 1'bx",
                     f"{clock} === 1'b1 || {second} === ~next_state ? ~next_state : 1'bx"))
    body.append(f"  always @({' or '.join(events)})")
    for index, (condition, value_first, value_second) in enumerate(branches):
        keyword = "if" if index == 0 else "else if"
        keyword = f"{keyword} ({condition}) " if condition else ("else " if index else "")
        update = f"{first} <= {value_first};" + (f" {second} <= {value_second};" if keep_second else "")
        body.append(f"    {keyword}begin {update} end")
    return lines, body


def latch_lines(cell, latch, names):
    first, second = (names.get(variable, variable) for variable in latch["variables"])
    enable = verilog_expression(latch["enable"])
    data = verilog_expression(latch["data_in"])
    return [], [f"  reg {first}, {second};",
                f"  wire enable = {enable};",
                f"  wire data_in = {data};",
                f"  always @(enable or data_in) if (enable) begin {first} = data_in; {second} = ~data_in; end"]


# An integrated clock gate whose latch is open while the clock is low: the statetable is not read,
# the gate's type and its pin roles give the same function.
def gate_lines(cell):
    if not cell.gating.startswith("latch_posedge"):
        raise ValueError(f"{cell.name}: clock gate type {cell.gating} has no model")
    clock = [pin for pin in cell.order if cell.pins[pin].get("clock_gate_clock_pin") == "true"]
    enables = [pin for pin in cell.order
               if cell.pins[pin].get("clock_gate_enable_pin") == "true" or cell.pins[pin].get("clock_gate_test_pin") == "true"]
    nodes = [cell.pins[pin]["internal_node"] for pin in cell.order if "internal_node" in cell.pins[pin]]
    if len(clock) != 1 or not enables or len(nodes) != 1:
        raise ValueError(f"{cell.name}: clock gate pins not understood")
    node = nodes[0]
    return [], [f"  reg {node};",
                f"  always @({' or '.join(clock + enables)}) if (!{clock[0]}) {node} = {' | '.join(enables)};"]


def module_text(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.statetable and not cell.gating:
        raise ValueError(f"{cell.name}: statetable cells have no model")
    if len(cell.flops) + len(cell.latches) + bool(cell.gating) > 1:
        raise ValueError(f"{cell.name}: more than one state group")
    functions = {}
    for pin in outputs:
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        functions[pin] = parse_expression(function)
    names = {tree: pin for pin, tree in functions.items() if isinstance(tree, str) and tree not in inputs}
    needed = set().union(*(names_in(tree) for tree in functions.values()))

    primitives = []
    body = []
    if cell.gating:
        primitives, body = gate_lines(cell)
    for flop in cell.flops:
        primitives, body = flop_lines(cell, flop, names, needed)
    for latch in cell.latches:
        primitives, body = latch_lines(cell, latch, names)
    for pin, tree in functions.items():
        used = names_in(tree)
        if isinstance(tree, str) and tree in names:
            continue
        if used and used <= set(inputs):
            primitives += primitive(f"{cell.name}_{pin}", tree, inputs)
            body.append(f"  {cell.name}_{pin} {pin}_table ({pin}, {', '.join(inputs)});")
        else:
            body.append(f"  assign {pin} = {to_verilog(tree)};")

    lines = primitives + [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Models for the cell types named, and empty modules for the physical cells (taps, fill), which have
# no Liberty and must be placed without connections.
def write_models(path, liberty, used, unconnected):
    cells = read_liberty(liberty, used)
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(used):
            if name in cells:
                out.write(module_text(cells[name]))
            elif name in unconnected:
                out.write(f"module {name} ();\nendmodule\n")
            else:
                missing.append(name)
    if missing:
        raise ValueError("no Liberty model for " + " ".join(missing))
    return cells
