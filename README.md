# Taffrail-RRE

Taffrail-RRE is the reproducible FP32 reduction engine of one quadrant of a
many-core scientific processor.
Cores send vector contributions over four credit-based ingress links with
512-bit payloads.
Every FP32 operand is converted to an exact 320-bit integer, so each sum is
exact and the rounded result does not depend on arrival order.
The engine is a row of 16 hardened lane tiles (`rre_tile`) with the top's own
logic (`rre_top`) in a strip at the west end, built in ASAP7 at 850 MHz.

![Routed top level: the strip at the west end and 16 tiles (run 009)](doc/images/rre_top_final.png)

The tile is **signed off** (SIGNOFF PASS, run 009).
The top is routed to GDS at full size and its whole sign-off gives
**SIGNOFF OPEN** (run 009): 28 checks pass, and its static IR drop misses the
limit on both rails.
That miss and the project's own misses are listed in `signoff/pending` and
under Status below.
The design is therefore not signed off.

The RTL is frozen at commit fa16e0e.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Figures come from run 009, the build of both levels at commit fd2778d with
the top's shift-mode ECO of commit 10c580c, unless the last column names
another run.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, from the
sign-off command's whole runs.

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Compute clock, setup, func and shift | 850 MHz (1.176 ns) at SS | tile +19.9 ps; top +57.4 ps | 009 |
| Hold, every corner and mode | no negative slack | tile +4.3 ps; top +5.7 ps at FF in both modes | 009 |
| Fabric clock | 500 MHz | met (crossings bounded at 1.0 ns) | 009 |
| Throughput | 64 operands a cycle | 64.0 | 009, bench test=workload |
| Latency, last contribution to result | 14 cycles at most | 13 | 009, bench test=workload |
| Tile cells | about 28,000 (56,000 at most) | 28,577 at synthesis, 34,063 routed | 009 |
| Top's own cells | about 14,000 (28,000 at most) | 6,966 at synthesis, 15,875 routed | 009 |
| Slots per lane | 2 to 5, nearest 28,000 cells | 4 | 001 |
| Tile utilization | 58% | 58.4% | 009 check-utilization |
| Channels between tiles | 12 um at most | 9.9 um | 009 check-utilization |
| Die outline | 189,972 um2 at most (goal) | 1,009.2 x 181.4 um, 183,101 um2 | 009 goals |
| Tile outline | 8,883.4 um2 at most (goal) | 8,808.7 um2 | 009 goals |
| Clock insertion, `clk` pin to any register | 595 ps at SS | 563.7 ps (tile's mean 180.5 ps) | 009 check-skew |
| Clock skew, array / inside the tile | 100 ps / 60 ps | array 65.3 / 48.7 / 44.5 ps at SS / TT / FF; tile 41.0 ps | 009 check-skew, tile sign-off |
| Static IR drop | 3% per rail (top 2.5%, tile 0.5%) | tile 0.37%; top 3.85% on VDD, 3.53% on VSS | 009 |
| SLVT share | 25% of cells at most | 1.75% | 009 check-slvt |
| Line and branch coverage | 90% | 100% / 100% at both levels | 009 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90%; tile 100% / 75% | 009 |
| Stall path, flat across both levels | positive slack | +318.5 ps into tile 15 at SS | 009 check-flat |
| Flat hold across both levels | no negative slack | +19.2 ps at SS, -0.6 ps at FF | 009 check-flat |
| Power on the workload (TT) | none | tile 13.1 mW; top 217.4 mW (210.4 mW the tiles) | 009 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the timing budgets, the integration notes, the design review table with
  its third review of the clock, floorplan and grid changes, and the draft
  release notes (`doc/release.rst`).
- The reference model (`model/`) and its generated special-value cases.
- The RTL of both levels, frozen at commit fa16e0e.
- The self-checking testbench, with 100% line and branch coverage at both
  levels in CI.
- The flow of both levels to GDS by make: synthesis, floorplan, pins, power
  grid, scan, placement with a buffer at every port of the top in rows over
  and under the tiles, the designed broadcast bus, SLVT clock trees, global
  routing with an incremental second route, detailed routing, hold repair in
  both modes at every stage, an ECO on the routed database (slew, setup with
  SLVT, hold; and at the top a second session for the shift mode), fill,
  final views, GDS, and the tile's abstracts written one corner a session at
  the top's clock slew with derated check arcs.
- The tile's whole sign-off (SIGNOFF PASS, run 009).
- The top's clock: insertion 563.7 ps and array skew 65.3 ps at SS, port
  skew and clock checks passing; its ports, shift-mode hold and DRC pass.
- `make handoff`, which writes the views for the chip team with a manifest.

Open (see `signoff/pending` and run 009):

- The top's static IR drop: 3.85% on VDD, 3.53% on VSS against 2.5%, at the east end of the rows
  in the margins over and under the tiles, which the mesh does not reach by
  a stack of their own. The tiles' nodes read 2.13% and the strip 0.9%.
- Flat hold at FF: -0.6 ps from `refill_in[80]` into tile 2, where the top's
  sign-off on the tiles' views reads +5.7 ps.
- The four-state run of the whole RTL does not compile in Icarus within 30
  minutes; the runs of the tile's RTL, of the top's RTL with the tile's
  netlist and of both netlists pass.
- One mutant at the top (the round stage's enable with `normal_valid` stuck
  at 1) is neither killed nor proved equivalent; mutants 90 and 103 are
  proved equivalent by `make check-mutants-equiv`, under compute resets of at
  least 16 cycles and `scan_en` low.

Known weaknesses, not yet mended:

- The coverage measure counts 151 branches at the top and 30 in the tile, so
  100% says little about the adders and shifters.
- The strip's deepest path (the scheduler's pick of a link into a link's
  `read_pointer`, about 30 gates) depends on where global placement leaves
  its cone; it missed by 94.5 ps after the tree of run 009 and closed only
  when the setup repair of global route made 37 of its cells SLVT.
- The top's tree keeps the default wire rule, because the global router
  took double-spaced clock nets off M6 and round the tiles through the
  margins with the new grid; why was not found (run 008).
- The tiles' Liberty views take their check arcs at a data slew of 0 ps;
  run 008 measured them 3.4 ps optimistic on the refill pins and about 6 ps
  pessimistic on the ingress pins.
- The top's Liberty views for the chip team (`make handoff`) leave the 5%
  derates out of their arcs.
- `make signoff` has not yet run as one command from a clean checkout: the
  figures above come from `make tile-abstract tile-gds`, `make top-gds`, the
  sign-off runs of each level and `make check-own`, run one after another on
  the same build.
- `flow/eco_shift.tcl` repeats the locking and rerouting steps of
  `flow/eco.tcl`; they were not moved into a shared procedure, because
  `flow/eco.tcl` is an input of the tile's stages too and the change would
  have rebuilt the tile and then the top.
- The project's own checks ran on the final views before the top's
  shift-mode ECO; `check-scan` and `check-flat` ran again after it.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3.11 with pytest, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.
`.ci/run` installs what is missing from the package registries.

## Test command

```
make ci
```

It runs six steps side by side, each with its log in `build/ci/logs`: the
model's tests, the tile through global placement with its floorplan check
and early sign-off, the top's synthesis with its early sign-off, `signoff run
--only lock,design,bench,coverage` at each level, and the top's mutants.
`CI_CORES` (default 14) sets the cores it shares out.
It took 15.2 minutes with the default 14 cores from a clean clone of commit
c438655 with an empty HOME (`.ci/run`), and 24.4 minutes with `CI_CORES=6`
from a clean clone of commit fd2778d while a top build ran beside it.

## Building

`build/` holds every result and is not committed; make it a link to a folder
of your own if you like.
A stage is rebuilt when the content of its inputs changes.

| Target | What it builds |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds`, `make top-gds` | a level's routed final database, netlist, parasitics and GDS |
| `make tile-abstract` | the tile's LEF and Liberty views, from the routed tile |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks |
| `make check-own` | the project's own checks on the final views of both levels |
| `make check-mutants-equiv` | the equivalence proofs of the mutant survivors |
| `make handoff` | the views for the chip team, with a manifest, in `build/handoff` |
| `make check-floorplan LEVEL=rre_top` | the floorplan and scan targets of a placed level |
| `make pictures` | the layout pictures in `doc/images` |
| `make ci` | the checks of every landing |

`THREADS` (default 8) pins the thread count, so a run repeats exactly, and it
is part of every stage's stamp.
Each stage writes its wall time and peak memory beside its log, and
`flow/stage_times.py` gathers them into `runs/stages.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, budgets, integration notes, review |
| `runs/` | the table of runs and a record of each run that decided something |
