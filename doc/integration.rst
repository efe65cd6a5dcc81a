Taffrail-RRE integration notes
==============================

The processor carries four Taffrail-RRE engines, one for each quadrant of 64
cores.
Each engine is one hard block (``rre_top``), a row of 16 lane tiles
(``rre_tile``) with the logic of the top in a strip at its west end.
The NoC router row lies north of the block, and the east edge abuts the
engine of the next quadrant.
This guide gives you what you need to place the block in the chip, clock and
supply it, connect its neighbours and test it.
The behaviour at the ports and registers is specified in *Taffrail-RRE
interface*, and the floorplan and clocking in *Taffrail-RRE specification*.

The figures in this guide come from release 1.0 and its release run, run
010, unless they name another run.

Outline and pins
----------------

=====================================  ==========================
Figure                                 Value (run 010)
=====================================  ==========================
die                                    1,009.152 x 181.44 um
tile, placed 16 times in R0            50.976 x 172.8 um
strip at the west end                  40.176 um wide
channels between tiles                 9.936 um
margin over and under the tiles        4.32 um
signal layers                          M1 to M7, over the tiles
                                       M6 and M7 only
supply mesh                            M8 and M9
=====================================  ==========================

Every signal pin is 0.024 by 0.24 um, with its centre 0.12 um inside the die
edge.
The pins of the north and south edges are on M5 and those of the west edge on
M4.
The east edge has no pins.

=====  ==============================================  =====
Edge   Pins                                            Count
=====  ==============================================  =====
north  ingress links, ``refill_out``                   2,672
south  egress link, ``refill_in``                      1,094
west   clocks, resets, AHB-Lite, ``irq``, scan         188
east   none                                            0
=====  ==============================================  =====

Each data pin sits straight over or under the tile pin that it connects to,
so lane k of ``ingL_data`` and ``egr_data`` and bits 36k+35:36k of the refill
bus are over or under tile k.
The control pins of the links are over and under the strip.
The table below is generated from the database of run 011 by ``make
pin-table``, and is the same for run 010.

.. include:: pins_rre_top.rst

Clocks and clock latency
------------------------

``clk`` (850 MHz) and ``hclk`` (500 MHz) are asynchronous to each other.
Both must run while either reset is asserted.
``clk`` enters at mid-height of the west edge, and a balanced tree in the
channels takes it to every tile.
Its trunk and legs run on M6 and M7 with double spacing, and M6 under the
block's M8 straps holds no wire.

The port budgets below count from the mean clock arrival at the engine's own
registers, not from the ``clk`` pin.
Your clock tree must therefore treat the engine's ``clk`` and ``hclk`` pins
as sinks with the insertion delays of this table, so that the registers of
the routers, the egress receiver and the AHB-Lite master are clocked with
that mean.

=====  ==================  ==================  ==================
Clock  SS, 0.63 V, 100 C   TT, 0.7 V, 25 C     FF, 0.77 V, 0 C
=====  ==================  ==================  ==================
clk    490.9 ps            387.9 ps            332.1 ps
hclk   67.5 ps             50.4 ps             40.6 ps
=====  ==================  ==================  ==================

These are the sign-off command's ``clock_arrival`` figures of run 023
(``clock_arrival_clk_func_SS_ns`` and the rest in
``build/signoff/rre_top/report.json``), the same in both modes.
Each is the mean over the registers of the strip, midway between the early
and the late arrival with the 5% derates.
The header of each hand-off constraint file repeats the figure of its corner.

The registers of the array spread over 62.4, 52.1 and 52.4 ps at SS, TT and
FF, and the latest is clocked 507.8 ps after the ``clk`` pin at SS (run 023,
``check-skew``, extracted parasitics, no derates).
The clock tree path of ``clk`` in the top's Liberty model gives the earliest
and the latest register arrival of the flat block with the 5% derates
(407.1 and 533.2 ps at SS, rising, on run 023's build).
Balance against the mean above, not against either end.

Port timing
-----------

The block is closed against these delays, in ps after the mean clock arrival
of the port's clock.
For an input, the delay is the latest time at which your data may change at
the pin.
For an output, it is the time that your side may take from the pin to its
capture register, setup included.

================================================  =====  =====  ======
Ports                                             Clock  Input  Output
================================================  =====  =====  ======
``ingL_valid``, ``ingL_head``, ``ingL_data``      clk    530
``ingL_credit``                                   clk           530
``egr_valid``, ``egr_head``, ``egr_data``         clk           470
``egr_credit``                                    clk    470
``refill_in``                                     clk    590
``refill_out``                                    clk           530
AHB-Lite inputs                                   hclk   1,000
``hrdata``, ``hreadyout``, ``hresp``, ``irq``     hclk          1,000
``scan_in[32:0]``, ``scan_out[32:0]``, shift      clk    4,000  4,000
``scan_in[33]``, ``scan_out[33]``, shift          hclk   4,000  4,000
================================================  =====  =====  ======

The engine keeps the rest of the period less the setup uncertainty of 35 ps
on ``clk`` and 60 ps on ``hclk``.
For example, an egress output is at its pin no later than 1,176 - 35 - 470 =
671 ps after the mean.
Every minimum delay is 0.
An input must therefore not change before the mean clock arrival, and an
output may change from the mean on, so your capture registers must need no
more hold than that.
The hold uncertainty is 8 ps on both clocks, and cell and net delays are
derated by 5%, early and late.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints and
every output loaded with 5 fF, so a weaker driver or a larger load takes
from the budgets above.

``rst_n`` and ``hresetn`` are asynchronous and need no timing to your clocks.
Each enters a two-flop synchronizer, and its path into the first stage is
bounded to 1,000 ps.
The paths between ``clk`` and ``hclk`` inside the block are bounded the same
way (see *Timing budgets*, section Crossings and resets).

Resets and link ends
--------------------

The minimum length of the compute reset ``rst_n`` is 16 cycles of ``clk``
and 6 cycles of ``hclk``, whichever is longer.
The minimum length of the fabric reset ``hresetn`` is 8 cycles of ``hclk``
and 8 cycles of ``clk``, whichever is longer.
A fabric reset alone leaves the compute side and its links running.

The compute reset must also reset the link ends of the four routers and of
the egress receiver.
Otherwise the credit counts at the two ends of a link disagree after a
compute reset alone, and the link either hangs or overruns its queue.
Flits in flight when the reset is asserted are lost, and so are the
reductions in progress.

Count as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is
sampled high.
The engine ignores ``ingL_valid`` and ``egr_credit`` up to and including
edge 16, and returns its first ``ingL_credit`` in the cycle after edge 17.

==================  ============================================================
Link end            Rule
==================  ============================================================
router              out of reset by edge 16, and holds no credit until the first
                    ``ingL_credit``
egress receiver     out of reset by edge 16, and may raise ``egr_credit`` from
                    the cycle after edge 16 on
==================  ============================================================

A link end that leaves reset later can lose a credit for good.
The egress receiver must not hold more than 16 unused credits at the engine.

The 576-bit refill bus of the L2 crosses the block from south to north and is
registered once in the tiles.
It leaves on ``refill_out`` in the cycle after it enters on ``refill_in``,
also during the compute reset, and you must count that cycle in the latency
of the refill path.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, at the kit's 0.7 V.
Its tiles have M1 and M2 rails and M5 straps, which the top joins by via
stacks to its mesh of 2.0 um straps on M8 and M9.
Each rail has a strap every 11.88 um on M8, with one pair astride the tiles'
mid-height, and every 6.25 um on M9.
The margins over and under the tiles carry one 0.5 um M8 strap of each rail.
The M8 and M9 straps run to the block's edges (``VSS`` on M8 from 0.07 um),
so your own M8 and M9 must keep 1 um clear of the block's outline.

The static IR drop was signed against one source point for each rail every
50 um on the M9 straps.
The points stand in columns 50 um apart, centred on the die, on the M9 strap
of the rail beside each column, at three heights 50 um apart (40.72, 90.72
and 140.72 um from the south edge), 60 points a rail.
``flow/pdn_top.tcl`` writes these points with the grid, and
``signoff/rre_top.sources.toml`` holds them for the sign-off command.
The bumps of the chip must feed the mesh at these points or more densely.
The limit is 3% of static drop on each rail.
The tile drops 0.37% and the top 2.17% on ``VDD`` and 2.16% on ``VSS``
(run 010), within the split of 0.5% and 2.5%.
On the workload the block takes 218.1 mW at TT, 210.4 mW of it in the tiles
(run 010).

Scan and test
-------------

Scan is full, with every flip-flop in a chain except the first stage of each
synchronizer.
``scan_en`` is the shift enable of every scan flop and the test enable of
every clock gate, and it must be low in functional mode.
In the shift mode both clocks run at 100 MHz.
Capture is the functional mode, timed at the functional clock rates.
A chain stays in one clock domain.

=========  ======  ===============================  ======  =========
Chain      Clock   Registers                        Flops   Polarity
=========  ======  ===============================  ======  =========
2k         clk     tile k, for k = 0 to 15          2,976   true
2k+1       clk     tile k, for k = 0 to 15          2,977   inverted
32         clk     compute registers of the strip   976     true
33         hclk    fabric registers of the strip    59      inverted
=========  ======  ===============================  ======  =========

The kit's scan flop has only an inverted output, so a chain with an odd
number of flops shifts out the complement of what was shifted in.
The lengths are those of run 010, and the project's scan shift check passed
on both levels.
A full load takes 2,977 shift cycles.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the final
views of both levels, with a ``MANIFEST`` that gives each view's make target,
the commit and a SHA-256.
*Taffrail-RRE release notes* say how to build them.

==================================  ============================================
View                                Contents
==================================  ============================================
``rre_top.gds``                     the block with its 16 tiles and all cells
``rre_top.lef``                     the outline, signal pins, supply pins and
                                    obstructions of the block
``rre_top_{ss,tt,ff}.lib``          the timing model of the block at each corner,
                                    with the late arcs, for setup
``rre_top_{ss,tt,ff}_min.lib``      the same with the early arcs, for hold
``rre_top.v``                       the final netlist, with 16 instances of
                                    ``rre_tile``
``rre_top_{ss,tt,ff}.spef``         the parasitics of the top's own nets
``rre_top_{func,shift}_*.sdc``      the constraints of each mode at each corner
``rre_tile.gds``, ``.lef``, ``.v``  the tile's layout, abstract and netlist
``rre_tile_{ss,tt,ff}.lib``         the tile's timing model at each corner
``rre_tile_{ss,tt,ff}.spef``        the parasitics of the tile's nets
==================================  ============================================

What the abstracts model
~~~~~~~~~~~~~~~~~~~~~~~~

The LEF of the top gives every signal pin and every supply shape as a pin,
from the M1 rails to the M9 straps.
It obstructs every layer from M1 to M9 over the whole block except a strip
4.24 um wide along the east edge, which holds no shapes.
It has no antenna figures, so the nets that you route to the pins are not
checked against the block's gates.

The top's Liberty model is written from the routed layout and its extracted
parasitics, one corner a session, with every tile timed from its netlist and
SPEF (flat), not from the tile's views.
It holds the setup and hold arcs of every input and the clock-to-output arc
of every output, with the functional and the scan arcs together, and the
clock tree path of each clock.
It is written with no input driver, so that your drivers give the input
transitions.
The raw resets have setup arcs only, because their hold checks are cut, and
the combinational arc from ``hresetn`` to ``hreadyout`` is in the model
although the constraints cut it (see *Timing budgets*, section Crossings and
resets).
The bound of 1,000 ps on each crossing is not in the model, nor are power,
slew and capacitance limits.

The model comes as two libraries a corner, with the same pins and checks.
``rre_top_<corner>.lib`` holds the late clock-to-output arcs and is the
library for setup, and ``rre_top_<corner>_min.lib`` holds the early ones and
is the library for hold.
Read both (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``).
If you read only the first, your hold checks on the block's outputs can come
out up to 70 ps optimistic at FF.

Each setup and hold check is a table of the clock pin's transition by the
data pin's transition, at 5, 20, 50, 100 and 200 ps.
Each clock-to-output arc is indexed by the clock pin's transition and by the
output load, at 1, 5, 15, 40 and 100 fF.
The values are timed on the routed block from each port with the block's
derates (0.95 early, 1.05 late) and no uncertainty.
A setup check takes the late data against the early clock, and a hold check
the reverse, so the checks and the delay arcs already carry the 5%.
Give the instance a derate of 1.0, or the derate is counted twice, and add
your own uncertainty.

``make handoff`` compares each corner's model with flat timing of the top's
and the tiles' netlists and SPEF, port group by port group, with the
constraints' BUFx4_ASAP7_75t_L driver and a 5 fF load and again with a 120 ps
slew and a 30 fF load, and fails on a difference beyond 8 ps.
The model is measured on the same flat reading as the comparison, so an error
of that reading itself would not show.
On the release run's build the largest difference is given in *Taffrail-RRE
release notes*. On run 023's build it is the hold check of the ``scan_in``
group with the BUFx4 driver and 5 fF, where the model asks 7.9 ps less hold
than the netlists at SS (6.8 ps at TT, 5.6 ps at FF), so add 8 ps to the hold
of the ``scan_in`` pins, or time the block from its netlist, SPEF and
constraints where that margin is small.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics.
The top's SPEF covers only its own nets.
For flat timing, read the tile's SPEF into each of the 16 instances
(``read_spef -path``).

Constraints
~~~~~~~~~~~

The hand-off constraints are written by OpenSTA from the project's
constraints and load alone in any timer, with the netlist and the Liberty.
Each input and output delay counts from the clock pin of the register of the
top's own logic nearest the mean clock arrival of those registers
(``-reference_pin``), the same register in timing on the tile's views and in
flat timing.
That register differs from corner to corner, so each mode has one file a
corner.
The header of each file gives the mean arrival in ps and the register.
In a timer that does not take ``-reference_pin``, drop it and add the mean to
each such delay.
``make handoff`` checks every file in a fresh OpenSTA session against the
project's constraints, and fails on a warning or on a difference of more than
1 ps in the worst or total negative slack, setup or hold.

What was not analysed
---------------------

The block's sign-off checks cover static timing, slew and load, static IR
drop, DRC and LVS, and all of them passed at both levels in run 023.
The installed tools can't analyse crosstalk, electromigration or antennas in
this kit, so you must check these on the chip yourself.

================  ==========================================  ==========================================
Effect            What the block's analysis leaves out        What the block does against it
================  ==========================================  ==========================================
crosstalk         The timers have no signal-integrity mode.   The tree's trunk and legs at the top run
                  The SPEF holds coupling capacitance, but    on their own wire rule (section Clocks
                  OpenSTA counts it once to ground, with no   and clock latency), and every path keeps
                  Miller factor, and no glitch or noise       the 5% derates and a positive slack at
                  analysis was run.                           SS and FF.
electromigration  The kit's technology LEF states no          The mesh uses 2 um straps on M8 and M9,
                  current limits, and no tool here checks     and each stack is split into single cuts.
                  the current of signal, clock or supply      The static drop, which follows the same
                  wires against one.                          currents, stays under its limit.
antenna           The kit has no antenna rules, so the        The router's antenna repair runs in the
                  sign-off command reports the antenna check  flow, but with no rules it finds
                  as not applicable at both levels, and the   nothing to repair.
                  LEF gives no antenna figures on the pins.
dynamic drop      Only static IR drop was analysed.           Decap cells fill every gap in the rows.
================  ==========================================  ==========================================

You should therefore run your own crosstalk-aware timing on the block's
netlist and SPEF, and check the clock trunk, the tiles' clock pins and the
mesh's via stacks against your process's current limits, with the block's
supply current of about 300 mA on each rail.
Check antennas on the nets that you route to the block's pins, and inside the
block from its GDS if your process has antenna rules.

Open misses
-----------

Both levels are signed off: one clean ``make signoff`` at commit 29aba99
(run 023) gave SIGNOFF PASS for the tile and for the top, and every one of
the project's own checks passed in the same make.
The misses below stand in ``signoff/pending`` until they are mended.

Mutant 95 of the tile's draw, the leading-one stage's enable without its
reset, survives the testbench.
It changes ``egr_data`` only from a compute reset to the first result, and is
proved equal on every output wherever ``egr_data`` is defined, so you must not
use ``egr_data`` while ``egr_valid`` is low.

The tile's Liberty views give each output one clock-to-output arc, which
lies above both the latest and the earliest path of the tile's netlist.
Timing the block on those views is therefore pessimistic for setup and
optimistic for hold on the paths out of a tile, by up to 32.7 ps of hold at
SS and 15.0 ps at FF on ``egr_data`` and ``refill_out`` (run 023).
The block's own flat timing of both netlists passed on those paths, and the
top's model is measured on the netlists, but if you time the block on the
tile's views, allow that margin on the egress and refill outputs.
