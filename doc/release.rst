Taffrail-RRE release notes
==========================

Taffrail-RRE is handed to the chip team as one hard block, the top
(``rre_top``) with its 16 lane tiles (``rre_tile``), together with its
abstract, its constraints and the views of the tile.
How you place, clock, supply and test the block is in *Taffrail-RRE
integration notes*.

Each release below takes its figures from its own release run, unless a
row names another run.

Release 1.5
-----------

Release 1.5 is commit 29aba99.
Its release run, run 023, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, beside the locked limits,
and took 241.5 minutes.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS (27 passed)
``rre_top``                SIGNOFF PASS (29 passed)
own checks                 pass (all six)
=========================  ==============================

Both levels are signed off, with the lock check passing at each, and every
own check passed in the same make.
``make handoff`` (27 views, clean manifest), ``make check-netlist-bench``
(64.000 operands a cycle, a result latency of 13 cycles) and ``make
check-port-timing`` (failing, below) ran on the release run's build.

The scheduler chooses the open slot whose reduction started first, so links
that deliver out of step fall back into step: 63.909 operands a cycle with
one link three cycles late (32.191 with release 1.3's RTL), 63.222 of 63.371
offered with 1% of each link's cycles skipped, and 63.959 after a 33-cycle
pause of one link, with a result latency of 13 cycles in each; with the
links in step it takes 64 operands a cycle.
No link's oldest entry waits more than 132 choices.
The interface now gives a register write's ``clk`` window and bounds the
drain of a link that carries other slots (design review R39 and R40); neither
is tested directly.
The top's Liberty model is measured with every tile as its netlist and SPEF,
and its check compares it with flat timing of both netlists; the largest
difference is 7.9 ps at SS (limit 8 ps), on the hold of ``scan_in``, where
the model asks less hold than the netlists.

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func                       0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func / shift                0            +141.0 / +456.3 ps
top hold slack, FF, func and shift           0            +6.3 ps
top slew, SS                                 320 ps       met (287.5 ps)
clock insertion, SS (check-skew)             595 ps       507.8 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       62.4 / 52.1 / 52.4 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.165% / 2.158%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +320.9 ps
hand-off model against flat timing           8 ps         7.9 / 6.8 / 5.6 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 217.24 mW (210.36 mW the 16 tiles)
===========================================  ===========  =============================

Pending in release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - mutant 95 of the tile's draw
     - survives the bench
     - the leading-one stage's enable without its reset changes ``egr_data`` only from a compute reset to the first result, which the interface leaves undefined; proved equal wherever ``egr_data`` is defined
     - 023
   * - port timing on the tile's views against flat timing (``make check-port-timing``)
     - up to 32.7 ps of hold at SS and 15.0 ps at FF on egress and refill out; scan setup 269 to 584 ps
     - the tile's views give each output one clock-to-output arc, above both the latest and the earliest path of its netlist; the top's model and the flat checks do not rest on the views
     - 023

Release 1.4
-----------

Release 1.4 is commit c4c0f2b.
Its release run, run 018, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, beside the locked limits,
and took 243.2 minutes.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS (27 passed)
``rre_top``                SIGNOFF FAIL (28 passed, rtl failed)
own checks                 pass (all six)
=========================  ==============================

The tile is signed off, with the lock check passing, and every own check
passed in the same make.
The top is not signed off: its comparison of the final netlist with the RTL
failed, because synthesis mapped the scheduler's age matrix as a memory and
named its registers otherwise than the RTL (see the pending table).
Every other check of the top passed.
The scheduler chooses the open slot whose reduction started first, so links
that deliver out of step fall back into step: 63.909 operands a cycle with
one link three cycles late (32.191 with release 1.3's RTL), 63.222 of 63.371
offered with 1% of each link's cycles skipped, and 63.959 after a 33-cycle
pause of one link, with a result latency of 13 cycles in each.
No link's oldest entry waits more than 132 choices.
The tile's inputs are those of release 1.3, and its sign-off figures are
equal to them.
``make handoff`` wrote its views on run 018's build at commit 8eadfeb with a
clean manifest.
The top's Liberty is now measured with every tile as its netlist and SPEF,
and its check compares it with flat timing of both netlists, which finds the
old model up to 33.7 ps optimistic on the hold of ``egr_data`` and
``refill_out`` at SS.
The new model's largest difference is 1.4 ps at SS.
``make check-netlist-bench`` passed on the two final netlists
(64.000 operands a cycle, a result latency of 13 cycles).

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func and shift             0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func and shift              0            +28.4 ps
top hold slack, FF, func / shift             0            +7.2 / +7.2 ps
top slew, SS                                 320 ps       met (277.3 ps)
clock insertion, SS (check-skew)             595 ps       543.5 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       85.7 / 61.2 / 53.0 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.16% / 2.16%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +317.1 ps
hand-off model against flat timing           8 ps         1.4 / 0.9 / 0.7 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 217.4 mW (210.4 mW the 16 tiles)
===========================================  ===========  =============================

Pending in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - the top's comparison with the RTL (``rre_top:rtl:registers``)
     - 73 of 1,071 registers' next states differ
     - synthesis mapped the unpacked age matrix ``older`` as two 8-bit words, so its registers have no partner in the RTL; commit 7a482cb declares it packed; its layout in run 019 missed setup in the top's placement, mended in the flow at commit 8ff03fb, and it is not signed off
     - 018
   * - mutant 95 of the tile's draw
     - survives the bench
     - the leading-one stage's enable without its reset changes ``egr_data`` only from a compute reset to the first result, which the interface leaves undefined; proved equal wherever ``egr_data`` is defined
     - 018
   * - port timing on the tile's views against flat timing (``make check-port-timing``)
     - up to 32.4 ps of hold at SS on egress and refill out; scan setup 325 to 531 ps
     - the tile's views give each output one clock-to-output arc, above both the latest and the earliest path of its netlist; not run on run 018's build, and the top's model no longer rests on the views
     - 016
   * - two interface gaps of the sixth review (R39, R40)
     - not closed
     - no ``clk`` window for a register write against flits of the same slot; the drain test can't pass on a link that also carries a slot that keeps sending
     - none

Release 1.3
-----------

Release 1.3 is commit 2008af2.
Its release run, run 016, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, beside the locked limits,
and took 169.1 minutes.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS (27 passed)
``rre_top``                SIGNOFF PASS (29 passed)
own checks                 pass (all six)
=========================  ==============================

Both levels are signed off, with the lock check passing at each, and every
own check passed in the same make.
The whole RTL's four-state run now gives each lane its own copy of the
tile's modules and took 4.2 minutes, against 139 in run 013 and over 180 in
run 014.
The top's global routing closes M6 under the M8 straps and gives the tree's
trunk and legs double spacing, which took the array's clock skew at SS from
78.6 to 59.2 ps, the insertion from 584.1 to 507.1 ps and the hold buffers of
global route from 4,970 to 673.
The top's stages repeat byte for byte from the same inputs at 8 threads, its
port delays count from one reference register in timing on the views and
flat, and every flop of its netlist carries its register's name.
The tile is byte for byte that of release 1.2.
``make handoff`` wrote its views on run 016's build with a clean manifest,
including the top's Liberty as a late and an early library a corner, whose
largest difference from the netlist is 7.0 ps (SS), and ``make
check-netlist-bench`` passed on its two final netlists (64.000 operands a
cycle, a result latency of 13 cycles).

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func and shift             0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func and shift              0            +69.5 ps
top hold slack, FF, func / shift             0            +7.6 / +7.6 ps
top slew, SS                                 320 ps       met (284.4 ps)
clock insertion, SS (check-skew)             595 ps       507.1 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       59.2 / 39.9 / 42.1 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.16% / 2.16%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +322.7 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 216.8 mW (210.4 mW the tiles)
===========================================  ===========  =============================

Pending in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - mutant 95 of the tile's draw
     - survives the bench
     - the leading-one stage's enable without its reset changes ``egr_data`` only from a compute reset to the first result, which the interface leaves undefined; proved equal wherever ``egr_data`` is defined
     - 016
   * - port timing on the tile's views against flat timing (``make check-port-timing``)
     - up to 32.4 ps of hold at SS on egress and refill out; scan setup 325 to 531 ps
     - the tile's views give each output one clock-to-output arc, above both the latest and the earliest path of its netlist; the groups in the top's own logic agree within 0.5 ps
     - 016

Release 1.2
-----------

Release 1.2 is commit d35d53d.
Its release run, run 013, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, beside the locked limits,
and took 251.1 minutes.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS (27 passed)
``rre_top``                SIGNOFF PASS (29 passed)
own checks                 pass (all six)
=========================  ==============================

Both levels are signed off, with the lock check passing at each, and every
own check passed in the same make, the four-state check on the whole RTL
included.
Release 1.2's own checks did not pass on a second clean run (run 014, at
commit 533c994): both levels gave SIGNOFF PASS again, but the whole RTL's
four-state compile ran past its 180-minute limit, after 139 minutes in run
013, so the check's pass in run 013 does not repeat.
The design, the flow and the constraints are those of release 1.1; the tile
is byte for byte the same, and the top's final netlist too.
Commits after d35d53d change only the testbench, which gained
``test=abort_traffic``, the mutants' equivalence table and the records.
The sign-off command's function checks (bench, coverage, gate-level
simulation and mutants) passed with the new test at both levels on run 013's
netlists at commit bb5d82b.
``make handoff`` wrote its 24 views from the clean checkout of commit d35d53d
on run 013's build, with a clean manifest, and every constraint file matched
the project's constraints within 1 ps.
``make check-netlist-bench`` passed on run 012's two final netlists, which
equal run 013's: 64.000 operands a cycle and a result latency of 13 cycles.

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func and shift             0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func and shift              0            +53.9 ps
top hold slack, FF, func / shift             0            +6.1 / +6.0 ps
top slew, SS                                 320 ps       met (283.4 ps)
clock insertion, SS (check-skew)             595 ps       584.1 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       78.6 / 66.9 / 63.9 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.17% / 2.16%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +341.2 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 218.1 mW (210.4 mW the tiles)
===========================================  ===========  =============================

Pending in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - mutant 95 of the tile's draw
     - survives the bench
     - the leading-one stage's enable without its reset changes ``egr_data`` only from a compute reset to the first result, which the interface leaves undefined; proved equal wherever ``egr_data`` is defined
     - 013

The top's mutant 90, listed in release 1.1 as proved equivalent, was proved
under a wrong reading of the sign-off command's change; it is caught by
``test=abort_traffic``, as is the tile's mutant 90.

Release 1.1
-----------

Release 1.1 is commit c48c030.
Its release run, run 012, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, beside the locked limits.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS (27 passed)
``rre_top``                SIGNOFF PASS (29 passed)
own checks                 fail (check-xprop, whole RTL)
=========================  ==============================

Both levels are signed off, with the lock check passing at each.
The own checks failed only on the four-state run of the whole RTL, which
stopped at its limit of 120 minutes; commit 3cbece8 gives it 180 minutes,
and at that commit the check passed on run 012's build in 132 minutes.
Commits after c48c030 change only the project's own checks, the mutants'
equivalence proofs, the records and the testbench, which gained
``test=queue_wrap``; the design, the flow, the constraints and the sign-off
configuration are those of the release.
``make handoff`` wrote its 24 views from the clean checkout of commit c48c030
on run 012's build, with a clean manifest, and every constraint file matched
the project's constraints within 1 ps.
``make check-netlist-bench`` passed on run 012's two final netlists together:
64.000 operands a cycle and a result latency of 13 cycles.

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func and shift             0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func and shift              0            +53.3 ps
top hold slack, FF, func / shift             0            +5.8 / +5.6 ps
top slew, SS                                 320 ps       met
clock insertion, SS (check-skew)             595 ps       583.8 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       78.6 / 66.9 / 63.8 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.17% / 2.16%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +340.7 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 218.1 mW (210.4 mW the tiles)
===========================================  ===========  =============================

Pending in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - one make signoff passing everything
     - the own checks failed on one compile limit
     - Icarus elaborates the 16 tiles' generate blocks in time that grows with the square of the tile count (135 minutes); the limit rose to 180 minutes after the run, and a clean run at that commit has not run
     - 012
   * - mutant 95 of the tile's draw
     - survives the bench
     - the leading-one stage's enable without its reset changes ``egr_data`` only from a compute reset to the first result, which the interface leaves undefined; proved equal wherever ``egr_data`` is defined
     - 012
   * - mutant 90 of the tile's draw
     - survives the bench, not proved
     - ``sum_valid`` inverted where the sum stage's enable reads it; the sum register differs from cycle 22, and ``dprove`` on the whole miter did not end within 900 s (a trial at 300 s of dprove)
     - 012

Release 1.0
-----------

Release 1.0 is commit 106bcef.
Its release run, run 010, was one ``make signoff`` from a clean checkout of
that commit on an empty ``build/``, at 8 threads, and took 186.5 minutes.

=========================  ==============================
Level                      Verdict of the release run
=========================  ==============================
``rre_tile``               SIGNOFF PASS
``rre_top``                SIGNOFF FAIL (ir, electrical)
own checks                 fail (check-xprop)
=========================  ==============================

The tile is signed off, and release 1.0 as a whole is not.
The top failed the sign-off command on one scan net 4.8 ps over the slew
limit, and on two pending rows of IR drop that the run had closed (the drop
read 2.17% on ``VDD`` and 2.16% on ``VSS`` against 2.5%).
The own checks failed only on the four-state run of the whole RTL.
Commit 46ad87f, after the release, gives the top's shift-mode ECO a 10% slew
margin and drops the stale rows; run 011 reran the top's ECO stage with it
on run 010's build, and that top's whole sign-off gave SIGNOFF PASS.
Run 012, the release run of release 1.1 at commit c48c030, is the clean
run at that design.
The workload at 64 operands a cycle and the backpressure tests passed on the
RTL, on each level's final netlist in the sign-off command, and on both final
netlists of run 010 together by ``make check-netlist-bench``.
The RTL of both levels is frozen at commit fa16e0e.

Results
~~~~~~~

Timing is at SS (0.63 V, 100 C) with 5% derates, from the sign-off command,
unless the row names another corner or a check.

===========================================  ===========  =============================
Figure                                       Limit        Value
===========================================  ===========  =============================
tile setup slack, func and shift             0            +19.9 ps
tile hold slack, FF                          0            +4.3 ps
tile clock skew                              60 ps        41.0 ps
top setup slack, func and shift              0            +53.8 ps
top hold slack, FF, func / shift             0            +6.1 / +6.0 ps
top slew, SS                                 320 ps       324.8 ps on one scan net
mean clock arrival of ``clk``, SS / TT / FF               556.0 / 448.1 / 390.6 ps
clock insertion, SS (check-skew)             595 ps       584.1 ps
array clock skew, SS / TT / FF (check-skew)  100 ps       78.6 / 66.9 / 63.9 ps
static IR drop, tile                         0.5%         0.37%
static IR drop, top, VDD / VSS               2.5%         2.17% / 2.16%
flat hold across both levels, SS / FF        0            +19.2 / +5.1 ps
flat stall path into tile 15, SS             0            +341.2 ps
die area                                     189,972 um2  183,101 um2
power on the workload, TT                                 218.1 mW (210.4 mW the tiles)
===========================================  ===========  =============================

Pending
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - slew of one scan net at the top
     - 324.8 ps at SS against 320 ps
     - the shift-mode ECO repaired ``wire12769`` (a BUFx2 driving 250 um to tile 6's ``scan_in[1]``) against the estimate of its route, and the detailed route read more; mended at commit 46ad87f (run 011)
     - 010
   * - two stale pending rows of IR drop
     - nothing fails under them
     - the margin straps met the limit in this run, and the rows were still listed; removed at commit 46ad87f
     - 010
   * - one mutant at the top
     - 1 of 50 neither killed nor proved
     - the round stage's enable with ``normal_valid`` stuck at 1; the proof stayed undecided, and the mutant differs only where the interface leaves ``egr_data`` undefined
     - 010
   * - four-state run of the whole RTL
     - does not compile in 30 minutes
     - per-bit generate blocks of the prefix adders in Icarus; the tile RTL, the top RTL on the tile netlist and both netlists pass
     - 010

Hand-off views
--------------

You build the views with::

   make handoff

It builds the final views of both levels first (``top-gds``, ``tile-gds``
and ``tile-abstract``), then writes into ``build/handoff``:

* the GDS, netlist and SPEF of both levels, and the tile's LEF and Liberty,
  copied from the build,
* the top's LEF, and its Liberty model at SS, TT and FF, each corner in an
  OpenROAD session of its own,
* the top's constraints for each mode and corner, written by OpenSTA from the
  project's constraints,
* ``MANIFEST``, with each view, the make target that wrote it, the commit
  (``-dirty`` when the tree differs from it) and a SHA-256.

Each constraint file is then read alone in a fresh OpenSTA session on the
netlist, the Liberty and the SPEF of its corner.
The target fails on any warning there, and on a difference of more than 1 ps
from the project's constraints in the worst or total negative slack, setup or
hold.
It also fails when an input is missing, and when a written constraint file
holds an absolute path, a variable or a command of the sign-off.
The session logs and the slack under the project's constraints are kept in
``build/handoff/logs``.

=================  ===================  ===============================================
Variable           Default              Use
=================  ===================  ===============================================
``HANDOFF_OUT``    ``build/handoff``    the folder that the views are written into
``HANDOFF_DEPS``   the three targets    left empty, the views are taken from the build
                                        as they stand
``HANDOFF_TOP``    ``build/rre_top``    where the top's final views are read
``HANDOFF_TILE``   ``build/rre_tile``   where the tile's final views are read
=================  ===================  ===============================================

On the release runs' builds, from the clean checkouts of commits 106bcef
(run 010) and c48c030 (run 012), the target wrote its 24 views with the
manifest, and every constraint file matched the project's constraints
within 1 ps.
On run 016's build, from the clean checkout of commit 2008af2, it wrote 27
views with the manifest, the three new ones the early libraries of the top.

The top's Liberty model is written as a late and an early library a corner,
with the derates in its checks and arcs and tables indexed by transition and
load (see *Taffrail-RRE integration notes*, section What the abstracts
model).
The target then times each corner's model and the netlist with its SPEF in
fresh OpenSTA sessions, port group by port group, and fails on a difference
beyond 8 ps; it also prints the same comparison for the tile's views, which
it does not judge.

``make pin-table`` writes the pin table of *Taffrail-RRE integration notes*
from the top's final database.
On run 011's database it wrote the same table as on run 009's; the pins
did not move.
