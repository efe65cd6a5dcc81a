#!/usr/bin/env python3
# Cell models for the netlist simulations

import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(L|R|SL))\s+\S+\s*\((\s*\);)?", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"cell models: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Collect the cells that the netlists use
    used = set()
    connected = set()
    for netlist in arguments.netlists:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
        with open(netlist) as handle:
            for match in CELL.finditer(handle.read()):
                used.add(match.group(1))
                if not match.group(3):
                    connected.add(match.group(1))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})
    print(f"cell models: {len(used)} cells in {', '.join(flavours)} flavours")

    # Model the logic cells from their Liberty functions
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavour in flavours:
        for group in GROUPS:
            found = glob.glob(f"{platform}/asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")
            if len(found) != 1:
                fail(f"expected one TT Liberty of {group} {FLAVOURS[flavour]}, found {len(found)}")
            libraries += found
    logic = arguments.output + ".liberty.v"
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {logic}"])
    if result.returncode:
        fail("yosys could not read the Liberty files")
    with open(logic) as handle:
        text = handle.read()
    modelled = set(MODULE.findall(text)) - {name for name in used if name.startswith("ICG")}

    # Copy the clock gate model under each gate's name
    with open(os.path.join(os.path.dirname(__file__), "clock_gate_model.v")) as handle:
        gate = handle.read()
    extra = []
    for name in sorted(used - modelled):
        if name.startswith("ICG"):
            extra.append(gate.replace("ICGx1_ASAP7_75t_L", name))
        elif name not in connected:
            extra.append(f"module {name};\nendmodule\n")
        else:
            fail(f"no model for {name}")

    # Keep the Liberty models of the used cells only
    kept = []
    for block in re.split(r"(?=^module\s)", text, flags=re.MULTILINE):
        found = MODULE.match(block)
        if found and found.group(1) in used and not found.group(1).startswith("ICG"):
            kept.append(block)
    with open(arguments.output, "w") as handle:
        handle.write("".join(kept) + "\n".join(extra))
    os.remove(logic)
    print(f"cell models: {len(kept)} from Liberty, {len(extra)} clock gates and physical cells, in {arguments.output}")


if __name__ == "__main__":
    main()
