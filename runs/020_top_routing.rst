Run 020: the top's detailed routing after the placement mend
============================================================

Run 020 was the release run of commit 8ff03fb: a clean checkout, with
``build/`` pointing to an empty folder and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--record`` at the default 8 threads.
It was stopped by hand after 104 minutes, in the top's detailed routing,
because it could no longer finish within the working session.
Neither level was signed off in it.

The tile's build repeated run 019's, and its sign-off had passed 20 checks
when the run was stopped (lock, placement, size, structure, design, equiv,
lvs, parasitics, electrical, slack, corners, grid, crossings, routing,
constrained, exceptions, clocks, sdc, rtl, bench); the others had not
reported.

The top's stages
----------------

=========================================================  =============  ================  ============
Stage                                                      Run 018        Run 019           Run 020
=========================================================  =============  ================  ============
placement, setup (ps)                                      -50.0          -1,839.5          +23.2
clock tree, setup / hold (ps)                              -39.7 / +5.4   -1,789.7 / +3.8   +6.9 / +5.0
global route, setup / hold (ps)                            +12.8 / +10.0  -1,103.7 / +10.0  +7.7 / +10.1
hold buffers of global route                               1,680          2,150             1,349
gated strip branch after the free branch, tree stage (ps)  24.4           1.6               11.3
=========================================================  =============  ================  ============

Global route had no overflow.
At global route the worst setup path runs from the input ``ing2_valid`` into
``link_gen[2].ingress.outstanding[3]`` (+7.7 ps); the completion stage's
paths follow at +11.5 ps.

Detailed routing
----------------

The router's violations after each iteration:

.. code-block:: text

   run 018: 2658 619 498 45 29 29 0
   run 019: 2409 443 367 19 0
   run 020: 3879 1745 1564 741 593 414 387 386 386 352 343 343 313 305 295 294

Run 020 had 294 violations after 16 iterations and 55 minutes (short,
end-of-line keep-out and spacing on M2 to M4), where runs 018 and 019 routed
clean in about 17 minutes.
The router's report of where the violations lie was not written, since the
stage was stopped.

Cell area in squares of 5 um of the top's global-route database, taps
included, shows where the placement changed:

========================  ==========================  ============
Build                     Densest square              Its density
========================  ==========================  ============
run 018                   x 30 to 35, y 95 to 100 um  0.70
run 020                   x 25 to 30, y 95 to 100 um  0.83
========================  ==========================  ============

In a square of 15 um round that point, run 020 holds 1,384 logic cells and
56 flops at placement, against 1,088 and 20 in run 018, whose global
placement had spread them with its kept buffers.
Without those buffers, timing-driven placement packs the completion stage's
cone more tightly than the router can wire.
That the violations lie in this square is an inference from the density; it
was not read from the router.

Trials of global placement
--------------------------

Each trial ran the top's stages from run 020's power grid database, with run
020's tile, at 7 threads, with commit 8ff03fb's setting kept.

=================================================  ==========  ===============
Change to the top's global placement               Placement   Densest square
=================================================  ==========  ===============
none (run 020)                                     +23.2 ps    0.83
R. routability-driven as well                      +30.2 ps    0.66
D. target density 0.5 instead of 0.65              -88.2 ps    0.66
=================================================  ==========  ===============

Trial R's routability stage inflated cells by 58.5% of their area in two
rounds, met its congestion target of 1.01 (0.94), and then fell back on
divergence to iteration 371 at an overflow of 0.152.
Trial D was stopped after placement.

Trial R went on through the tree, global route and detailed routing:

=================================  ================  ================
Stage                              Run 020           Trial R
=================================  ================  ================
placement, setup (ps)              +23.2             +30.2
clock tree, setup / hold (ps)      +6.9 / +5.0       +18.6 / +3.6
global route, setup / hold (ps)    +7.7 / +10.1      +12.6 / +9.6
hold buffers of global route       1,349             1,452
densest square at global route     0.83              0.69
detailed route                     294 violations    0 violations after
                                   after 16          4 iterations,
                                   iterations,       12.5 minutes
                                   stopped
route stage, setup / hold (ps)     not reached       +13.0 / +9.6
antenna violations                 not reached       0
=================================  ================  ================

Trial R then ran the ECO stage at 8 threads, but only its first session
(``flow/eco.tcl`` and the extraction after it); the make flow's second
session, the shift mode's repair (``flow/eco_shift.tcl``), was left out.
On the routed database's extracted parasitics, before its repair, the top
had +47.0 ps of setup and +5.7 ps of hold, where run 018's same report gave
+28.4 and +7.2 ps; the ECO's route left no violation.
Its final stage ran too, and the sign-off command's timing group was run
on the result with its own output folder; the GDS, the other checks and the
own checks were not run.
Without the shift session, the electrical check failed on the top's scan
inputs:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 18 pins over; worst scan_in_15_port_buffer/Y 0.6407 ns (at most 0.32), scan_in_19_port_buffer/Y 0.6087 ns (at most 0.32)
         fail capacitance/shift/SS: 5 pins over; worst scan_in_27_port_buffer/Y 116 fF (at most 92.16), scan_in_21_port_buffer/Y 101.5 fF (at most 92.16)

Each ``scan_in`` port of a tile's chain has a BUFx2 beside its pin on the
die's west edge, and that buffer drives the whole wire to its tile, up to
830 um away.
The functional constraints hold the scan inputs at 0, so only the shift
session repairs these nets; in run 018 it resized 20 buffers.
A first attempt to mend the miss, a repair_design after the first session's
hold repair, stopped inside the ECO's incremental global route
(``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_08670_/Y' and net '_03080_'``) and was not committed.

The shift session was then run on trial R's ECO database at 4 threads.
It found 20 slew violations, resized 18 buffers and inserted 5 buffers on 2
nets, and its route left no violation.
On the new final database the timing group failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst wire9736/Y 0.3822 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst wire9736/Y 0.3822 ns (at most 0.32)

``wire9736`` is one of the inserted buffers, a BUFx2 that drives 265 um to
tile 5's ``scan_in[1]`` (57 fF, 3.8 kOhm once extracted).
The session times on the parasitics read from the extracted stage, and a
net that its repair creates has none there: after the repair, STA gave the
new nets no wire capacitance and their drivers 8 to 19 ps of slew, so
nothing showed the miss until extraction.
Commit 62525c7 adds a second round of the shift session on the stage
extracted again, which repairs only where slew, capacitance or hold still
fail and otherwise leaves the stage as it was.
On trial R, the second round started with 1 slew violation, 0 capacitance
violations and +5.1 ps of hold; with the session's 10% margins it resized
1 cell and inserted 4 buffers on 3 nets, and its route left no violation.
On the final database after it, the timing group passed all eight of its
checks, with +47.0 ps of setup and +5.7 ps of hold.

The router's violations after each iteration of trial R:

.. code-block:: text

   trial R: 2286 308 220 11 0

The gated strip branch arrived 5.0 ps after the free branch at the tree
stage.
Trial R's detailed routing ran at 7 threads, so the release run at 8 may
route differently.
Commit e397541 makes trial R's setting the top's.
