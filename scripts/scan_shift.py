import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

import cell_models
import netlist


Chain = collections.namedtuple("Chain", "flops own inversions end members")

scan_input = re.compile(r"\\?scan_in\[(\d+)\]$")
scan_output = re.compile(r"\\?scan_out\[(\d+)\]$")


# chains from each scan_in port through scan flops, buffers, inverters and blocks
def trace(level, blocks):
    module = level.module
    cells = level.cells
    wiring = netlist.Connectivity(level)
    problems = [f"net {net} has {len(drivers)} drivers: " + ", ".join(netlist.describe(driver) for driver in drivers)
                for net, drivers in sorted(wiring.multiple_drivers().items())]
    inputs = sorted((int(scan_input.match(port).group(1)), port) for port in module.directions if scan_input.match(port))
    chains = {}
    seen = {}
    for chain, port in inputs:
        net = port
        inversions = 0
        flops = 0
        own = 0
        members = []
        end = None
        while end is None:
            stops = []
            queue = [(net, 0)]
            visited = set()
            while queue:
                current, inverted = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for load in wiring.loads.get(current, []):
                    kind, reference, pin = load
                    if kind == "assign":
                        queue.append((reference, inverted))
                    elif kind == "port":
                        if scan_output.match(reference):
                            stops.append((load, inverted))
                    elif reference.type in cells:
                        cell = cells[reference.type]
                        polarity = cell.polarity()
                        if polarity is not None:
                            output = cell.outputs()[0]
                            queue.append((reference.pins[output][0], inverted + polarity))
                        elif pin == "SI" and cell.scan_output():
                            stops.append((load, inverted))
                    elif scan_input.match(pin):
                        stops.append((load, inverted))
            if len(stops) != 1:
                places = ", ".join(netlist.describe(stop) for stop, _ in stops)
                what = f"forks to {places}" if stops else "has no scan load"
                problems.append(f"chain {chain} breaks after {flops} flops: net {net} {what}")
                break
            (kind, reference, pin), inverted = stops[0]
            inversions += inverted
            if kind == "port":
                end = reference
            elif reference.type in cells:
                if reference.name in seen:
                    problems.append(f"chain {chain}: {reference.name} is in chain {seen[reference.name]} already")
                    break
                seen[reference.name] = chain
                output, inversion = cells[reference.type].scan_output()
                inversions += inversion
                flops += 1
                own += 1
                members.append(reference.name)
                net = reference.pins[output][0]
            else:
                inner = blocks[reference.type].chains.get(int(scan_input.match(pin).group(1)))
                if inner is None or inner.end is None:
                    problems.append(f"chain {chain}: block {reference.name} has no chain from {pin}")
                    break
                flops += inner.flops
                inversions += inner.inversions
                net = wiring.net_of(reference, inner.end)
        chains[chain] = Chain(flops, own, inversions, end, members)
        if end is not None and int(scan_output.match(end).group(1)) != chain:
            problems.append(f"chain {chain} ends at {end}")

    # every scan flop in one chain
    scan_flops = [instance.name for instance in module.instances
                  if instance.type in cells and cells[instance.type].scan_output()]
    block_flops = sum(blocks[instance.type].scan_flops for instance in module.instances if instance.type in blocks)
    total = len(scan_flops) + block_flops
    outside = [name for name in scan_flops if name not in seen]
    if outside:
        problems.append(f"{len(outside)} scan flops are in no chain, the first {outside[0]}")
    length = sum(chain.flops for chain in chains.values())
    if length != total:
        problems.append(f"chain lengths add up to {length}, the netlist has {total} scan flops")
    return chains, total, problems


Traced = collections.namedtuple("Traced", "chains scan_flops problems")


def trace_all(level):
    blocks = {name: trace_all(block) for name, block in level.blocks.items()}
    problems = [problem for block in blocks.values() for problem in block.problems]
    chains, total, own = trace(level, blocks)
    return Traced(chains, total, problems + [f"{level.design}: {problem}" for problem in own])


# Edits for the failing cases, one a line: "flop CHAIN POSITION PIN VALUE" changes the pin of the
# chain's flop at that position (from 1 at the scan input, counting this level's flops only).
def resolve_edits(lines, chains):
    changes = []
    for fields in lines:
        if fields[0] != "flop" or len(fields) != 5:
            raise ValueError(f"cannot read edit '{' '.join(fields)}'")
        chain, position, pin, value = int(fields[1]), int(fields[2]), fields[3], fields[4]
        if chain not in chains or not 0 < position <= len(chains[chain].members):
            raise ValueError(f"chain {chain} has no flop {position} at this level")
        changes.append((chains[chain].members[position - 1], pin, value))
    return changes


def testbench(design, ports, length, path):
    width = ports["scan_in"][1]
    connections = []
    for base, (direction, _) in ports.items():
        if direction != "input":
            value = "scan_out" if base == "scan_out" else ""
        elif base == "scan_in":
            value = "scan_in"
        elif base.endswith("clk"):
            value = "clock"
        elif base.endswith("rst_n") or base in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "0"
        connections.append(f"    .{base}({value})")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{length - 1}];
  integer cycle;

  {design} dut (
{(',' + chr(10)).join(connections)}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    scan_in = pattern[0];
    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin
      @(negedge clock);
      $display("shift %0d %b", cycle, scan_out);
      if (cycle + 1 < {length})
        scan_in = pattern[cycle + 1];
    end
    $finish;
  end
endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--block-odb", action="append", default=[], metavar="BLOCK=ODB")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--extra", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    started = time.time()
    database = options.odb or netlist.latest_database(options.design)
    block_databases = dict(entry.split("=", 1) for entry in options.block_odb)
    print(f"scan: {options.design} from {database}")
    level = netlist.Level(options.design, database, options.work, options.liberty, block_databases)
    for block in level.blocks.values():
        print(f"scan: block {block.design} from {block.database}")
    traced = trace_all(level)
    if options.edits:
        level.rewrite(netlist.edit(level.text, level.module, resolve_edits(netlist.read_edits(options.edits), traced.chains)))
        traced = trace_all(level)
    if traced.problems:
        for problem in traced.problems:
            print(f"scan: {problem}")
        print("scan: FAIL, chains broken in the netlist")
        return 1
    sources = level.sources()
    models = os.path.join(options.work, "cells.v")
    cell_models.write_models(models, options.liberty, level.used, level.unconnected)
    chains = traced.chains
    prepared = time.time()

    # pattern, long enough to pass the longest chain and a few bits more
    longest = max(chain.flops for chain in chains.values())
    length = longest + options.extra
    width = len(chains)
    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(length)]
    with open(os.path.join(options.work, "pattern.txt"), "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    bench = os.path.join(options.work, "scan_shift_tb.v")
    testbench(options.design, netlist.vector_ports(level.module), length, bench)
    simulation = os.path.join(options.work, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-o", simulation, "-s", "scan_shift_tb", bench, models] + sources,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("scan: FAIL, the netlist does not compile")
        return 1
    compiled_at = time.time()
    run = subprocess.run(["vvp", "-n", os.path.basename(simulation)], cwd=options.work, capture_output=True, text=True)
    with open(os.path.join(options.work, "scan_shift.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    observed = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            observed[int(fields[1])] = fields[2][::-1]
    finished = time.time()

    # Bit k enters at edge k and, through n flops, leaves after edge k + n - 1, inverted once for
    # every flop and inverter on the way.
    failed = []
    for chain in sorted(chains):
        entry = chains[chain]
        mismatches = []
        compared = 0
        for cycle in range(entry.flops - 1, length):
            expected = str(pattern[cycle - entry.flops + 1][chain] ^ entry.inversions % 2)
            seen = observed[cycle][chain] if cycle in observed else "-"
            compared += 1
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        verdict = "pass" if not mismatches else f"FAIL, {len(mismatches)} mismatches"
        if mismatches:
            failed.append(chain)
            cycle, expected, seen = mismatches[0]
            verdict += f", first after edge {cycle}: expected {expected}, got {seen}"
        print(f"scan: chain {chain}: {entry.flops} flops ({entry.own} of this level), "
              f"{entry.inversions} inversions, {compared} bits compared, {verdict}")
    total = sum(chain.flops for chain in chains.values())
    print(f"scan: {width} chains, {total} flops in chains, {traced.scan_flops} scan flops in the netlist")
    print(f"scan: {length} shift cycles; netlist and models {prepared - started:.0f} s, "
          f"compile {compiled_at - prepared:.0f} s, simulation {finished - compiled_at:.0f} s")
    if len(observed) != length:
        print(f"scan: FAIL, the simulation stopped after {len(observed)} of {length} cycles")
        return 1
    if failed:
        print(f"scan: FAIL, chains that do not shift: {' '.join(str(chain) for chain in failed)}")
        return 1
    print("scan: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"scan: FAIL, {error}")
        sys.exit(1)
