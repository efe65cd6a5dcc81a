#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import random
import re
import subprocess
import sys

EXTRA_BITS = 256
HALF_PERIOD_NS = 5
CHAIN = re.compile(r"chain scan_in\[(\d+)\] scan_out\[\1\] \w+ (\d+) (inverted|true)$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.MULTILINE)


def fail(message):
    print(f"check-scan: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                found = CHAIN.match(line)
                if not found:
                    fail(f"unparsed line in {path}: {line.strip()}")
                chains[int(found.group(1))] = (int(found.group(2)), found.group(3) == "inverted")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(rf"^module\s+{module}\b", text, re.MULTILINE)
    if not found:
        fail(f"no module {module} in {netlist}")
    start = found.start()
    end = text.find("endmodule", start)
    ports = {}
    for direction, high, low, name in PORT.findall(text[start:end]):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return ports


def write_bench(path, level, ports, cycles):
    width = ports["scan_in"][1]
    clocks = [name for name in ("clk", "hclk") if name in ports]
    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in clocks or name.startswith("scan_"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({bits}'b0)")
        else:
            connections.append(f"    .{name}()")
    lines = [
        "// Scan shift bench",
        "",
        "module scan_bench;",
        "",
        *[f"  logic {clock} = 1'b0;" for clock in clocks],
        "  logic scan_en = 1'b1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        *[f"  always #{HALF_PERIOD_NS} {clock} = ~{clock};" for clock in clocks],
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    trace = $fopen("trace.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        "      if (cycle % 1000 == 0)",
        f'        $display("check-scan: shift cycle %0d of {cycles}", cycle);',
        "      scan_in = pattern[cycle];",
        "      @(posedge clk);",
        '      #1 $fwrite(trace, "%b\\n", scan_out);',
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def find_delay(sent, seen):
    cycles = len(sent)
    for delay in range(1, cycles - 63):
        for flipped, candidate in (("true", seen), ("inverted", invert(seen))):
            if candidate[delay - 1:] == sent[:cycles - delay + 1]:
                return f"pattern seen after {delay} cycles, {flipped}"
    return "pattern never seen"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("rre_tile", "rre_top"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Expected length and polarity of every chain
    tile_chains = read_chains(arguments.tile_chains)
    if arguments.level == "rre_tile":
        expected = tile_chains
        netlists = [arguments.tile_netlist]
    else:
        # Chains 2k and 2k+1 pass through tile k, the strip's chains follow them.
        expected = {}
        for lane in range(16):
            for index, chain in tile_chains.items():
                expected[len(tile_chains) * lane + index] = chain
        expected.update(read_chains(arguments.top_chains))
        netlists = [arguments.top_netlist, arguments.tile_netlist]
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
    ports = read_ports(netlists[0], arguments.level)
    width = ports.get("scan_in", ("", 0))[1]
    if sorted(expected) != list(range(width)):
        fail(f"{width} scan inputs, but chain reports for {sorted(expected)}")
    print(f"check-scan: {arguments.level}, {width} chains, from {', '.join(netlists)}")

    # Random pattern longer than the longest chain
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    cycles = max(length for length, inverted in expected.values()) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for cycle in range(cycles)] for chain in range(width)]
    with open(os.path.join(arguments.work, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # Build and run the bench
    models = os.path.join(arguments.work, "cells.v")
    bench = os.path.join(arguments.work, "scan_bench.sv")
    write_bench(bench, arguments.level, ports, cycles)
    here = os.path.dirname(os.path.abspath(__file__))
    if subprocess.run([sys.executable, os.path.join(here, "cell_models.py"), "--output", models, *netlists]).returncode:
        fail("no cell models")
    print("check-scan: building the bench in Verilator")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", arguments.threads, "--top-module", "scan_bench",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", os.path.join(arguments.work, "obj"),
         "-o", "scan_bench", bench, models, *netlists],
        stdout=subprocess.DEVNULL)
    if build.returncode:
        fail("Verilator could not build the bench")
    trace_path = os.path.join(arguments.work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    if subprocess.run([os.path.join(arguments.work, "obj", "scan_bench")], cwd=arguments.work).returncode:
        fail("the bench stopped")
    with open(trace_path) as handle:
        trace = [line.strip() for line in handle]
    if len(trace) != cycles or any(len(line) != width for line in trace):
        fail(f"trace has {len(trace)} of {cycles} cycles")

    # Compare each chain's output with its input, delayed by the chain's length
    failures = 0
    for chain in range(width):
        length, inverted = expected[chain]
        sent = "".join(map(str, pattern[chain]))
        seen = "".join(line[width - 1 - chain] for line in trace)
        corrected = invert(seen) if inverted else seen
        passed = corrected[length - 1:] == sent[:cycles - length + 1]
        polarity = "inverted" if inverted else "true"
        verdict = "ok"
        if not passed:
            failures += 1
            verdict = "FAIL, " + find_delay(sent, seen)
        print(f"check-scan: chain {chain:2d}: {length} flops, {polarity}, {cycles - length + 1} bits compared, {verdict}")

    if failures:
        fail(f"{failures} of {width} chains do not shift")
    print(f"check-scan: PASS {arguments.level}, {width} chains shift with their reported length and polarity")


if __name__ == "__main__":
    main()
