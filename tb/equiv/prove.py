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
    """Apply the mutant's edit, and any edits that confine it to one instance, to scratch copies."""
    copies = {}
    for edit in [mutant] + mutant.get("also", []):
        source = ROOT / edit["file"]
        copy = work / source.name
        lines = (copy if copy in copies.values() else source).read_text().splitlines(keepends=True)
        line = lines[edit["line"] - 1]
        if line.count(edit["before"]) != 1:
            raise RuntimeError(f"{edit['file']}:{edit['line']} no longer holds '{edit['before']}'")
        lines[edit["line"] - 1] = line.replace(edit["before"], edit["after"])
        copy.write_text("".join(lines))
        copies[source.name] = copy
    return copies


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
    copies = patch(mutant, work)
    gate = read_tile([copies.get(f.name, f) for f in files], "gate", work)
    ungate(gate, "gate")

    # Prove the cut nets equal, then the outputs with both tiles reading the same cut nets
    nets = mutant.get("cut", [])
    probes = mutant.get("probe", [])
    plain = HERE / "harness.sv"
    steps = [("outputs", {"gold": [], "gate": []}, plain, "dprove")]
    if nets:
        steps = [("cut nets", {"gold": [(expose, nets)], "gate": [(expose, nets)]}, plain, "dprove"),
                 ("outputs", {"gold": [(cut, nets)], "gate": [(cut, nets)]}, plain, "dprove")]

    # With a harness named in the table, its invariant is proved on the reference tile alone and then
    # assumed for the outputs.
    if "harness" in mutant:
        harness = HERE / mutant["harness"]
        unread = unread_outputs(gold, harness)
        if unread:
            raise RuntimeError(f"{harness.name} does not compare {', '.join(unread)}")
        steps = [("invariant", {"gold": [(probe, probes), (functools.partial(expose, keep=True), nets)]},
                  harness, "induction"),
                 steps[0],
                 ("outputs", {"gold": [(probe, probes), (cut, nets)], "gate": [(cut, nets)]}, harness, "dprove")]

    # A lemma on both tiles is proved by induction, after the cut nets and with both tiles reading them.
    # A harness that also holds an invariant proves it on the reference tile alone first, and the lemma
    # may then assume it. The nets that the lemma settles are then read from one input for the outputs,
    # or the lemma compares the outputs itself.
    if "lemma" in mutant:
        harness = HERE / mutant["lemma"]
        gate_probes = mutant.get("gate_probe", [])
        settled = mutant.get("lemma_cut", [])
        unprobed = [net for net in settled if net not in probes or net not in gate_probes]
        if unprobed:
            raise RuntimeError(f"the lemma does not probe {', '.join(unprobed)} on both tiles")
        unread = [] if settled else unread_outputs(gold, harness)
        if unread:
            raise RuntimeError(f"{harness.name} does not compare {', '.join(unread)}")
        steps = steps[:1] if nets else []
        if re.search(r"^module equiv_invariant\b", harness.read_text(), re.MULTILINE):
            steps.insert(0, ("invariant", {"gold": [(probe, probes)]}, harness, "induction"))
        steps.append(("lemma", {"gold": [(cut, nets), (probe, probes)], "gate": [(cut, nets), (probe, gate_probes)]},
                      harness, "lemma"))
        if settled:
            steps.append(("outputs", {"gold": [(cut, nets + settled)], "gate": [(cut, nets + settled)]}, plain,
                          "dprove"))

    # A recorded difference is replayed from the fixed stimulus of its trace harness
    if "trace" in mutant:
        harness = HERE / mutant["trace"]
        unread = unread_outputs(gold, harness)
        if unread:
            raise RuntimeError(f"{harness.name} does not compare {', '.join(unread)}")
        steps = [("trace", {"gold": [], "gate": []}, harness, "replay")]

    for step, (title, changes, harness, engine) in enumerate(steps):
        designs = {name: (gold if name == "gold" else gate, edits) for name, edits in changes.items()}
        verdict, reason = compare(designs, harness, engine, mutant.get("depth"), work / f"step{step}", seconds)
        say(f"mutant {name(mutant)}: {title} {verdict}, {reason}")
        if verdict != "proved":
            return verdict, f"{title}: {reason}"
    return "proved", "every step proved"


def unread_outputs(gold, harness):
    outputs = [port for port, value in gold["modules"]["gold"]["ports"].items() if value["direction"] == "output"]
    return [port for port in outputs if not re.search(rf"\.{port}\b", harness.read_text())]


def compare(designs, harness, engine, depth, work, seconds):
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
    else:
        reads += f"read_verilog -sv {HERE / 'reset.sv'}\n"
    top = {"dprove": "equiv_harness", "induction": "equiv_invariant", "lemma": "equiv_lemma",
           "replay": "equiv_trace"}[engine]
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

    if engine == "replay":
        return replay(work, depth, seconds)
    if engine in ("induction", "lemma"):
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


def abc(work, name, engine, seconds, merge=True):
    """Run the engine, after merging the equal signals unless told not to."""
    log = work / f"{name}.log"
    first = "&get; &scorr -C 1000; &put; print_stats; " if merge else ""
    status = run(["yosys-abc", "-c", f"read_aiger {work / 'equiv.aig'}; print_stats; {first}{engine}"], log, seconds)
    if status is None:
        return f"ABC did not end within {seconds} s", ""
    if status != 0:
        return f"ABC stopped with status {status}", ""
    return None, log.read_text()


def replay(work, depth, seconds):
    """Run the trace harness's fixed stimulus with bmc3 and report the first cycle in which the tiles differ."""
    status, text = abc(work, "trace", f"bmc3 -F {depth} -T {seconds}", seconds + 300, merge=False)
    if status:
        return "undecided", status
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "differs", f"the trace sets the tiles apart in cycle {found.group(1)}"
    if f"No output asserted in {depth} frames" in text:
        return "equal", f"the trace leaves the tiles equal for {depth} cycles"
    return "undecided", f"bmc3 did not reach {depth} cycles"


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


def name(mutant):
    """Mutant number, with its draw where two draws share the number."""
    return f"{mutant['number']} of the {mutant['draw']} draw" if "draw" in mutant else str(mutant["number"])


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

    # Prove each mutant, or replay the difference recorded for it
    failed = []
    counts = {"proved equivalent": 0, "equal where the interface defines egr_data": 0, "differ as recorded": 0}
    for mutant in chosen:
        say(f"mutant {name(mutant)}: {mutant['change']}")
        try:
            verdict, reason = prove(mutant, gold, files, work / f"mutant{mutant['number']}{mutant.get('draw', '')}", args.seconds)
        except RuntimeError as error:
            verdict, reason = "undecided", str(error)
        # Accept a difference only from a trace, which compares every output
        expected = mutant.get("expect", "proved")
        if expected not in ("proved", "differs") or (expected == "differs") != ("trace" in mutant):
            verdict, reason = "undecided", f"the table expects '{expected}', which the check cannot confirm"
        if verdict != expected:
            say(f"mutant {name(mutant)}: {verdict}, {reason}, but the table expects {expected}")
            failed.append(str(mutant["number"]))
        elif verdict == "differs":
            say(f"mutant {name(mutant)}: differs as recorded, {reason}")
            counts["differ as recorded"] += 1
        elif mutant.get("egr_data") == "defined":
            say(f"mutant {name(mutant)}: equal where the interface defines egr_data, {reason}")
            counts["equal where the interface defines egr_data"] += 1
        else:
            say(f"mutant {name(mutant)}: proved equivalent, {reason}")
            counts["proved equivalent"] += 1

    summary = ", ".join(f"{count} {text}" for text, count in counts.items() if count)
    if failed:
        say(f"FAIL mutants {', '.join(failed)} not as the table expects ({summary or 'none as expected'})")
        return 1
    say(f"PASS {len(chosen)} mutants as the table expects: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
