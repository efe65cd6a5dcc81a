# Taffrail-RRE

Taffrail-RRE is the reproducible FP32 reduction engine of one quadrant of a
many-core scientific processor.
Cores send vector contributions over four credit-based ingress links with
512-bit payloads.
Every FP32 operand is converted to an exact 320-bit integer, so each sum is
exact and the rounded result does not depend on arrival order.
The engine is a row of 16 hardened lane tiles (`rre_tile`) with the top's own
logic (`rre_top`) in a strip at the west end, built in ASAP7 at 850 MHz.

![Routed top level of run 023: the strip at the west end, 16 tiles and the clock tree's guides (cyan)](doc/images/rre_top_final.png)

## Where the block stands

This is release 1.5 (`doc/release.rst`), commit 29aba99, and every figure
below comes from its release run, run 023 (`runs/023_release_run.rst`): one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit on
an empty `build/`, at 8 threads, beside the locked limits, in 241.5
minutes.
`make handoff`, `make check-netlist-bench` and `make check-port-timing` ran
on that run's build.
Later commits change only the records and documents.

| Part | Verdict in run 023 |
|---|---|
| `rre_tile` | **SIGNOFF PASS**, 27 checks passed |
| `rre_top` | **SIGNOFF PASS**, 29 checks passed |
| own checks | PASS, all six |

Both levels are signed off from one clean run, with the lock check passing
at each.

The RTL was frozen at commit fa16e0e.
After the freeze, commit b40beab changed the scheduler's choice for the
failing tests `test=out_of_step` and `test=skipped_cycles`: it chooses the
open slot whose reduction started first, so links that deliver out of step
fall back into step.
Commits 7a482cb and 54dfc9c change only the declaration of the scheduler's
age matrix, for the sign-off command's `rtl` check and for Icarus.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, from the
sign-off command's runs.
"Run 023" means its `make signoff`; a named check is an own check of that
make, or a make target run on its build.

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Compute clock, setup, func / shift | 850 MHz (1.176 ns) at SS | tile +19.9 / +5241.3 ps; top +141.0 / +456.3 ps | 023 |
| Hold, every corner and mode | no negative slack | tile +4.3 ps; top +6.3 ps (func and shift) at FF | 023 |
| Slew, every pin | 320 ps at SS | met at both levels (top's worst 287.5 ps) | 023 |
| Fabric clock | 500 MHz | met (crossings bounded at 1.0 ns) | 023 |
| Throughput, links in step | 64 operands a cycle | 64.0 on the RTL and on each level's final netlist; 64.000 on both final netlists together | 023, bench test=workload; check-netlist-bench |
| Throughput, links out of step | 64 operands a cycle, or what the links offer | 63.909 with link 1 three cycles late; 63.222 of 63.371 offered with 1% of each link's cycles skipped; 63.959 after a 33-cycle pause of one link | 023, bench test=out_of_step, test=skipped_cycles, test=pause |
| Latency, last contribution to result | 14 cycles at most | 13 (also in each test above) | 023, bench |
| Wait of a link's oldest entry | none (no starvation) | 132 choices at most by the rule; 131 cycles longest in test=starvation | 023, bench test=starvation |
| Tile cells | about 28,000 (56,000 at most) | 28,577 at synthesis, 34,063 routed | 023 |
| Top's own cells | about 14,000 (28,000 at most) | 7,538 at synthesis, 15,007 routed | 023 |
| Slots per lane | 2 to 5, nearest 28,000 cells | 4 | 001 |
| Tile utilization | 58% | 58.44% | 023 check-utilization |
| Channels between tiles | 12 um at most | 9.936 um | 023 check-utilization |
| Die outline | 189,972 um2 at most (goal) | 1,009.2 x 181.4 um, 183,101 um2 | 023 goals |
| Tile outline | 8,883.4 um2 at most (goal) | 50.976 x 172.8 um, 8,808.7 um2 | 023 goals |
| Clock insertion, `clk` pin to any register | 595 ps at SS | 507.8 ps | 023 check-skew |
| Clock skew, array / inside the tile | 100 ps / 60 ps | array 62.4 / 52.1 / 52.4 ps at SS / TT / FF; tile 41.0 ps | 023 check-skew, tile sign-off |
| Static IR drop | 3% per rail (top 2.5%, tile 0.5%) | tile 0.37%; top 2.165% on VDD, 2.158% on VSS | 023 |
| SLVT share | 25% of cells at most | 1.75% (9,782 of 560,015 cells) | 023 check-slvt |
| Line and branch coverage | 90% | 100% / 100% at both levels | 023 |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%; tile 100% / 85% | 023 |
| Stall path, flat across both levels | positive slack | +320.9 ps into tile 15 at SS | 023 check-flat |
| Flat hold across both levels | no negative slack | +19.2 ps at SS, +5.1 ps at FF | 023 check-flat |
| Hand-off model against flat timing | 8 ps | 7.9 / 6.8 / 5.6 ps at SS / TT / FF, each the hold of `scan_in` | 023 build, make handoff |
| Power on the workload (TT) | none | tile 13.15 mW; top 217.24 mW (210.36 mW the 16 tiles) | 023 |

## Status

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the timing budgets, the integration notes, the design review table with
  its sixth review of the scheduling rule, and the release notes
  (`doc/release.rst`).
- The reference model (`model/`) and its generated special-value cases.
- The RTL of both levels (see above).
- The self-checking testbench, with 100% line and branch coverage at both
  levels, including the scheduling tests `test=out_of_step`,
  `test=skipped_cycles`, `test=pause`, `test=starvation` and
  `test=age_order`.
- The flow of both levels to GDS by make: synthesis with every flop named
  after its register, floorplan, pins, power grid with straps and stacks of
  its own in the margins, scan, placement with a buffer at every port of the
  top in rows over and under the tiles, the designed broadcast bus, SLVT
  clock trees, global routing with M6 closed under the top's M8 straps and
  double spacing on the top tree's trunk and legs, detailed routing, hold
  repair in both modes at every stage, an ECO on the routed database (one
  procedure for both levels, with two rounds in the top's shift mode and a
  placement check before each reroute), fill, final views, GDS, and the
  tile's abstracts written one corner a session at the top's clock slew with
  derated check arcs.
- `make signoff` as one command from a clean checkout, its three parts side
  by side, the top's sign-off after the tile's (run 023, 241.5 minutes).
- The sign-off of both levels: **SIGNOFF PASS** for `rre_tile` and for
  `rre_top` in run 023, with the lock check passing at each.
- The own checks of run 023: scan, the four-state check (the whole RTL, the
  tile's RTL, the top's RTL with the tile's netlist, and both netlists), flat
  timing, clock skew, utilization and the SLVT share.
- `make handoff`, which writes the views for the chip team with a manifest.
  The top's Liberty, a late and an early library a corner, is measured with
  every tile as its netlist and SPEF, and each corner is compared with flat
  timing of both netlists (run 023's build: largest difference 7.9 ps at SS,
  limit 8 ps).
- `make check-netlist-bench`: the workload and backpressure tests on run
  023's two final netlists together passed.
- The equivalence proofs of the mutant survivors (`make check-mutants-equiv`):
  mutants 1 and 104 of the top's draw and 105 and 109 of the tile's are
  proved equivalent; mutant 95 of the tile's draw is proved equal wherever
  the interface defines `egr_data`. Mutant 90 of both draws and the tile's
  92 are caught by the bench, and the top's 95 by `test=age_order`.

Open (see `signoff/pending` and the records in `runs/`):

- Mutant 95 of the tile's draw (the leading-one stage's enable without its
  reset) survives: it changes `egr_data` only from a compute reset to the
  first result, where the interface leaves `egr_data` undefined, so no test
  written from the interface can catch it. `make check-mutants-equiv` finds
  the difference and proves every output equal wherever `egr_data` is
  defined.
- `make check-port-timing` fails at SS and FF in both modes on run 023's
  build: timing on the tile's views is up to 32.7 ps optimistic for hold on
  egress out and 28.5 ps on refill out at SS (14.8 and 15.0 ps at FF), 4.5 ps
  pessimistic on ingress in, and 269 to 584 ps pessimistic for the scan
  groups' setup. The cause is the tile's views, which give each output one
  clock-to-output arc (see Known weaknesses). The top's hand-off model and
  the flat checks do not rest on these views.
- The hand-off model's hold check of `scan_in` is 7.9 ps optimistic at SS
  (6.8 at TT, 5.6 at FF) with the BUFx4 driver and 5 fF, 0.1 ps inside the
  check's 8 ps limit; the integration notes give the chip team that margin.

Known weaknesses, not yet mended:

- `make ci` does not run `check-xprop`, so an RTL that Icarus can't
  compile lands unnoticed until the next `make signoff` (commit 7a482cb did,
  until run 021).
- The ECO's shift session times a net that its repair creates with no wire
  parasitics, so a second round on the extracted stage repairs what the
  first left. A third round is not run; a miss left by the second would show
  only in the sign-off command's `electrical` check.
- In the flow's stages ahead of `final`, 120 nets of the broadcast bus share
  their buffer instances' names, so OpenSTA drops their SPEF internal nodes
  (STA-1652) and the ECO times them with partial parasitics.
  `flow/finish.tcl` renames them, so the final views and the sign-off
  command's extraction are not affected.
- The coverage measure counts few branches (169 at the top), so 100%
  says little about the adders and shifters.
- The gated strip branch of the top's tree (`pipeline_clk`, 450 registers)
  has a sixth level since the scheduler change, and arrived about 24 ps after
  the free branch at the tree stage of run 018 (7 ps before). Global route
  inserts 1,178 hold buffers (run 023; 673 in run 016). The cause of the
  extra level was not traced.
- The tile's Liberty views give each output one clock-to-output arc, which
  lies above both the latest and the earliest path of the tile's netlist.
  Timing on the views is therefore pessimistic for setup and optimistic for
  hold on paths out of a tile (egress and refill out). `make
  check-port-timing` fails there, and the flat hold check (`make
  check-flat`) and the flat-measured hand-off model are what cover those
  paths. Why the views' scan setup is so pessimistic was not traced.
- The hand-off model and its check read the design flat through the same
  scripts, so an error of that reading would not show in the check. The
  model's clock tree path arcs are not compared.
- The hand-off libraries are not byte for byte repeatable: from the same
  netlists and parasitics, runs 022 and 023 wrote the two check groups of
  `scan_en` (on `clk` and on `hclk`) in the other order in the top's SS and
  TT libraries, with the same values.
- Links that send the same slots in different orders issue at most two
  links together, so they reach 32 operands a cycle; the interface claims
  throughput only for links that send the same slot sequence.
- The top's placement is fragile. From one floorplan, timing-driven global
  placement gave -50.0 ps (run 018), -1,839.5 ps (run 019, stray buffers),
  a cone packed too tightly to route (run 020, without its buffers) and
  +78.9 ps (run 023). No margin of the strip's placement against such swings
  is measured.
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
- `make doc/images/rre_top_final.png PICTURE_STAGE=final` in run 022's clone
  started to rebuild the tile's global route, for a reason not traced; the
  committed picture was drawn by the picture scripts run directly on run
  022's final top, and drawn again from run 023's it is byte for byte the
  same.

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
It passed in 74.2 minutes at the default `CI_CORES` from a clean clone of
commit de0f7cc with an empty HOME (`.ci/run`), on an otherwise idle machine,
and in 64.8 minutes with `CI_CORES=6` at commit f2049da, beside a release
run; the two benches' Verilator builds set its time.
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
