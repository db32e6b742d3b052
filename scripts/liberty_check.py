"""Compares a block's Liberty with the block's own timing (scripts/liberty_timing.tcl) at one corner, arc by arc,
and fails on any arc that differs by more than the tolerance."""
import argparse
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("[^"]*")|([{}();:,])|([^\s{}();:,"]+)|(\\\n))', re.S)


def fail(message):
    raise SystemExit(f"liberty: FAIL, {message}")


def tokens(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"unparsed Liberty at: {text[position:position + 60]!r}")
            break
        position = match.end()
        comment, string, mark, word, _ = match.groups()
        if string is not None:
            found.append(("word", string[1:-1]))
        elif mark is not None:
            found.append(("mark", mark))
        elif word is not None:
            found.append(("word", word))
    return found


def parse(path):
    """A group is (type, arguments, attributes, groups); simple and complex attributes alike keep their values."""
    with open(path) as liberty:
        found = tokens(liberty.read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(found):
            fail(f"{path} ends inside a group")
        kind, value = found[position]
        if expected is not None and (kind, value) != ("mark", expected):
            fail(f"{path}: expected {expected!r} at token {position}, found {value!r}")
        position += 1
        return kind, value

    def body(closing):
        attributes, groups = {}, []
        while True:
            if closing and position < len(found) and found[position] == ("mark", "}"):
                take("}")
                return attributes, groups
            if not closing and position >= len(found):
                return attributes, groups
            kind, name = take()
            if kind != "word":
                fail(f"{path}: unexpected {name!r} at token {position - 1}")
            kind, mark = take()
            if mark == ":":
                attributes[name] = take()[1]
                if position < len(found) and found[position] == ("mark", ";"):
                    take(";")
            elif mark == "(":
                arguments = []
                while found[position] != ("mark", ")"):
                    kind, value = take()
                    if kind == "word":
                        arguments.append(value)
                take(")")
                if position < len(found) and found[position] == ("mark", "{"):
                    take("{")
                    groups.append((name, arguments, *body(True)))
                else:
                    attributes.setdefault(name, []).append(arguments)
                    if position < len(found) and found[position] == ("mark", ";"):
                        take(";")
            else:
                fail(f"{path}: unexpected {mark!r} after {name} at token {position - 1}")

    attributes, groups = body(False)
    if len(groups) != 1 or groups[0][0] != "library":
        fail(f"{path} holds no single library group")
    return groups[0]


def pins(group, found=None):
    found = {} if found is None else found
    for child in group[3]:
        if child[0] == "pin":
            found[child[1][0]] = child
        pins(child, found)
    return found


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table(arc, name, load):
    groups = [group for group in arc[3] if group[0] == name]
    if len(groups) != 1:
        fail(f"{len(groups)} {name} tables in one arc")
    attributes = groups[0][2]
    values = attributes.get("values", [])
    if len(values) != 1 or len(values[0]) != 1:
        fail(f"{name} is not a scalar or a table of one index")
    values = numbers(values[0])
    if load is None:
        if len(values) != 1:
            fail(f"{name} is a table where a scalar was expected")
        return values[0]
    index = numbers(attributes.get("index_1", [[]])[0])
    for position, point in enumerate(index):
        if abs(point - load) <= 1e-6 * max(1.0, point):
            return values[position]
    fail(f"{name}: the load {load} is not in the table's index {index}")


def liberty_value(cell_pins, clock, kind, pin, edge, load):
    types = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge", "output_early": "rising_edge",
             "insertion_min": "min_clock_tree_path", "insertion_max": "max_clock_tree_path"}
    if pin not in cell_pins:
        fail(f"no pin {pin} in the Liberty")
    arcs = [group for group in cell_pins[pin][3] if group[0] == "timing"
            and group[2].get("timing_type") == types[kind]
            and group[2].get("related_pin", clock if kind.startswith("insertion") else None) == clock]
    if len(arcs) != 1:
        fail(f"{len(arcs)} {types[kind]} arcs of {pin} to {clock} in the Liberty")
    if kind in ("setup", "hold"):
        return table(arcs[0], f"{edge}_constraint", None)
    return table(arcs[0], f"cell_{edge}", None if load is None else float(load))


arguments = argparse.ArgumentParser(description=__doc__)
arguments.add_argument("--liberty", required=True)
arguments.add_argument("--timing", required=True, help="the table that scripts/liberty_timing.tcl writes")
arguments.add_argument("--cell", required=True)
arguments.add_argument("--clock", required=True)
arguments.add_argument("--corner", required=True)
arguments.add_argument("--tolerance", type=float, required=True, help="ps, for setup, hold and insertion")
arguments.add_argument("--output-tolerance", type=float, required=True, help="ps, for clock to output")
options = arguments.parse_args()

library = parse(options.liberty)
if library[2].get("time_unit") != "1ps":
    fail(f"{options.liberty} is not in ps")
cells = [group for group in library[3] if group[0] == "cell" and group[1] == [options.cell]]
if len(cells) != 1:
    fail(f"no cell {options.cell} in {options.liberty}")
cell_pins = pins(cells[0])

rows = []
with open(options.timing) as timing:
    for number, line in enumerate(timing, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{options.timing}:{number} unparsed: {line.strip()}")
        kind, pin, edge, load, value, where = fields
        rows.append((kind, pin, edge, None if load == "-" else load, float(value), where))
if not {"setup", "hold", "output", "insertion_min", "insertion_max"} <= {row[0] for row in rows}:
    fail(f"{options.timing} lacks some of setup, hold, output and insertion")

tolerances = {kind: options.output_tolerance if kind.startswith("output") else options.tolerance
              for kind in {row[0] for row in rows}}
failures = 0
compared = 0
largest = {}
print(f"liberty: {'arc':<14} {'pin':<18} {'edge':<5} {'load fF':>8} {'Liberty':>9} {'timing':>9} {'off':>7}  register")
for kind, pin, edge, load, value, where in rows:
    expected = liberty_value(cell_pins, options.clock, kind, pin, edge, load)
    off = expected - value
    largest[kind] = max(largest.get(kind, 0.0), abs(off))
    over = kind != "output_early" and abs(off) > tolerances[kind]
    note = " (not in the model, not judged)" if kind == "output_early" else " over the tolerance" if over else ""
    print(f"liberty: {kind:<14} {pin:<18} {edge:<5} {load or '-':>8} {expected:9.1f} {value:9.1f} {off:+7.1f}  "
          f"{where}{note}")
    if kind != "output_early":
        compared += 1
    if over:
        failures += 1
        print(f"liberty: FAIL, {options.corner} {kind} of {pin} ({edge}{'' if load is None else ', ' + load + ' fF'}): "
              f"Liberty {expected:.1f} ps, timing {value:.1f} ps")

for kind, off in largest.items():
    judged = "not judged" if kind == "output_early" else f"tolerance {tolerances[kind]:g} ps"
    print(f"liberty: {options.corner} {kind}, largest difference {off:.2f} ps, {judged}")
if failures:
    fail(f"{failures} of {compared} arcs at {options.corner} differ from the timing by more than their tolerance")
print(f"liberty: pass, {compared} arcs at {options.corner} within their tolerance")
