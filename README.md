# Taffrail-RRE

Taffrail-RRE is the reproducible FP32 reduction engine of one quadrant of a
many-core scientific processor.
Cores send vector contributions over four credit-based ingress links with
512-bit payloads.
Every FP32 operand is converted to an exact 320-bit integer, so each sum is
exact and the rounded result does not depend on arrival order.
The engine is a row of 16 hardened lane tiles (`rre_tile`) with the top's own
logic (`rre_top`) in a strip at the west end, built in ASAP7 at 850 MHz.

![Placed top level: the strip at the west end and 16 tiles (run 004)](doc/images/rre_top_4_place.png)

The design is **not signed off**.
The tile is routed with its GDS and abstracts, the top is placed at full size
on the tile's routed views, and the top's clock tree, routing and the whole
sign-off runs are the next work (see Status).

## Targets and results

Figures come from the runs named in the last column, at commit
19ffd09 (RTL of 8a39fac) unless the run says otherwise.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates.
The top's figures have ideal clocks and placement parasitics, and the tile's
routed figures come from the sign-off command's timing checks run alone
(`--only timing`), not from a whole sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock, setup | 850 MHz (1.176 ns) at SS | tile +16.6 ps routed; top -216.2 ps placed | 004 |
| Compute clock, hold at FF | no negative slack | tile +3.0 ps routed; top not yet built | 004 |
| Fabric clock | 500 MHz | met at placement (crossings bounded at 1.0 ns) | 002 |
| Throughput | 64 operands a cycle | 64.0 | bench, test=workload |
| Latency, last contribution to result | 14 cycles at most | 13 | bench, test=workload |
| Tile cells | about 28,000 (56,000 at most) | 28,434 at synthesis, 34,159 routed | 001, 004 |
| Top's own cells | about 14,000 (28,000 at most) | 5,962 at synthesis, 6,568 placed | 004 |
| Slots per lane | 2 to 5, nearest 28,000 cells | 4 | 001 |
| Tile utilization | 58% | 58.5% routed | 004 |
| Channels between tiles | 12 um at most | 9.9 um | 002 |
| Die outline | about 6 : 1 | 1,009.2 x 181.4 um (5.6 : 1) | 002 |
| Setup and hold in func and shift, SS and FF | no negative slack | not yet run | |
| Clock skew / insertion, array | 100 ps / 595 ps | top tree not yet built; inside the tile 87 ps / 215 ps against its 60 / 200 ps shares | 004 |
| Static IR drop | 3% per rail (top 2%, tile 1%) | not yet run | |
| SLVT share | 25% of cells at most | 0% (LVT only so far) | 004 |
| Stall path, flat across both levels | positive slack | +72.5 ps to tile 15 at SS with estimated wires and ideal clocks on an earlier placement; not yet run on final views | checks/flat_timing.tcl |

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

- The tile through its own clock tree, routing, fill, GDS and abstracts
  (run 004), with the sign-off command's layout and timing checks passing when
  run alone.

Open:

- The top's placed timing misses the clock by 216 ps in the completion error
  path (runs 003 and 004).
- The top's clock tree and routing, the whole sign-off runs of both levels,
  `make signoff`, coverage in CI and RTL freeze.
- The tile's clock insertion and skew miss their shares (run 004).
- The project's own sign-off scripts (scan shift, four-state simulation, flat
  timing, skew, utilization, SLVT share) are written but not all proven on
  final views.
- Mutants and coverage in CI (see `signoff/pending`).

Known weaknesses, not yet mended:

- `hreadyout` is forced high by the raw `hresetn` pin through logic, as
  AHB-Lite asks during reset; the constraints cut that path by a false path,
  and the crossings check has not run on it yet.
- The tile's refill registers carry the names of the `refill_out` ports, so
  the tile's parasitics cannot be read per instance in flat timing.
- Synthesis merges the strip's two stall registers into one, which drives both
  the tile pins and the strip's own logic.
- `write_valid` drives clock-gate enables in the tile (the second capture
  registers), so it shares the stall's early-clock budget.
- Icarus cannot elaborate the full RTL in reasonable time, so the four-state
  run passes on the netlist and times out on the RTL.
- Seven mutants survive at the top; the bars are met, but each needs a better
  test.
- `make ci` took 31 minutes from a clean checkout, against the 20 that CI
  aims at.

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
| `make tile-gds` | the routed tile's final database, netlist, parasitics and GDS |
| `make tile-abstract` | the tile's LEF and Liberty views, from the routed tile |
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
