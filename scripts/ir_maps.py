import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_phases import colour, read_settings, session as phase_session, workload_power, write_png  # noqa: E402

SETTINGS = ("GRID_", "BUMP_", "FLOORPLAN_")


def session(script, environment, log, threads):
    return phase_session(script, environment, log, threads, timeout=1500, check="maps")


def report(output, prefixes):
    for line in output.splitlines():
        if line.startswith(prefixes) or "FAIL" in line or line.startswith("Error"):
            print(line)


def finished(code, output, mark):
    return code == 0 and any(line.startswith(mark) for line in output.splitlines())


def read_csv(path):
    with open(path) as lines:
        header = next(lines).strip().split(",")
        return [dict(zip(header, line.rstrip("\n").split(","))) for line in lines]


# drops of a voltage file of the solver, as (name, x, y, drop in volts)
def drops(path, net, supply):
    with open(path) as lines:
        next(lines)
        for line in lines:
            name, _, _, x, y, volts = line.strip().split(",")
            volts = float(volts)
            yield name.replace("\\", ""), float(x), float(y), supply - volts if net == "VDD" else volts


# current through the vias from each top node down to the tile's M6 pins, by node
def node_currents(path):
    currents = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            fields = line.strip().split(",")
            if fields[0] == "M6" and fields[3] == "M7":
                key = f"{float(fields[1]):.3f},{float(fields[2]):.3f}"
                currents[key] = currents.get(key, 0.0) + float(fields[6])
    return currents


def nearest(values, value):
    return min(values, key=lambda candidate: abs(candidate - value))


# pictures
# A 5 by 7 font for the scale and the titles, one string of five bits per row.
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10001 10001",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [(255, 255, 255)] * (width * height)

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = rgb

    def box(self, x1, y1, x2, y2, rgb):
        for x in range(x1, x2 + 1):
            self.set(x, y1, rgb)
            self.set(x, y2, rgb)
        for y in range(y1, y2 + 1):
            self.set(x1, y, rgb)
            self.set(x2, y, rgb)

    # Text is drawn in capitals, save the m of mV.
    def text(self, x, y, words, size=2):
        for index, character in enumerate(words):
            unit = character == "m" and words[index + 1:index + 2] == "V"
            rows = FONT.get(character if unit else character.upper(), FONT[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dx in range(size):
                            for dy in range(size):
                                self.set(x + column * size + dx, y + row * size + dy, (0, 0, 0))
            x += 6 * size

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


# A map of the worst drop in each pixel over an area {x, y, width, height} in um, the colours from no
# drop to full_mv in 64 steps, with the bump map's feed points of the rail, the given outlines, and a
# scale in mV on which a black line marks the limit.
def draw(path, titles, area, values, full_mv, limit_mv, feeds, outlines, scale):
    left, bottom, width, height = area
    columns, rows = round(width * scale), round(height * scale)
    worst = {}
    for x, y, drop_mv in values:
        column = int((x - left) * scale)
        row = int((y - bottom) * scale)
        if 0 <= column < columns and 0 <= row < rows:
            worst[column, row] = max(worst.get((column, row), 0.0), drop_mv)
    # Pixels between rows or under no cell take the worst of their neighbours.
    for _ in range(4):
        grown = {}
        for (column, row), drop_mv in worst.items():
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                place = (column + step[0], row + step[1])
                if 0 <= place[0] < columns and 0 <= place[1] < rows and place not in worst:
                    grown[place] = max(grown.get(place, 0.0), drop_mv)
        if not grown:
            break
        worst.update(grown)

    step = next(step for step in (1, 2, 5, 10, 20, 50, 100) if full_mv / step <= 6)
    ticks = [step * index for index in range(int(full_mv / step) + 1)]
    margin, bar, label = 10, 16, 12 * len(str(ticks[-1])) + 8
    top = 8 + 18 * len(titles) + margin
    canvas = Canvas(max(margin + columns + 2 * margin + bar + label + margin,
                        2 * margin + 12 * max(len(title) for title in titles)), top + rows + margin + 20)
    for line, title in enumerate(titles):
        canvas.text(margin, 8 + 18 * line, title)
    for (column, row), drop_mv in worst.items():
        canvas.set(margin + column, top + rows - 1 - row, colour(round(64 * drop_mv / full_mv) / 64))
    for x1, y1, x2, y2 in outlines:
        canvas.box(margin + int((x1 - left) * scale), top + rows - 1 - int((y2 - bottom) * scale),
                   margin + int((x2 - left) * scale), top + rows - 1 - int((y1 - bottom) * scale), (110, 110, 110))
    for x, y in feeds:
        column, row = int((x - left) * scale), int((y - bottom) * scale)
        if 0 <= column < columns and 0 <= row < rows:
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    canvas.set(margin + column + dx, top + rows - 1 - row + dy, (0, 0, 0))
    canvas.box(margin - 1, top - 1, margin + columns, top + rows, (0, 0, 0))
    bar_x = margin + columns + 2 * margin
    for row in range(rows):
        for dx in range(bar):
            canvas.set(bar_x + dx, top + rows - 1 - row, colour(row / (rows - 1)))
    canvas.box(bar_x - 1, top - 1, bar_x + bar, top + rows, (0, 0, 0))
    limit = top + rows - 1 - round(min(limit_mv / full_mv, 1.0) * (rows - 1))
    for dx in range(-4, bar + 4):
        canvas.set(bar_x + dx, limit, (0, 0, 0))
        canvas.set(bar_x + dx, limit + 1, (0, 0, 0))
    for tick in ticks:
        y = top + rows - 1 - round(tick / full_mv * (rows - 1))
        for dx in range(4):
            canvas.set(bar_x + bar + 1 + dx, y, (0, 0, 0))
        canvas.text(bar_x + bar + 8, min(max(y - 7, top), top + rows - 14), str(tick))
    canvas.text(bar_x, top + rows + 6, "mV")
    canvas.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--grid-afresh", action="store_true")
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--sources")
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--tile-spef")
    parser.add_argument("--power-table")
    parser.add_argument("--design", default="designs/pip_tile.json")
    parser.add_argument("--sdc", default="constraints/pip_tile_func.sdc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--top-settings", default="flow/pip_array.mk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--tile-limit", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top-from")
    parser.add_argument("--top-case")
    parser.add_argument("--tile-case")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    work = options.work
    os.makedirs(work, exist_ok=True)
    supply_mv = options.supply * 1e3

    # The sessions take the top's settings from the environment, as make exports them, else from the
    # top's settings file.
    settings = {name: value for name, value in read_settings(options.top_settings).items()
                if name.startswith(SETTINGS) and "$(" not in value}
    environment = dict(settings, **os.environ)
    missing = [name for name in ("BUMP_PITCH", "BUMP_OFFSET", "FLOORPLAN_SOURCES", "GRID_STRATEGY")
               if name not in environment]
    if missing:
        print(f"maps: FAIL, neither the environment nor {options.top_settings} sets {' '.join(missing)}")
        return 1
    for path in (options.top_odb, options.top_power, options.tile_odb):
        if not os.path.exists(path):
            print(f"maps: FAIL, {path} does not exist")
            return 1
    common = dict(environment, IR_MAPS_SUPPLY=str(options.supply), IR_MAPS_SCALE=str(options.scale))

    # workload power of the tile's instances, the tile's IR check's table
    power_table = options.power_table or os.path.join(work, "power.tsv")
    spef = options.tile_spef or os.path.splitext(options.tile_odb)[0] + ".spef"
    error = workload_power(options.tile_odb, spef, options.design, options.sdc, options.liberty, options.rc, work,
                           options.threads, power_table)
    if error:
        print(f"maps: FAIL, {error}")
        return 1

    # the top's straps over each tile, and the grid laid afresh when asked
    top_work = options.top_from or os.path.join(work, "top")
    top_odb = os.path.join(top_work, "top.odb") if options.grid_afresh else options.top_odb
    sources = options.sources or os.path.join(top_work, "bumps.toml")
    if not options.top_from:
        os.makedirs(top_work, exist_ok=True)
        code, output = session("scripts/ir_maps_top.tcl",
                               dict(common, IR_MAPS_WORK=top_work, IR_MAPS_ODB=options.top_odb, IR_MAPS_STEP="straps",
                                    IR_MAPS_GRID="1" if options.grid_afresh else "0"),
                               os.path.join(top_work, "straps.log"), options.threads)
        report(output, ("maps:",))
        if not finished(code, output, "maps: straps over"):
            print(f"maps: FAIL, the top's straps were not read, see {top_work}/straps.log")
            return 1
        if not options.sources:
            code, output = session("scripts/bump_sources.tcl",
                                   dict(environment, BUMP_ODB=top_odb, BUMP_TOML=sources),
                                   os.path.join(top_work, "bumps.log"), options.threads)
            report(output, ("bumps:",))
            if code != 0 or not os.path.exists(sources):
                print("maps: FAIL, no bump map written")
                return 1
    tiles = read_csv(os.path.join(top_work, "tiles.csv"))
    straps = read_csv(os.path.join(top_work, "straps.csv"))
    print(f"maps: {len(tiles)} tiles, bump map {sources}, {time.time() - started:.0f} s")

    # The tile's own analysis holds every node at the supply. The straps over each tile repeat with the
    # tile pitch, so one analysis serves all tiles that have the same straps, whatever their bump phase.
    groups = {}
    for tile in tiles:
        key = tuple((row["net"], row["west"], row["east"]) for row in straps if row["tile"] == tile["tile"])
        groups.setdefault(key, []).append(tile["tile"])

    analyses = []
    for number, key in enumerate(groups):
        folder = os.path.join(work, f"tile{number}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "straps.csv"), "w") as out:
            out.write("net,west,east\n" + "".join(",".join(entry) + "\n" for entry in key))
        code, output = session("scripts/ir_maps_tile.tcl",
                               dict(common, IR_MAPS_WORK=folder, IR_MAPS_TILE_ODB=options.tile_odb,
                                    IR_MAPS_STRAPS=os.path.join(folder, "straps.csv"), IR_MAPS_POWER_TABLE=power_table,
                                    IR_MAPS_CASE=options.tile_case or ""),
                               os.path.join(folder, "tile.log"), options.threads)
        report(output, ("tile:",))
        analyses.append((folder, finished(code, output, "tile: analysed")))
    loads = {}
    own_drops = {}
    for (folder, done), members in zip(analyses, groups.values()):
        if not done:
            print(f"maps: FAIL, the tile's own analysis did not finish, see {folder}/tile.log")
            return 1
        for net in ("VDD", "VSS"):
            currents = node_currents(os.path.join(folder, f"{net}.current.csv"))
            with open(os.path.join(folder, f"{net}.sources.csv")) as lines:
                fed = [f"{float(line.split(',')[0]):.3f},{float(line.split(',')[1]):.3f}" for line in lines]
            for node in fed:
                if node not in currents:
                    print(f"maps: FAIL, no via current at the {net} node ({node}) of the tile")
                    return 1
            cells = list(drops(os.path.join(folder, f"{net}.voltage.csv"), net, options.supply))
            for member in members:
                own_drops[member, net] = cells
                for node in fed:
                    loads[member, net, node] = currents[node]
    print(f"maps: tile analysed, {time.time() - started:.0f} s")

    # the top, with each tile's current drawn at its nodes
    if not options.top_from:
        with open(os.path.join(top_work, "loads.csv"), "w") as out:
            out.write("tile,net,x,y,amps\n")
            for (member, net, node), amps in sorted(loads.items()):
                out.write(f"{member},{net},{node},{amps:.6e}\n")
        code, output = session("scripts/ir_maps_top.tcl",
                               dict(common, IR_MAPS_WORK=top_work, IR_MAPS_ODB=top_odb, IR_MAPS_STEP="analysis",
                                    IR_MAPS_GRID="0", IR_MAPS_LOADS=os.path.join(top_work, "loads.csv"),
                                    IR_MAPS_POWER=options.top_power, IR_MAPS_SOURCES=sources,
                                    IR_MAPS_CASE=options.top_case or ""),
                               os.path.join(top_work, "analysis.log"), options.threads)
        report(output, ("maps:",))
        if not finished(code, output, "maps: top analysed"):
            print(f"maps: FAIL, the top's analysis did not finish, see {top_work}/analysis.log")
            return 1
        print(f"maps: top analysed, {time.time() - started:.0f} s")

    # top results: node drops over each tile, and the top's own cells
    node_names = {row["load"]: row for row in read_csv(os.path.join(top_work, "nodes.csv"))}
    tile_names = {tile["name"].replace("\\", "") for tile in tiles}
    node_drop = {}
    top_cells = {"VDD": [], "VSS": []}
    for net in ("VDD", "VSS"):
        for name, x, y, drop in drops(os.path.join(top_work, f"{net}.voltage.csv"), net, options.supply):
            if name in node_names:
                row = node_names[name]
                node_drop.setdefault((row["tile"], net), {})[float(row["x"]), float(row["y"])] = drop
            elif name not in tile_names:
                top_cells[net].append((name, x, y, drop))
        if not top_cells[net]:
            print(f"maps: FAIL, the top's {net} voltages list no cell")
            return 1
    for (member, net, node), amps in loads.items():
        x, y = (float(value) for value in node.split(","))
        if (x, y) not in node_drop.get((member, net), {}):
            print(f"maps: FAIL, the top's voltages miss tile {member}'s {net} node at ({node})")
            return 1

    # A cell's drop is the top's at the nodes around it, taken bilinearly between the four nearest, and
    # the tile's own from those nodes, as the tile's analysis gives it.
    def top_part(nodes, columns, rows, x, y):
        def bracket(values, value):
            for low, high in zip(values, values[1:]):
                if value <= high:
                    return low, high, min(max((value - low) / (high - low), 0.0), 1.0)
            return values[-2], values[-1], 1.0
        west, east, across = bracket(columns, x)
        south, north, up = bracket(rows, y)
        return ((1 - across) * (1 - up) * nodes[west, south] + across * (1 - up) * nodes[east, south]
                + (1 - across) * up * nodes[west, north] + across * up * nodes[east, north])

    results = []
    failures = []
    values = {"VDD": [], "VSS": []}
    for tile in tiles:
        index = int(tile["tile"])
        origin_x, origin_y = float(tile["x"]), float(tile["y"])
        for net in ("VDD", "VSS"):
            nodes = node_drop[tile["tile"], net]
            columns = sorted({x for x, _ in nodes})
            rows = sorted({y for _, y in nodes})
            if len(nodes) != len(columns) * len(rows) or len(columns) < 2 or len(rows) < 2:
                failures.append(f"tile {index} {net} nodes are no full lattice of straps and pins")
                continue
            worst = None
            own_worst = 0.0
            for name, x, y, own in own_drops[tile["tile"], net]:
                top = top_part(nodes, columns, rows, x, y)
                drop = top + own
                own_worst = max(own_worst, own)
                if worst is None or drop > worst[3]:
                    worst = (name, x + origin_x, y + origin_y, drop, top, own)
                values[net].append((x + origin_x, y + origin_y, drop * 1e3))
            results.append(dict(tile=index, net=net, name=worst[0], x=worst[1], y=worst[2], whole=worst[3],
                                top=worst[4], own=worst[5], top_worst=max(nodes.values()), own_worst=own_worst))

    # bump phase: the bump map's south-west bump against each tile's origin, modulo the pitch
    pitch = float(environment["BUMP_PITCH"])
    bump_x, bump_y = (float(value) for value in environment["BUMP_OFFSET"].split())
    phases = {int(tile["tile"]): ((bump_x - float(tile["x"])) % pitch, (bump_y - float(tile["y"])) % pitch)
              for tile in tiles}

    def percent(volts):
        return 100 * volts / options.supply

    for row in results:
        print(f"maps: tile {row['tile']} {row['net']} {percent(row['whole']):.3f}% ({row['whole'] * 1e3:.2f} mV), "
              f"top {percent(row['top']):.3f}%, tile {percent(row['own']):.3f}% at {row['name']} "
              f"({row['x']:.2f}, {row['y']:.2f}); worst top part {percent(row['top_worst']):.3f}%, "
              f"worst tile part {percent(row['own_worst']):.3f}%")
        if percent(row["whole"]) > options.limit:
            failures.append(f"tile {row['tile']} {row['net']} drop {percent(row['whole']):.3f}% is over {options.limit}%")
        if percent(row["top_worst"]) > options.top_limit:
            failures.append(f"tile {row['tile']} {row['net']} top part {percent(row['top_worst']):.3f}% is over "
                            f"{options.top_limit}%")
        if percent(row["own_worst"]) > options.tile_limit:
            failures.append(f"tile {row['tile']} {row['net']} tile part {percent(row['own_worst']):.3f}% is over "
                            f"{options.tile_limit}%")

    # the top's own cells by region
    west = min(float(tile["x"]) for tile in tiles)
    east = max(float(tile["x"]) + float(tile["width"]) for tile in tiles)
    bottom = float(tiles[0]["y"])
    ceiling = bottom + float(tiles[0]["height"])

    def region(x, y):
        if y < bottom:
            return "south band"
        if y > ceiling:
            return "north band"
        if x < west:
            return "west zone"
        if x > east:
            return "east zone"
        return "channels"

    regions = {}
    for net in ("VDD", "VSS"):
        for name, x, y, drop in top_cells[net]:
            place = region(x, y)
            if (place, net) not in regions or drop > regions[place, net][3]:
                regions[place, net] = (name, x, y, drop)
            values[net].append((x, y, drop * 1e3))
    for (place, net), (name, x, y, drop) in sorted(regions.items()):
        print(f"maps: {place} {net} {percent(drop):.3f}% ({drop * 1e3:.2f} mV) at {name} ({x:.2f}, {y:.2f})")
        if percent(drop) > options.top_limit:
            failures.append(f"{place} {net} drop {percent(drop):.3f}% is over {options.top_limit}%")

    # table
    by_tile = {}
    for row in results:
        by_tile.setdefault(row["tile"], {})[row["net"]] = row
    title = f"Static IR drop at {options.scale} times the workload" + (f", {options.label}" if options.label else "")
    lines = [title, "=" * len(title), "",
             f"Written by scripts/ir_maps.py from the top's database {options.top_odb}"
             f"{' with the grid laid afresh' if options.grid_afresh else ''}, the bump map {sources}, the top's "
             f"power report {options.top_power} and the tile's database {options.tile_odb} with its workload power "
             f"table {power_table}. Drops are in % of {options.supply} V (mV in parentheses): the whole drop from "
             f"the bumps to the worst cell, the top's part to the M7 node above it and the tile's own part from "
             f"there. Places are in um in the top. The bump phase is the south-west bump's offset from the tile's "
             f"origin, modulo the {pitch:g} um pitch.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ["Tile", "Bump phase x, y (um)", "VDD drop, top + tile", "VDD place", "VSS drop, top + tile",
              "VSS place", "Margin to 3%"]
    lines.append("   * - " + "\n     - ".join(header))
    for index in sorted(by_tile):
        cells = [str(index), "{:.2f}, {:.2f}".format(*phases[index])]
        margins = []
        for net in ("VDD", "VSS"):
            row = by_tile[index].get(net)
            if row is None:
                cells += ["not analysed", ""]
                continue
            cells.append(f"{percent(row['whole']):.2f}% ({row['whole'] * 1e3:.1f}), {percent(row['top']):.2f} + "
                         f"{percent(row['own']):.2f}")
            cells.append(f"{row['x']:.1f}, {row['y']:.1f}")
            margins.append(options.limit - percent(row["whole"]))
        cells.append(f"{min(margins):+.2f}%" if margins else "")
        lines.append("   * - " + "\n     - ".join(cells))
    lines += ["", "The worst of each part over each tile, against the specification's shares:", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Tile\n     - VDD top's part\n     - VDD tile's part\n     - VSS top's part\n"
              f"     - VSS tile's part"]
    for index in sorted(by_tile):
        cells = [str(index)]
        for net in ("VDD", "VSS"):
            row = by_tile[index].get(net)
            cells += [f"{percent(row['top_worst']):.2f}%", f"{percent(row['own_worst']):.2f}%"] if row else ["", ""]
        lines.append("   * - " + "\n     - ".join(cells))
    lines += ["", f"The top's own cells, all of whose drop is the top's part (limit {options.top_limit}%):", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Region\n     - Rail\n     - Drop\n     - Cell\n     - Place"]
    for (place, net), (name, x, y, drop) in sorted(regions.items()):
        lines.append(f"   * - {place}\n     - {net}\n     - {percent(drop):.2f}% ({drop * 1e3:.1f})\n"
                     f"     - ``{name}``\n     - {x:.1f}, {y:.1f}")
    with open(os.path.join(work, "ir_maps.rst"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "ir_maps.tsv"), "w") as out:
        out.write("tile\tphase_x\tphase_y\tnet\twhole_pct\ttop_pct\town_pct\tx\ty\tcell\ttop_worst_pct\town_worst_pct\n")
        for row in results:
            out.write(f"{row['tile']}\t{phases[row['tile']][0]:.3f}\t{phases[row['tile']][1]:.3f}\t{row['net']}\t"
                      f"{percent(row['whole']):.4f}\t{percent(row['top']):.4f}\t{percent(row['own']):.4f}\t"
                      f"{row['x']:.3f}\t{row['y']:.3f}\t{row['name']}\t{percent(row['top_worst']):.4f}\t"
                      f"{percent(row['own_worst']):.4f}\n")

    # maps, on one scale for the set: from no drop to the 3% limit, or to the worst drop above it
    limit_mv = options.limit / 100 * supply_mv
    worst_mv = max(drop for net in values for _, _, drop in values[net])
    full_mv = float(math.ceil(max(limit_mv, worst_mv)))
    feeds = {}
    for net in ("VDD", "VSS"):
        with open(os.path.join(top_work, f"{net}.sources.csv")) as lines_in:
            feeds[net] = [tuple(float(value) for value in line.split(",")[:2]) for line in lines_in]
    label = [options.label] if options.label else []
    scale_line = f"0 to {full_mv:.0f} mV, limit {options.limit:g}% ({limit_mv:.0f} mV)"
    maps = os.path.join(work, "maps")
    os.makedirs(maps, exist_ok=True)
    die = read_csv(os.path.join(top_work, "die.csv"))[0]
    outlines = [(float(tile["x"]), float(tile["y"]), float(tile["x"]) + float(tile["width"]),
                 float(tile["y"]) + float(tile["height"])) for tile in tiles]
    worst_map = (0.0, "")
    for net in ("VDD", "VSS"):
        for index in sorted(by_tile):
            tile = tiles[index]
            area = (float(tile["x"]), float(tile["y"]), float(tile["width"]), float(tile["height"]))
            inside = [value for value in values[net] if area[0] <= value[0] <= area[0] + area[2]
                      and area[1] <= value[1] <= area[1] + area[3]]
            name = os.path.join(maps, f"tile{index}_{net}.png")
            draw(name, label + [f"tile {index} {net}", "bump phase {:.2f}, {:.2f}".format(*phases[index])], area,
                 inside, full_mv, limit_mv, feeds[net], [], 3)
            worst_map = max(worst_map, (max(drop for _, _, drop in inside), name))
        draw(os.path.join(maps, f"top_{net}.png"),
             [" ".join(label + [f"top {net} at {options.scale:g} times the workload"]), scale_line],
             (0.0, 0.0, float(die["width"]), float(die["height"])), values[net], full_mv, limit_mv, feeds[net],
             outlines, 2)
    print(f"maps: {2 * len(by_tile) + 2} maps in {maps}, {scale_line}; the worst tile map {worst_map[1]} "
          f"({worst_map[0]:.2f} mV); table {work}/ir_maps.rst")

    print(f"maps: {time.time() - started:.0f} s")
    if failures or len(results) != 2 * len(tiles):
        for failure in failures or ["tiles missing"]:
            print(f"maps: FAIL, {failure}")
        return 1
    print("maps: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
