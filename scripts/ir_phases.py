import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import time
import zlib

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]


def read_settings(path):
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# workload activity
# The tile's bench runs its workload on the rtl under Verilator, with a module bound into it that dumps
# the bench's own signals, those on the tile's ports among them.
DUMP = """module ir_dump;
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, {top});
  end
endmodule
bind {top} ir_dump dump ();

// the kit's clock gate, as a latch open while the clock is low
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic open;
  always @(edge CLK or edge ENA or edge SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def run_workload(design, work, threads):
    bench = design["bench"]
    sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
    vcd = os.path.join(work, "workload.vcd")
    dump = os.path.join(work, "ir_dump.sv")
    with open(dump, "w") as out:
        out.write(DUMP.format(vcd=vcd, top=bench["top"]))
    build = os.path.join(work, "bench")
    compiled = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", bench["timescale"], "--trace", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
         "-j", str(threads), "--top-module", bench["top"], "-Mdir", build] + sources + bench["files"] + [dump],
        capture_output=True, text=True, env=dict(os.environ, MAKEFLAGS="", MAKELEVEL=""))
    with open(os.path.join(work, "bench_build.log"), "w") as out:
        out.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise RuntimeError(f"the bench does not build, see {work}/bench_build.log")
    run = subprocess.run([os.path.join(build, "V" + bench["top"]), "+test=workload"], capture_output=True, text=True,
                         timeout=1200)
    with open(os.path.join(work, "bench.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0 or "BENCH PASS" not in run.stdout:
        raise RuntimeError(f"the workload run failed, see {work}/bench.log")
    return vcd


# Toggles and time at 1 of every bit of the bench's signals and of the tile's own, over the bench's
# measuring window. A bench signal is written under its name, and a tile signal under its path in
# the tile with dots, as synthesis names the registers.
class Signal:
    def __init__(self, name, width, msb, lsb):
        self.name = name
        self.width = width
        self.bits = [msb - index if msb >= lsb else msb + index for index in range(width)]
        self.value = None
        self.since = [0] * width
        self.toggles = [0] * width
        self.high = [0] * width


def port_activity(vcd, period_ps, activity, top, instance):
    signals = {}
    scopes = []
    now = 0
    start = window = None

    def close(signal, until):
        if signal.value is None:
            return
        for index in range(signal.width):
            if signal.value >> (signal.width - 1 - index) & 1:
                signal.high[index] += until - signal.since[index]
            signal.since[index] = until

    def change(signal, text):
        text = text.rjust(signal.width, "0" if text[0] in "01" else text[0])
        known = all(bit in "01" for bit in text)
        value = int(text, 2) if known else int(text.replace("x", "0").replace("z", "0"), 2)
        if start is not None and window is None and signal.value is not None:
            flipped = value ^ signal.value
            while flipped:
                low = flipped & -flipped
                index = signal.width - low.bit_length()
                signal.toggles[index] += 1
                if signal.value & low:
                    signal.high[index] += now - signal.since[index]
                signal.since[index] = now
                flipped ^= low
        signal.value = value

    with open(vcd) as lines:
        for line in lines:
            line = line.strip()
            if not line:
                continue
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
                continue
            if line.startswith("$upscope"):
                scopes.pop()
                continue
            if line.startswith("$var"):
                fields = line.split()
                width = int(fields[2])
                msb, lsb = width - 1, 0
                if fields[5].startswith("[") and ":" in fields[5]:
                    msb, lsb = (int(part) for part in fields[5][1:-1].split(":"))
                if scopes == [top]:
                    name = fields[4]
                elif scopes[:2] == [top, instance]:
                    name = ".".join(scopes[2:] + [fields[4]])
                else:
                    continue
                signals.setdefault(fields[3], []).append(Signal(name, width, msb, lsb))
                continue
            if line[0] == "#":
                now = int(line[1:])
                continue
            if line[0] == "b":
                text, code = line[1:].split()
            elif line[0] in "01xz":
                text, code = line[0], line[1:]
            else:
                continue
            for signal in signals.get(code, []):
                if signal.name == "measuring":
                    if text[-1] == "1" and start is None:
                        start = now
                        for others in signals.values():
                            for other in others:
                                other.since = [now] * other.width
                                other.toggles = [0] * other.width
                                other.high = [0] * other.width
                    elif text[-1] != "1" and start is not None and window is None:
                        window = now - start
                        for others in signals.values():
                            for other in others:
                                close(other, now)
                change(signal, text)
    if window is None:
        raise RuntimeError("the workload run has no measuring window")
    cycles = window / period_ps
    with open(activity, "w") as out:
        for signal in sorted({signal for group in signals.values() for signal in group}, key=lambda item: item.name):
            for index, bit in enumerate(signal.bits):
                name = signal.name if signal.width == 1 else f"{signal.name}[{bit}]"
                out.write(f"{name} {signal.toggles[index] / cycles:.6f} {signal.high[index] / window:.6f}\n")
    return cycles


# The table is made again when the layout, the parasitics, the rtl, the bench or the script change.
def workload_power(odb, spef, design_path, sdc, liberty, rc, work, threads, power):
    with open(design_path) as handle:
        design = json.load(handle)
    sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))] + design["bench"]["files"]
    digest = hashlib.sha256()
    for path in [odb, spef, design_path, sdc, "scripts/ir_power.tcl"] + sources:
        if os.path.exists(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    digest.update(" ".join(liberty).encode())
    key = power + ".key"
    made_for = None
    if os.path.exists(power) and os.path.exists(key):
        with open(key) as handle:
            made_for = handle.read()
    if made_for == digest.hexdigest():
        print(f"ir: workload power from {power}, made for this layout")
        return None
    try:
        vcd = run_workload(design, work, threads)
        period_ps = 1000 * design["clocks"][0]["period_ns"]
        activity = os.path.join(work, "activity.txt")
        cycles = port_activity(vcd, period_ps, activity, design["bench"]["top"], "dut")
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return str(error)
    print(f"ir: workload activity over {cycles:.0f} cycles of the bench's measuring window")
    environment = dict(os.environ, IR_ODB=odb, IR_SPEF=spef, IR_SDC=sdc, IR_RC=rc, IR_LIBERTY=" ".join(liberty),
                       IR_ACTIVITY=activity, IR_POWER=power)
    result = subprocess.run(OPENROAD + ["-threads", str(threads), "scripts/ir_power.tcl"], env=environment,
                            capture_output=True, text=True, timeout=1800)
    with open(os.path.join(work, "power.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("power:"):
            print(line)
    if result.returncode != 0 or not os.path.exists(power):
        return f"the power run failed, see {work}/power.log"
    with open(key, "w") as out:
        out.write(digest.hexdigest())
    return None


# drop map
# A small PNG of each net's drop from the bumps to the cells' supply pins, VDD on the left and VSS on
# the right, on one scale from blue (none) to red (the whole 3% of both levels).
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.5, (240, 230, 60)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(folder, size, supply, full_scale, path, scale=2):
    width, height = (round(value * scale) for value in size)
    gap = 6
    pixels = [(255, 255, 255)] * ((2 * width + gap) * height)
    for panel, net in enumerate(("VDD", "VSS")):
        worst = {}
        with open(os.path.join(folder, f"{net}.voltage.csv")) as lines:
            next(lines)
            for line in lines:
                name, _, _, x, y, volts = line.strip().split(",")
                if name.startswith("ir_probe_"):
                    continue
                drop = supply - float(volts) if net == "VDD" else float(volts)
                column = min(width - 1, int(float(x) * scale))
                row = min(height - 1, int(float(y) * scale))
                worst[column, row] = max(worst.get((column, row), 0.0), drop)
        for (column, row), drop in worst.items():
            pixels[(height - 1 - row) * (2 * width + gap) + panel * (width + gap) + column] = \
                colour(100 * drop / supply / full_scale)
    write_png(path, 2 * width + gap, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--design", default="designs/pip_tile.json")
    parser.add_argument("--top-settings", default="flow/pip_array.mk")
    parser.add_argument("--sdc", default="constraints/pip_tile_func.sdc")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=1.0)
    parser.add_argument("--whole-limit", type=float, default=3.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--phases", type=int, nargs="+")
    parser.add_argument("--power-table")
    parser.add_argument("--case")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    started = time.time()
    os.makedirs(options.work, exist_ok=True)
    if not os.path.exists(options.odb):
        print(f"ir: FAIL, {options.odb} does not exist")
        return 1
    spef = options.spef or os.path.splitext(options.odb)[0] + ".spef"
    top = read_settings(options.top_settings)
    missing = [name for name in ("FLOORPLAN_ZONE", "FLOORPLAN_CHANNEL", "FLOORPLAN_BAND", "FLOORPLAN_MARGIN",
                                 "GRID_TILE_STRAPS", "GRID_MESH", "BUMP_PITCH", "BUMP_PAD", "BUMP_OFFSET",
                                 "BUMP_FIRST", "FLOORPLAN_SOURCES") if name not in top]
    if missing:
        print(f"ir: FAIL, {options.top_settings} does not set {' '.join(missing)}")
        return 1
    phases = options.phases if options.phases is not None else list(range(options.tiles))

    # activity and power of the workload, once for every phase
    power = options.power_table or os.path.join(options.work, "power.tsv")
    error = workload_power(options.odb, spef, options.design, options.sdc, options.liberty, options.rc, options.work,
                           options.threads, power)
    if error:
        print(f"ir: FAIL, {error}")
        return 1
    powered = time.time()

    # phases, each in a session of its own
    def phase(index):
        folder = os.path.join(options.work, f"phase{index}")
        os.makedirs(folder, exist_ok=True)
        straps = os.path.join(folder, "straps.csv")
        if os.path.exists(straps):
            os.remove(straps)
        environment = dict(os.environ, IR_ODB=options.odb, IR_PHASE=str(index), IR_SUPPLY=str(options.supply),
                           IR_WORK=folder, IR_POWER=power,
                           IR_POWER_SCALE=str(options.scale), IR_CASE=options.case or "", IR_TILES=str(options.tiles),
                           IR_ZONE=top["FLOORPLAN_ZONE"], IR_CHANNEL=top["FLOORPLAN_CHANNEL"],
                           IR_BAND=top["FLOORPLAN_BAND"], IR_MARGIN=top["FLOORPLAN_MARGIN"],
                           IR_TILE_STRAPS=top["GRID_TILE_STRAPS"],
                           **{name: top[name] for name in ("GRID_MESH", "BUMP_PITCH", "BUMP_PAD", "BUMP_OFFSET",
                                                           "BUMP_FIRST", "FLOORPLAN_SOURCES")})
        code, output = session("scripts/ir_phases.tcl", environment, os.path.join(folder, "phase.log"))
        return index, code, output

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = sorted(pool.map(phase, phases))

    pattern = re.compile(r"^ir: phase (\d+) (VDD|VSS) whole ([\d.]+)% \(([\d.]+) mV\), top to M7 ([\d.]+)%")
    results = {}
    failures = []
    for index, code, output in runs:
        lines = output.splitlines()
        found = [match.groups() for match in map(pattern.match, lines) if match]
        for line in lines:
            if line.startswith(f"ir: phase {index}, ") or "FAIL" in line:
                print(line)
        if code != 0 or len(found) != 2:
            failed = any("FAIL" in line for line in lines)
            failures.append(f"phase {index}" if failed else
                            f"phase {index} did not finish, see {options.work}/phase{index}/phase.log")
            continue
        results[index] = found
        try:
            draw_map(os.path.join(options.work, f"phase{index}"), read_die(output), options.supply,
                     options.whole_limit, os.path.join(options.work, f"phase{index}.png"))
        except (OSError, ValueError) as error:
            failures.append(f"phase {index} drop map: {error}")
    phased = time.time()

    # tile's own part
    # A cell's own part is its drop with every M7 node over the tile held at the supply, as in the top's
    # maps (scripts/ir_maps_tile.tcl); the rest of its drop in a phase is the top's. A cell draws through
    # several nodes, so its drop less that of the nearest one would count the top's spread between them
    # as the tile's. Phases with the same straps share one analysis.
    groups = {}
    for index in results:
        with open(os.path.join(options.work, f"phase{index}", "straps.csv")) as handle:
            groups.setdefault(handle.read(), []).append(index)

    def own_analysis(entry):
        number, members = entry
        folder = os.path.join(options.work, f"own{number}")
        os.makedirs(folder, exist_ok=True)
        environment = dict(os.environ, IR_MAPS_WORK=folder, IR_MAPS_TILE_ODB=options.odb,
                           IR_MAPS_STRAPS=os.path.join(options.work, f"phase{members[0]}", "straps.csv"),
                           IR_MAPS_POWER_TABLE=power, IR_MAPS_SUPPLY=str(options.supply),
                           IR_MAPS_SCALE=str(options.scale), IR_MAPS_CASE=options.case or "")
        code, output = session("scripts/ir_maps_tile.tcl", environment, os.path.join(folder, "own.log"))
        return folder, members, code, output

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        analyses = list(pool.map(own_analysis, enumerate(groups.values())))

    rows = []
    for folder, members, code, output in analyses:
        for line in output.splitlines():
            if line.startswith("tile:") or "FAIL" in line:
                print(line)
        if code != 0 or "tile: analysed" not in output.splitlines():
            failures.append(f"the tile's own analysis for phases {' '.join(map(str, members))} did not finish, "
                            f"see {folder}/own.log")
            continue
        for net in ("VDD", "VSS"):
            own = cell_drops(os.path.join(folder, f"{net}.voltage.csv"), net, options.supply)
            own_worst = 100 * max(own.values()) / options.supply
            for index in members:
                whole = cell_drops(os.path.join(options.work, f"phase{index}", f"{net}.voltage.csv"), net,
                                   options.supply)
                if not whole or any(name not in own for name in whole):
                    failures.append(f"phase {index} {net}: its cells are not those of the tile's own analysis")
                    continue
                name = max(whole, key=whole.get)
                print(f"ir: phase {index} {net} worst cell {name} {100 * whole[name] / options.supply:.3f}%, top "
                      f"{100 * (whole[name] - own[name]) / options.supply:.3f}% and tile "
                      f"{100 * own[name] / options.supply:.3f}%")
                found = next(row for row in results[index] if row[1] == net)
                rows.append(found + (f"{own_worst:.3f}",))
                if own_worst > options.limit:
                    print(f"ir: FAIL, phase {index} {net} tile drop {own_worst:.3f}% is over {options.limit}%")
                    failures.append(f"phase {index}")
    rows.sort(key=lambda row: (int(row[0]), row[1]))

    print("ir: phase net   whole%   mV   top-to-M7%  tile%")
    for index, net, whole, millivolts, top_part, own in rows:
        print(f"ir: {index:>5} {net:<4} {float(whole):7.3f} {float(millivolts):6.2f} {float(top_part):9.3f} "
              f"{float(own):7.3f}")
    if rows:
        worst = max(rows, key=lambda row: float(row[5]))
        print(f"ir: worst tile drop {float(worst[5]):.3f}% in phase {worst[0]} on {worst[1]}, limit {options.limit}% "
              f"at {options.scale} times the workload")
        whole = max(rows, key=lambda row: float(row[2]))
        print(f"ir: worst drop from the bumps {float(whole[2]):.3f}% in phase {whole[0]} on {whole[1]}, against "
              f"{options.whole_limit}% for both levels, with this tile's load alone")
    print(f"ir: power {powered - started:.0f} s, phases {phased - powered:.0f} s, tile's own part "
          f"{time.time() - phased:.0f} s")
    if failures or len(rows) != 2 * len(phases):
        print(f"ir: FAIL, {'; '.join(dict.fromkeys(failures)) or 'phases missing'}")
        return 1
    print("ir: pass")
    return 0


def session(script, environment, log, threads=1, timeout=1800, check="ir"):
    try:
        run = subprocess.run(OPENROAD + ["-threads", str(threads), script], env=environment, capture_output=True,
                             text=True, timeout=timeout)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        output, code = f"{check}: FAIL, {script} timed out after {timeout} s\n", 1
    with open(log, "w") as out:
        out.write(output)
    return code, output


# drops of the cells in a voltage file of the solver, by name
def cell_drops(path, net, supply):
    drops = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            name, _, _, _, _, volts = line.strip().split(",")
            if not name.startswith("ir_probe_"):
                drops[name] = supply - float(volts) if net == "VDD" else float(volts)
    return drops


def read_die(output):
    match = re.search(r"tile ([\d.]+) x ([\d.]+) um at", output)
    if not match:
        raise ValueError("no tile size in the log")
    return float(match.group(1)), float(match.group(2))


if __name__ == "__main__":
    sys.exit(main())
