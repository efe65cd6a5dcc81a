#!/usr/bin/env python3
# Tile mutant equivalence

import argparse
import functools
import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tb" / "equiv"
ICG = "ICGx1_ASAP7_75t_L"
FLOPS = ("$dff", "$dffe")


def say(text):
    print(f"check-mutants-equiv: {text}", flush=True)


def run(command, log, seconds=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=log.parent, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def bit_param(value, width=32):
    return format(value, f"0{width}b")


def read_tile(files, name, work):
    script = work / f"{name}.ys"
    script.write_text(
        f"read_verilog -sv -lib {HERE / 'icg_box.v'}\n"
        f"read_slang --top rre_tile --ignore-assertions {' '.join(str(f) for f in files)}\n"
        "hierarchy -check -top rre_tile\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"rename rre_tile {name}\n"
        f"write_json {work / (name + '.json')}\n"
    )
    if run(["yosys", "-q", "-s", str(script)], work / f"{name}.log") != 0:
        raise RuntimeError(f"Yosys could not read the {name} tile, see {work / (name + '.log')}")
    return json.loads((work / f"{name}.json").read_text())


def ungate(design, name):
    """Clock every flop behind a clock gate from the gate's clock, with the gate's enable."""
    module = design["modules"][name]
    cells = module["cells"]
    next_bit = 1 + max(
        (bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)),
        default=1,
    )
    next_bit = max(next_bit, 1 + max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)))

    # Collect the gates, with the enable each one latches
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != ICG:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[f"{cell_name}$enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": bit_param(0), "B_SIGNED": bit_param(0), "A_WIDTH": bit_param(1),
                           "B_WIDTH": bit_param(1), "Y_WIDTH": bit_param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[cell_name]

    # Move each gated flop onto the free clock
    users = {gated: 0 for gated in gates}
    for cell_name, cell in list(cells.items()):
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if bit in gates and not (cell["type"] in FLOPS and pin == "CLK"):
                    raise RuntimeError(f"gated clock reaches pin {pin} of {cell_name}, which is not a flop clock")
        if cell["type"] not in FLOPS or cell["connections"]["CLK"][0] not in gates:
            continue
        clock, enable = gates[cell["connections"]["CLK"][0]]
        users[cell["connections"]["CLK"][0]] += 1
        cell["connections"]["CLK"] = [clock]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = bit_param(1, 1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        else:
            both = next_bit
            next_bit += 1
            own = cell["connections"]["EN"]
            if cell["parameters"]["EN_POLARITY"].endswith("0"):
                raise RuntimeError(f"{cell_name} has a low enable")
            cells[f"{cell_name}$enable"] = {
                "hide_name": 1,
                "type": "$and",
                "parameters": {"A_SIGNED": bit_param(0), "B_SIGNED": bit_param(0), "A_WIDTH": bit_param(1),
                               "B_WIDTH": bit_param(1), "Y_WIDTH": bit_param(1)},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": own, "B": [enable], "Y": [both]},
            }
            cell["connections"]["EN"] = [both]

    # Every gate must clock something, and one clock must remain
    idle = [gated for gated, count in users.items() if count == 0]
    if idle:
        raise RuntimeError(f"{len(idle)} clock gates clock no flop")
    clocks = {cell["connections"]["CLK"][0] for cell in cells.values() if cell["type"] in FLOPS}
    others = [cell["type"] for cell in cells.values() if cell["type"].startswith("$") and "dff" in cell["type"]
              and cell["type"] not in FLOPS]
    if len(clocks) != 1 or others:
        raise RuntimeError(f"expected flops on one clock, found {len(clocks)} clocks and {len(others)} other flops")
    design["modules"].pop(ICG, None)
    return len(gates)


def patch(mutant, work):
    source = ROOT / mutant["file"]
    lines = source.read_text().splitlines(keepends=True)
    line = lines[mutant["line"] - 1]
    if line.count(mutant["before"]) != 1:
        raise RuntimeError(f"{mutant['file']}:{mutant['line']} no longer holds '{mutant['before']}'")
    lines[mutant["line"] - 1] = line.replace(mutant["before"], mutant["after"])
    copy = work / pathlib.Path(mutant["file"]).name
    copy.write_text("".join(lines))
    return copy


def fresh_bit(module):
    used = [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
    used += [b for c in module["cells"].values() for bits in c["connections"].values() for b in bits if isinstance(b, int)]
    return 1 + max(used)


def port_name(prefix, net):
    return prefix + "_" + re.sub(r"\W", "_", net)


def expose(design, name, nets, keep=False):
    """Give the cut nets outputs, by default as the only outputs."""
    module = design["modules"][name]
    if not keep:
        for port in [p for p, v in module["ports"].items() if v["direction"] == "output"]:
            del module["ports"][port]
    for net in nets:
        if net not in module["netnames"]:
            raise RuntimeError(f"no net {net} in the tile")
        module["ports"][port_name("cut", net)] = {"direction": "output", "bits": list(module["netnames"][net]["bits"])}


def probe(design, name, nets):
    """Add an output for each probed net of the tile."""
    module = design["modules"][name]
    for net in nets:
        if net not in module["netnames"]:
            raise RuntimeError(f"no net {net} in the tile")
        module["ports"][port_name("probe", net)] = {"direction": "output", "bits": list(module["netnames"][net]["bits"])}


def cut(design, name, nets):
    """Feed every reader of the cut nets from a new input instead."""
    module = design["modules"][name]
    bit = fresh_bit(module)
    for net in nets:
        if net not in module["netnames"]:
            raise RuntimeError(f"no net {net} in the tile")
        old = module["netnames"][net]["bits"]
        new = list(range(bit, bit + len(old)))
        bit += len(old)
        swap = dict(zip(old, new))
        for cell in module["cells"].values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    cell["connections"][pin] = [swap.get(b, b) for b in bits]
        for port in module["ports"].values():
            if port["direction"] == "output":
                port["bits"] = [swap.get(b, b) for b in port["bits"]]
        module["ports"][port_name("cut", net)] = {"direction": "input", "bits": new}


def prove(mutant, gold, files, work, seconds):
    work.mkdir(parents=True, exist_ok=True)

    # Read the mutated tile and ungate it
    copy = patch(mutant, work)
    gate = read_tile([copy if f.name == copy.name else f for f in files], "gate", work)
    ungate(gate, "gate")

    # Prove the cut nets equal, then the outputs with both tiles reading the same cut nets
    nets = mutant.get("cut", [])
    probes = mutant.get("probe", [])
    plain = HERE / "harness.sv"
    steps = [("outputs", {"gold": [], "gate": []}, plain, None)]
    if nets:
        steps = [("cut nets", {"gold": [(expose, nets)], "gate": [(expose, nets)]}, plain, None),
                 ("outputs", {"gold": [(cut, nets)], "gate": [(cut, nets)]}, plain, None)]

    # With a harness named in the table, its invariant is proved on the reference tile alone and then
    # assumed for the outputs.
    if "harness" in mutant:
        harness = HERE / mutant["harness"]
        outputs = [port for port, value in gold["modules"]["gold"]["ports"].items() if value["direction"] == "output"]
        unread = [port for port in outputs if not re.search(rf"\.{port}\b", harness.read_text())]
        if unread:
            raise RuntimeError(f"{harness.name} does not compare {', '.join(unread)}")
        steps = [("invariant", {"gold": [(probe, probes), (functools.partial(expose, keep=True), nets)]},
                  harness, mutant["depth"]),
                 steps[0],
                 ("outputs", {"gold": [(probe, probes), (cut, nets)], "gate": [(cut, nets)]}, harness, None)]

    for step, (title, changes, harness, depth) in enumerate(steps):
        designs = {name: (gold if name == "gold" else gate, edits) for name, edits in changes.items()}
        verdict, reason = compare(designs, harness, depth, work / f"step{step}", seconds)
        say(f"mutant {mutant['number']}: {title} {verdict}, {reason}")
        if verdict != "proved":
            return verdict, f"{title}: {reason}"
    return "proved", "every step proved"


def compare(designs, harness, depth, work, seconds):
    work.mkdir(parents=True, exist_ok=True)
    for name, (design, edits) in designs.items():
        design = json.loads(json.dumps(design))
        for edit, nets in edits:
            edit(design, name, nets)
        (work / f"{name}.json").write_text(json.dumps(design))

    # Build the miter inside the harness, or let the harness compare the tiles itself
    reads = "".join(f"read_json {work / (name + '.json')}\n" for name in designs)
    if harness == HERE / "harness.sv":
        reads += "miter -equiv -flatten gold gate miter\n"
    top = "equiv_invariant" if depth else "equiv_harness"
    script = work / "miter.ys"
    script.write_text(
        reads +
        f"read_verilog -sv {harness}\n"
        f"hierarchy -check -top {top}\n"
        "proc\n"
        "flatten\n"
        "delete t:$scopeinfo\n"
        "setundef -undriven -expose -anyseq\n"
        "opt -fast\n"
        "techmap\n"
        "opt -fast\n"
        "dffunmap\n"
        "aigmap\n"
        "opt_clean\n"
        "select -assert-none t:* t:$_AND_ %d t:$_NOT_ %d t:$_DFF_P_ %d\n"
        "stat\n"
        "zinit -all\n"
        f"write_aiger {work / 'equiv.aig'}\n"
    )
    if run(["yosys", "-q", "-s", str(script)], work / "miter.log") != 0:
        raise RuntimeError(f"Yosys could not build the miter, see {work / 'miter.log'}")

    if depth:
        return induction(work, depth, seconds)

    # Merge the equal signals, then prove the rest by induction, interpolation and pdr
    # dprove ends its pdr at -T, so the run limit leaves room for the steps before it.
    status, text = abc(work, "abc", f"dprove -v -T {seconds}", 2 * seconds + 300)
    if status:
        return "undecided", status
    if "Networks are equivalent" in text:
        return "proved", "dprove reduced the miter to a constant"
    if "The network has no latches" in text and re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
        return "proved", "signal correspondence left no latch, and the miter is unsatisfiable"
    if "The network has no latches" in text and re.search(r"^SATISFIABLE", text, re.MULTILINE):
        return "differs", "the tiles differ in a cycle with the same state"
    if re.search(r"Networks are not equivalent", text, re.IGNORECASE):
        found = re.search(r"was asserted in frame (\d+)", text)
        return "differs", f"the tiles differ in cycle {found.group(1)}" if found else "dprove found the tiles to differ"
    return "undecided", "dprove gave no verdict"


def abc(work, name, engine, seconds):
    """Merge the equal signals, then run the engine."""
    log = work / f"{name}.log"
    status = run(["yosys-abc", "-c", f"read_aiger {work / 'equiv.aig'}; print_stats; &get; &scorr -C 1000; &put; "
                                     f"print_stats; {engine}"], log, seconds)
    if status is None:
        return f"ABC did not end within {seconds} s", ""
    if status != 0:
        return f"ABC stopped with status {status}", ""
    return None, log.read_text()


def induction(work, depth, seconds):
    """Check the invariant from reset with bmc3, then prove it by k-step induction."""
    status, text = abc(work, "base", f"bmc3 -F {depth} -T {seconds}", seconds + 300)
    if status:
        return "undecided", status
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "fails", f"bmc3 found it false in cycle {found.group(1)}"
    if f"No output asserted in {depth} frames" not in text:
        return "undecided", f"bmc3 did not reach {depth} cycles"

    status, text = abc(work, "step", f"ind -F {depth} -T {seconds} -v", seconds + 300)
    if status:
        return "undecided", status
    found = re.search(r"Completed (\d+) iterations\.\s+Networks are equivalent", text)
    if not found:
        return "undecided", f"ind found no inductive step within {depth} cycles"
    return "proved", f"no failure in {depth} cycles from reset, and {found.group(1)}-step induction holds"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/equiv", help="scratch folder")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of each proof")
    parser.add_argument("numbers", nargs="*", type=int, help="mutants to prove, by default every survivor")
    args = parser.parse_args()

    table = tomllib.loads((HERE / "mutants.toml").read_text())["mutant"]
    chosen = [m for m in table if (m["number"] in args.numbers if args.numbers else m.get("survivor"))]
    missing = set(args.numbers) - {m["number"] for m in table}
    if missing or not chosen:
        say(f"FAIL no mutant {sorted(missing)} in {HERE / 'mutants.toml'}")
        return 1
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = [ROOT / f for f in json.loads((ROOT / "designs" / "rre_tile.json").read_text())["files"]]

    # Read the tile as it stands once
    say("reading the tile's RTL")
    try:
        gold = read_tile(files, "gold", work)
        gates = ungate(gold, "gold")
    except RuntimeError as error:
        say(f"FAIL {error}")
        return 1
    say(f"{gates} clock gates turned into flop enables")

    # Prove each mutant
    failed = []
    for mutant in chosen:
        say(f"mutant {mutant['number']}: {mutant['change']}")
        try:
            verdict, reason = prove(mutant, gold, files, work / f"mutant{mutant['number']}", args.seconds)
        except RuntimeError as error:
            verdict, reason = "undecided", str(error)
        say(f"mutant {mutant['number']}: {verdict}, {reason}")
        if verdict != "proved":
            failed.append(str(mutant["number"]))

    if failed:
        say(f"FAIL mutants {', '.join(failed)} not proved equivalent")
        return 1
    say(f"PASS {len(chosen)} mutants proved equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
