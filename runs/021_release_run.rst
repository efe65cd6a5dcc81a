Run 021: release run of commit 62525c7, not signed off
======================================================

A clean checkout of commit 62525c7, with ``build/`` pointing to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command at the default 8 threads.
It took 150.4 minutes.

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: FAIL  placement    3 of 4 items passed, 78 s
   rre_top:         fail legal: check_placement: overlap (1): wire9736 (BUFx3_ASAP7_75t_L) overlaps PHY_EDGE_ROW_319_2_Right_18351 (TAPCELL_ASAP7_75t_L); padding (1): wire9736
   rre_top: Killed
   own-checks: check-own: FAIL xprop
   signoff: rre_top exit status 137, log build/signoff-logs/rre_top.log
   signoff: FAIL in rre_top own-checks

The tile signed off again, with its figures equal to run 018's.
The top failed three ways, each in the flow, the RTL or the machine, and
none in the design's timing:

- The sign-off command's placement check found one cell overlapping a tap
  cell (below).
- The top's sign-off was killed by the kernel after 12 checks (11 passed,
  placement failed): ``Out of memory: Killed process 24154 (python3)``, 5.8
  GB resident. Beside the release ran a trial of the top's ECO (9 GB), the
  hand-off views and the netlist bench's Verilator build, all started by
  hand; the release alone had fitted in run 018.
- The own check ``check-xprop`` failed on the RTL and the mixed design,
  because Icarus 13 can't elaborate the scheduler's packed age matrix of
  commit 7a482cb (``rtl/rre_scheduler.sv:163: error: Array index expressions
  must be constant here``, and lines 241, 243 and 245). The netlist and tile
  parts passed. CI does not run this check, and no run had run it since that
  commit.

The top's stages
----------------

The top's stages repeated trial R of run 020 figure for figure up to the
ECO: placement +30.2 ps, clock tree +18.6 / +3.6 ps, global route +12.6 /
+9.6 ps, detailed routing clean after 4 iterations (2286, 308, 220, 11, 0
violations), and +47.0 / +5.7 ps on the extracted routed stage.

The shift-mode session of the ECO ran in two rounds (commit 62525c7):

====================================  ========================  ========================
Round                                 1                         2
====================================  ========================  ========================
violations at the start (true limit)  18 slew, 5 capacitance    1 slew, 0 capacitance
violations with the 10% margins       20 slew                   3 slew, 1 capacitance
repair                                18 resized, 5 buffers     1 resized, 4 buffers
                                      on 2 nets                 on 3 nets
router violations left                0                         0
wall time, 8 threads                  20.1 min                  19.7 min
====================================  ========================  ========================

The cell that round 2 resized was ``wire9736``, the BUFx2 of round 1 that
had driven 265 um at 382.2 ps of slew in trial R.
It became a BUFx3 in place: the ECO locks every placed cell before its
repair so that only new buffers move, and the resized cell stayed locked
through the legalization, so its wider master overlapped the tap cell at the
row's end.
The final top's timing in the sign-off command's own run (below) passed:
+47.0 ps of setup and +5.7 ps of hold, and every slew and capacitance limit.

Commit db6da85 unlocks the cells that a repair resized, legalizes them with
the others still locked, and runs ``check_placement`` before the reroute, so
that the stage stops on an illegal placement.
``check_placement -verbose`` on run 021's final top stops with ``[ERROR
DPL-0033] detailed placement checks failed`` on ``wire9736``.
From run 021's routed top, the mended ECO at 6 threads legalized 0 resized
cells in the first session, 18 in the shift session's first round and 1 in
its second; every route left no violation, and the sign-off command's
placement and timing groups passed on its final database (setup +47.0 ps,
hold +5.7 ps).

Commit 54dfc9c declares the age matrix as one vector of SLOTS x SLOTS bits
in the packed matrix's bit order, which Icarus elaborates.
The tile's synthesized netlist from it is byte for byte run 021's; the
top's has 7,538 cells against 7,655, so the top is laid out again from that
commit.
Its RTL part of ``check-xprop`` passed (``checks/xprop.sh rtl``, run alone);
the mixed part was started beside it and stopped by hand for memory, so it
has not run on this commit.

Trial 22 laid the top of commit 54dfc9c out from synthesis with run 021's
tile, by the stage scripts at 8 threads (detailed routing at 6), outside
make and beside CI and the top's second sign-off:

=================================  ================  ================
Stage                              Run 021           Trial 22
=================================  ================  ================
synthesis, cells                   7,655             7,538
placement, setup (ps)              +30.2             +78.9
clock tree, setup / hold (ps)      +18.6 / +3.6      +18.7 / +5.6
global route, setup / hold (ps)    +12.6 / +9.6      +89.1 / +10.0
hold buffers of global route       1,452             1,178
densest 5 um square at global      0.70              0.77
route
=================================  ================  ================

Global placement fell back to iteration 362 on divergence (GPL-0999, at
overflow 0.199), where run 021's fell back to 371 (0.152).
The densest square lies at x 5 to 10 um, y 120 to 125 um, in the strip's
west end; run 020, which did not route, had 0.83, and run 018, which did,
0.70.
Detailed routing of trial 22 left no violation after 4 iterations (2311,
559, 372, 4 and 0 violations) in 21.5 minutes at 6 threads, with no
antenna violation, and its stage report gave +90.0 ps of setup and +10.0 ps
of hold on the global-route estimate.
On its extracted parasitics, ahead of the ECO's repair, the top had +141.9
ps of setup and +4.8 ps of hold (run 021: +47.0 and +5.7 ps).
The ECO, the final stage and the sign-off command were not run on trial 22
before this record was written.

The rest of the top's sign-off
------------------------------

The sign-off command was run again on run 021's build, for the top alone
with its own output folder, after the release had ended and with no trial
beside it.

.. code-block:: text

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: overlap (1): wire9736 (BUFx3_ASAP7_75t_L) overlaps PHY_EDGE_ROW_319_2_Right_18351 (TAPCELL_ASAP7_75t_L); padding (1): wire9736
   PASS  mutants      2 of 2 items passed, 4648 s
   FAIL  record       24 of 25 items passed, 0 s
           fail wire_length_um: 1.4658e+05, recorded as 1.3192e+05 (within 2.64e+03)
   SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: placement, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, among them rtl (7 of 7 items, on the final
netlist of the packed matrix), drc, lvs, ir, power (217.1 mW), bench,
gatesim, coverage and mutants.
The record check compares with the figures of ``runs/signoff.csv``, which
run 018 wrote; this run was made without ``--record``, and the top's wire
length is 11% above run 018's, since its placement changed in commits
8ff03fb and e397541.
In a release run with ``--record`` the check does not apply (run 018), and
the run writes its figures to that file.

On the same build, ``make handoff`` wrote 27 views with a clean manifest.
The top's model came within 3.0 / 1.8 / 1.7 ps of flat timing at SS / TT /
FF (limit 8 ps), each on the hold of ``scan_in``; the six hand-off
constraint files matched the project's within 0.00 ps.
``make check-netlist-bench`` stopped when its Verilator build ran past its
40-minute limit beside the top's sign-off and the ECO trial.

Own checks of the release run other than ``check-xprop``: ``check-scan``
(34 chains at the top, 2 in the tile), ``check-flat`` (SS and FF, both
modes), ``check-skew`` (SS, TT, FF) and ``check-slvt`` (1.75%) passed; the
utilization check passed as well.
