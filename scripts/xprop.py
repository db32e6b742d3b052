import argparse
import os
import subprocess
import sys
import time

import cell_models
import netlist


# Edits for the failing cases, one a line: "driver PORT PIN VALUE" changes the pin of the register
# that drives the output port, through buffers and inverters.
def resolve_edits(lines, level):
    wiring = netlist.Connectivity(level)
    changes = []
    for fields in lines:
        if fields[0] != "driver" or len(fields) != 4:
            raise ValueError(f"cannot read edit '{' '.join(fields)}'")
        net = level.module.port(fields[1])
        while True:
            drivers = wiring.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                raise ValueError(f"{fields[1]} has no register behind it")
            kind, reference, pin = drivers[0]
            if kind == "assign":
                net = reference
                continue
            cell = level.cells.get(reference.type)
            if cell is None or cell.sequential():
                break
            if cell.polarity() is None:
                raise ValueError(f"{fields[1]} is driven by logic, {reference.name}")
            net = reference.pins[cell.inputs()[0]][0]
        changes.append((reference.name, fields[2], fields[3]))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--block-odb", action="append", default=[], metavar="BLOCK=ODB")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits")
    options = parser.parse_args()

    started = time.time()
    database = options.odb or netlist.latest_database(options.design)
    block_databases = dict(entry.split("=", 1) for entry in options.block_odb)
    print(f"xprop: {options.design} from {database}")
    level = netlist.Level(options.design, database, options.work, options.liberty, block_databases)
    for block in level.blocks.values():
        print(f"xprop: block {block.design} from {block.database}")
    if options.edits:
        level.rewrite(netlist.edit(level.text, level.module, resolve_edits(netlist.read_edits(options.edits), level)))
    sources = level.sources()
    models = os.path.join(options.work, "cells.v")
    cell_models.write_models(models, options.liberty, level.used, level.unconnected)
    prepared = time.time()

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"xprop_{options.design}_tb.sv")
    simulation = os.path.join(options.work, "xprop.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "xprop_tb", bench, models] + sources,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("xprop: FAIL, the netlist does not compile")
        return 1
    compiled_at = time.time()
    run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    with open(os.path.join(options.work, "xprop.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    finished = time.time()
    lines = [line for line in run.stdout.splitlines() if line.startswith("xprop:")]
    for line in lines:
        print(line)
    print(f"xprop: netlist and models {prepared - started:.0f} s, compile {compiled_at - prepared:.0f} s, "
          f"simulation {finished - compiled_at:.0f} s")
    if run.returncode != 0 or "xprop: pass" not in lines:
        if not any(line.startswith("xprop: FAIL") for line in lines):
            print("xprop: FAIL, the simulation did not finish")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"xprop: FAIL, {error}")
        sys.exit(1)
