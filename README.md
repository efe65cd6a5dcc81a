# Taffrail-RRE

Taffrail-RRE is the reproducible FP32 reduction engine of one quadrant of a
many-core scientific processor.
Cores send vector contributions over four credit-based ingress links with
512-bit payloads.
Every FP32 operand is converted to an exact 320-bit integer, so each sum is
exact and the rounded result does not depend on arrival order.
The engine is a row of 16 hardened lane tiles (`rre_tile`) with the top's own
logic (`rre_top`) in a strip at the west end, built in ASAP7 at 850 MHz.

![Routed top level of run 018: the strip at the west end, 16 tiles and the clock tree's guides (cyan)](doc/images/rre_top_final.png)

This is release 1.4 (`doc/release.rst`), commit c4c0f2b, and every figure
below comes from its release run, run 018: one `make signoff` from a clean
checkout on an empty `build/`, beside the locked limits, in 243.2 minutes.
In that run the tile gave **SIGNOFF PASS** (27 checks passed) and every one
of the project's own checks passed, but the top gave **SIGNOFF FAIL**: 28
checks passed and one failed, the sign-off command's comparison of the final
netlist with the RTL (`rtl`).
Synthesis mapped the scheduler's new age matrix as a memory and gave its
sixteen registers names that the RTL does not have, so the check found no
partner for them (see Open).
The top of release 1.4 is therefore not signed off.
`make handoff` ran on the release run's build at commit 8eadfeb, whose
hand-off scripts measure the top's model with the tiles as netlists (that
commit changes only `flow/handoff*`).
`make check-netlist-bench` passed on the same build (64.000 operands a cycle,
a result latency of 13 cycles) at its second try; the first stopped when
its Verilator build ran past its 40-minute limit beside the sign-off.
Later commits add `test=age_order` to the testbench (commit 837568a, run in
CI and not in run 018), make the matrix packed, change the top's global
placement, and change the records and documents.

Commit 7a482cb declares the matrix as a packed array, which synthesis maps to
registers with the RTL's names; on that commit's synthesized netlist, linked
alone, the sign-off command's `rtl` check passes its registers item.
Two clean `make signoff` runs since did not finish: run 019 (commit 9a4ae30)
missed setup by 779.0 ps after the top's ECO, through buffers that
timing-driven global placement left far from their nets, and in run 020
(commit 8ff03fb, which keeps none of those buffers) the top's detailed
routing still had 294 violations after 16 iterations.
Commits 8ff03fb and e397541 change the top's global placement for these
(`runs/019_placement_buffers.rst`, `runs/020_top_routing.rst`); in a trial at
e397541's setting the top routed clean, with +47.0 ps of setup and +5.7 ps
of hold on its extracted parasitics ahead of the ECO, which routed clean.
Run 021, the clean `make signoff` of commit 62525c7 (which repairs the
shift mode's scan nets in a second round on the extracted stage), took 150.4
minutes and signed off the tile again (**SIGNOFF PASS**, 27 checks, figures
equal to run 018's), but not the top (`runs/021_release_run.rst`):
the shift repair's second round resized a locked buffer in place, which
then overlapped a tap cell (the placement check's `legal` item); the top's
sign-off was killed by the kernel for lack of memory after 12 checks, with
trials started by hand beside it; and the own check `check-xprop` could not
compile the packed age matrix in Icarus.
The top's timing passed in it: +47.0 ps of setup and +5.7 ps of hold.
The sign-off command, run again on run 021's build for the top alone, passed
28 checks (rtl, drc, lvs, ir, bench and mutants among them) and failed the
placement check and the record check, whose wire length differs from the
figures that run 018 recorded.
Commit db6da85 legalizes resized cells in the ECO and checks the placement;
from run 021's routed top it passed the placement and timing groups.
Commit 54dfc9c declares the matrix as one vector that Icarus elaborates,
which changes the top's synthesized netlist, so the top is laid out again
from that commit; in a trial of it (trial 22, run 021's record) the top
routed clean, with +141.9 ps of setup and +4.8 ps of hold on its extracted
parasitics ahead of the ECO.
No clean `make signoff` has signed off the top since release 1.3 (run
016), so the top of the present RTL is not signed off.

The RTL was frozen at commit fa16e0e.
The scheduler's choice was changed after the freeze, at commit b40beab, for
the failing tests `test=out_of_step` and `test=skipped_cycles`: it now
chooses the open slot whose reduction started first, so that links that
deliver out of step fall back into step.
Commits 7a482cb and 54dfc9c change only the declaration of the scheduler's
age matrix, for the `rtl` check of run 018 and `check-xprop` of run 021.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Every figure comes from run 018, the release run at commit c4c0f2b, unless
the last column names another run.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, from the
sign-off command's whole runs.

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Compute clock, setup, func and shift | 850 MHz (1.176 ns) at SS | tile +19.9 ps; top +28.4 ps | 018 |
| Hold, every corner and mode | no negative slack | tile +4.3 ps; top +7.2 ps (func and shift) at FF | 018 |
| Slew, every pin | 320 ps at SS | met at both levels (top's worst 277.3 ps) | 018 |
| Fabric clock | 500 MHz | met (crossings bounded at 1.0 ns) | 018 |
| Throughput, links in step | 64 operands a cycle | 64.0 on the RTL and on each level's final netlist; 64.000 on both final netlists together | 018, bench test=workload; check-netlist-bench |
| Throughput, links out of step | 64 operands a cycle, or what the links offer | 63.909 with link 1 three cycles late; 63.222 of 63.371 offered with 1% of each link's cycles skipped; 63.959 after a 33-cycle pause of one link | 018, bench test=out_of_step, test=skipped_cycles, test=pause |
| Latency, last contribution to result | 14 cycles at most | 13 (also in each test above) | 018, bench test=workload |
| Wait of a link's oldest entry | none (no starvation) | 132 choices at most by the rule; 131 cycles longest in test=starvation | 018, bench test=starvation |
| Tile cells | about 28,000 (56,000 at most) | 28,577 at synthesis, 34,063 routed | 018 |
| Top's own cells | about 14,000 (28,000 at most) | 7,606 at synthesis, 14,761 routed | 018 |
| Slots per lane | 2 to 5, nearest 28,000 cells | 4 | 001 |
| Tile utilization | 58% | 58.4% | 018 check-utilization |
| Channels between tiles | 12 um at most | 9.9 um | 018 check-utilization |
| Die outline | 189,972 um2 at most (goal) | 1,009.2 x 181.4 um, 183,101 um2 | 018 goals |
| Tile outline | 8,883.4 um2 at most (goal) | 8,808.7 um2 | 018 goals |
| Clock insertion, `clk` pin to any register | 595 ps at SS | 543.5 ps | 018 check-skew |
| Clock skew, array / inside the tile | 100 ps / 60 ps | array 85.7 / 61.2 / 53.0 ps at SS / TT / FF; tile 41.0 ps | 018 check-skew, tile sign-off |
| Static IR drop | 3% per rail (top 2.5%, tile 0.5%) | tile 0.37%; top 2.16% on VDD and on VSS | 018 |
| SLVT share | 25% of cells at most | 1.75% | 018 check-slvt |
| Line and branch coverage | 90% | 100% / 100% at both levels | 018 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 90% (mutant 95 of the scheduler survived; with `test=age_order`, 96.7% / 95% in a mutant run of the sign-off command at commit 837568a); tile 100% / 85% | 018 |
| Stall path, flat across both levels | positive slack | +317.1 ps into tile 15 at SS | 018 check-flat |
| Flat hold across both levels | no negative slack | +19.2 ps at SS, +5.1 ps at FF | 018 check-flat |
| Hand-off model against flat timing | 8 ps | 1.4 / 0.9 / 0.7 ps at SS / TT / FF | 018 build, make handoff at 8eadfeb |
| Power on the workload (TT) | none | tile 13.1 mW; top 217.4 mW (210.4 mW the 16 tiles) | 018 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the timing budgets, the integration notes, the design review table with
  its sixth review of the scheduling rule, and the release notes
  (`doc/release.rst`).
- The reference model (`model/`) and its generated special-value cases.
- The RTL of both levels, frozen at commit fa16e0e, with the scheduler's
  choice by age after the freeze (commit b40beab) and the declaration of its
  age matrix changed twice (commits 7a482cb and 54dfc9c).
- The self-checking testbench, with 100% line and branch coverage
  at both levels, including the scheduling tests `test=out_of_step`,
  `test=skipped_cycles`, `test=pause` and `test=starvation`, which ran inside
  the release run's sign-off of the top, and `test=age_order`, added after
  it and run in CI.
- The flow of both levels to GDS by make: synthesis with every flop named
  after its register, floorplan, pins, power grid with straps and stacks of
  its own in the margins, scan, placement with a buffer at every port of the
  top in rows over and under the tiles, the designed broadcast bus, SLVT
  clock trees, global routing with M6 closed under the top's M8 straps and
  double spacing on the top tree's trunk and legs, detailed routing, hold
  repair in both modes at every stage, an ECO on the routed database (one
  procedure for both levels and the top's shift mode), fill, final views,
  GDS, and the tile's abstracts written one corner a session at the top's
  clock slew with derated check arcs.
- `make signoff` as one command from a clean checkout, its three parts side
  by side (run 018, 243.2 minutes).
- The sign-off of the tile: **SIGNOFF PASS** for `rre_tile` from one clean
  `make signoff` at commit c4c0f2b (run 018), with the lock check passing and
  every own check passing in the same make.
- Scan, the four-state check (the whole RTL, the tile's RTL, the top's RTL
  with the tile's netlist, and both netlists), flat timing, clock skew,
  utilization and the SLVT share (run 018).
- `make handoff`, which writes the views for the chip team with a manifest.
  The top's Liberty, a late and an early library a corner, is measured with
  every tile as its netlist and SPEF, and each corner is compared with flat
  timing of both netlists (run 018's build: largest difference 1.4 ps, at SS).
- The workload at 64 operands a cycle and bit-exact results under random
  egress backpressure on the RTL and on the final netlists: the sign-off
  command runs both tests on each level's final netlist (the other level as
  RTL), and `make check-netlist-bench` passed on run 018's two final netlists
  together.
- The equivalence proofs of the mutant survivors (`make check-mutants-equiv`):
  mutants 1 and 104 of the top's draw (104 was 105 in run 018's draw), and
  105 and 109 of the tile's, are
  proved equivalent; mutant 95 of the tile's draw is proved equal wherever
  the interface defines `egr_data`. Mutant 90 of both draws and the tile's
  92 are caught by the bench, and the top's 95 by `test=age_order`.

Open (see `signoff/pending` and the records of runs 016, 018, 019, 020 and 021):

- The top is not signed off. In run 018 its `rtl` check failed: 73 of 1,071
  registers' next states differ from the RTL, because synthesis took the
  scheduler's age matrix (`older`, an unpacked array written bit by bit) for
  a memory and mapped it as two words of eight bits, so 17 registers of the
  RTL and 28 of the final netlist have no partner, and every register that
  the choice feeds differs in the proof. Every other check of the top
  passed, the bench passed on the final netlist, and the final netlist is
  proved equal to the synthesized one. Commit 7a482cb declares the matrix
  packed (sixteen flops named as in the RTL), and the check passes its
  registers item on that commit's synthesized netlist. The layout of run 019
  at commit 9a4ae30 missed setup by 779.0 ps after its ECO and stopped there
  (see above), and run 020 at commit 8ff03fb did not finish the top's
  detailed routing. Run 021 at commit 62525c7 failed the top's placement
  check on one buffer that the ECO resized in place, and the own check
  `check-xprop` on the RTL (see above). The top stays open until a clean
  `make signoff` at commit 54dfc9c or later passes.
- Mutant 95 of the tile's draw (the leading-one stage's enable without its
  reset) survives: it changes `egr_data` only from a compute reset to the
  first result, where the interface leaves `egr_data` undefined, so no test
  written from the interface can catch it. `make check-mutants-equiv` finds
  the difference and proves every output equal wherever `egr_data` is
  defined.
- Timing on the tile's views and flat timing agree within 2 ps on every port
  group in the top's own logic, but not on the groups whose worst path
  leaves or enters a tile: in run 016, egress and refill out differed by up
  to 32.4 ps of hold at SS and 14.9 ps at FF, the ingress hold at FF by 2.3
  ps, and the scan groups' setup by 325 to 531 ps, so `make
  check-port-timing` failed at both corners in both modes. It was not run on
  run 018's build. The cause is the tile's views, which give each output one
  clock-to-output arc (see Known weaknesses). The top's hand-off model no
  longer rests on these views.

Known weaknesses, not yet mended:

- `make ci` does not run `check-xprop`, so an RTL that Icarus can't
  compile lands unnoticed until the next `make signoff`: the packed age
  matrix of commit 7a482cb did, until run 021.
- The ECO's shift session times a net that its repair creates with no wire
  parasitics, so a second round on the extracted stage repairs what the
  first left (run 021: one buffer). A third round is not run; a miss left
  by the second would show only in the sign-off command's `electrical`
  check.

- The coverage measure counts few branches (169 at the top), so 100%
  says little about the adders and shifters.
- The gated strip branch of the top's tree (`pipeline_clk`, 450 registers)
  has a sixth level since the scheduler change and arrives about 24 ps after
  the free branch at the tree stage (7 ps before). Global route inserts
  1,680 hold buffers (673 in run 016), and the array's clock skew at SS rose
  from 59.2 to 85.7 ps (limit 100 ps). The cause of the extra level was not
  traced.
- The tile's Liberty views give each output one clock-to-output arc, which
  lies above both the latest and the earliest path of the tile's netlist.
  Timing on the views is therefore pessimistic for setup and optimistic for
  hold on paths out of a tile (egress and refill out). `make
  check-port-timing` fails there, and the flat hold check (`make
  check-flat`) and the flat-measured hand-off model are what cover those
  paths. The views' scan setup is 325 to 531 ps pessimistic against flat
  timing (run 016); why was not traced.
- The hand-off model and its check read the design flat through the same
  scripts, so an error of that reading would not show in the check. The
  model's clock tree path arcs are not compared.
- The top's hand-off model lumps the 27 fF of `scan_en`, so its hold check
  on `scan_en` alone is about 7 ps optimistic at SS with the BUFx4 driver,
  just inside the model check's 8 ps.
- Links that send the same slots in different orders issue at most two
  links together, so they reach 32 operands a cycle; the interface claims
  throughput only for links that send the same slot sequence.
- The top's placement is fragile. From one floorplan, timing-driven global
  placement gave -50.0 ps (run 018), -1,839.5 ps (run 019, stray buffers)
  and, without its buffers, a cone packed too tightly to route (run 020).
  No margin of the strip's placement against such swings is measured.
- The tree's height over the tiles is set 6 um above the clock pin, not from
  the open M6 band between the straps, so a grid whose M8 pitch fell below
  about 10.7 um would close M6 under the tree. `make check-clock-wires`
  fails on that case, but it is not part of `make signoff`.
- The trunk and legs keep the minimum width, because the kit's width table
  has no double width; a width of 0.16 um was not tried.
- The cause of run 008's detour of double-spaced clock nets round the tiles
  was not found; the detour does not happen on the current placement.
- The grid generator drops a margin strap of 0.72 or 0.96 um within about
  0.5 um of a tile without a message; the grid script checks the built
  straps, but the cause was not found.
- The whole-RTL four-state check compiles renamed copies of the tile's
  modules, one a lane, rather than the RTL files as written; each lane's
  module and scope counts are checked against the tile compiled alone.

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
It took 64.6 minutes with `CI_CORES=6` from a clean clone of commit 54dfc9c
with an empty HOME (`.ci/run`), beside trials of the top's layout and a
sign-off run; the two benches' Verilator builds and the top's mutants set its
time.
Later commits change only the records and documents.

## Building

`build/` holds every result and is not committed; make it a link to a folder
of your own if you like.
A stage is rebuilt when the content of its inputs changes.

| Target | What it builds |
|---|---|
| `make tile-place`, `make top-place` | a level through placement |
| `make tile-gds`, `make top-gds` | a level's routed final database, netlist, parasitics and GDS |
| `make tile-abstract` | the tile's LEF and Liberty views, from the routed tile |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks, side by side (`SIGNOFF_FLAGS=--record` records the figures) |
| `make check-own` | the project's own checks on the final views of both levels |
| `make check-netlist-bench` | the testbench's workload and backpressure tests in Verilator on both final netlists together |
| `make check-mutants-equiv` | the equivalence proofs of the mutant survivors |
| `make check-port-timing` | the top's port groups on the tile's views against flat timing, after `make check-own` |
| `make check-clock-wires` | the top tree's wires by layer, V6 cuts, M6 under straps and tile clock arrivals |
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
