# Taffrail-RRE

Taffrail-RRE is the reproducible FP32 reduction engine of one quadrant of a
many-core scientific processor.
Cores send vector contributions over four credit-based ingress links with
512-bit payloads.
Every FP32 operand is converted to an exact 320-bit integer, so each sum is
exact and the rounded result does not depend on arrival order.
The engine is a row of 16 hardened lane tiles (`rre_tile`) with the top's own
logic (`rre_top`) in a strip at the west end, built in ASAP7 at 850 MHz.

![Placed top level: the strip at the west end and 16 tiles](doc/images/rre_top_4_place.png)

The design is **not signed off**.
Both levels are placed at full size; clock trees, routing and the sign-off
runs are the next work (see Status).

## Targets and results

Figures come from the runs named in the last column, at commit
__COMMIT__ unless the run says otherwise.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, ideal
clocks and placement parasitics, so it is not a sign-off figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 850 MHz (1.176 ns) at SS | tile +47.3 ps placed; top __TOPWNS__ placed | 002, 003 |
| Fabric clock | 500 MHz | met at placement (crossings bounded at 1.0 ns) | 002 |
| Throughput | 64 operands a cycle | 64.0 | bench, test=workload |
| Latency, last contribution to result | 14 cycles at most | 13 | bench, test=workload |
| Tile cells | about 28,000 (56,000 at most) | 28,434 at synthesis, 27,752 placed | 001, 002 |
| Top's own cells | about 14,000 (28,000 at most) | __TOPCELLS__ at synthesis | 003 |
| Slots per lane | 2 to 5, nearest 28,000 cells | 4 | 001 |
| Tile utilization | 58% | 52% placed, before tree and repair | 002 |
| Channels between tiles | 12 um at most | 9.9 um | 002 |
| Die outline | about 6 : 1 | 1,009.2 x 181.4 um (5.6 : 1) | 002 |
| Setup and hold in func and shift, SS and FF | no negative slack | not yet run | |
| Clock skew / insertion | 100 ps / 595 ps | not yet built | |
| Static IR drop | 3% per rail (top 2%, tile 1%) | not yet run | |
| SLVT share | 25% of cells at most | 0% (LVT only so far) | 002 |
| Stall path, flat across both levels | positive slack | not yet run | |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the timing budgets, the integration notes and the design review table.
- The reference model (`model/`) and its generated special-value cases.
- The RTL of both levels, with `SLOTS` = 4 set from the first synthesis.
- The self-checking testbench: ten runs, all passing on the RTL in about 3 s,
  with the workload at 64 operands a cycle and 13 cycles of latency.
- The flow through placement at both levels: synthesis, floorplan, pins,
  power grid, scan swap and stitching, placement and repair, and the tile's
  abstract views.

Open:

- The top's placed timing misses the clock in the completion logic (run 003).
- Clock trees, routing, GDS and the sign-off runs of both levels.
- The project's own sign-off scripts (scan shift, four-state simulation, flat
  timing, skew, utilization, SLVT share) are written but not all proven on
  final views.
- Mutants and coverage in CI (see `signoff/pending`).

`signoff/pending` lists every sign-off item that is known to miss, with its
reason.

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

It runs the model's tests, the tile through global placement with its
floorplan check, the early sign-off of both levels, and `signoff run --only
lock,design,bench` with mutants at the top.

## Building

`build/` holds every result and is not committed; make it a link to a folder
of your own if you like.
A stage is rebuilt when the content of its inputs changes.

| Target | What it builds |
|---|---|
| `make tile-place` | the tile through placement (`build/rre_tile/4_place.odb`) |
| `make tile-abstract` | the tile's LEF and Liberty views |
| `make top-place` | the top through placement (`build/rre_top/4_place.odb`) |
| `make check-floorplan LEVEL=rre_top` | the floorplan and scan targets of a placed level |
| `make pictures` | the layout pictures in `doc/images` |
| `make ci` | the checks of every landing |

`THREADS` (default 4) pins the thread count, so a run repeats exactly.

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
