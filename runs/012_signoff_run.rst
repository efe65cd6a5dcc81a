Run 012: both levels signed off from one make signoff
=====================================================

A clean checkout of commit c48c030, with ``build/`` pointing to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` as one command at the
default 8 threads.
The checkout stood beside the locked limits this time, so the lock check ran
and passed at both levels.
Beside the make ran a whole-RTL Icarus compile without a time limit (one
core), the equivalence work on the tile's mutants (two or three cores) and a
trace of the top's clock routes on older databases (two cores).

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: SIGNOFF PASS rre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off at commit c48c030.
The tile came out byte for byte as in run 010 (its netlist and DEF are
equal).
The top's placement database equals run 010's and its final netlist equals
run 011's, but its tree database (``5_cts.odb``) differed in content from run
010's with the same inputs, and the routes after it differ slightly: setup
+53.3 ps against +53.9 ps, hold +5.6 ps against +6.0 ps.
Why the tree stage does not repeat exactly at 8 threads was not traced.

=========================================  ===============  ===============
Figure (top)                               Run 011          Run 012
=========================================  ===============  ===============
verdict                                    PASS             PASS
setup slack, SS, func                      +53.9 ps         +53.3 ps
hold slack, FF, func / shift               +6.1 / +6.0 ps   +5.8 / +5.6 ps
slew violators, SS                         0                0
static IR drop, VDD / VSS                  2.17% / 2.16%    2.17% / 2.16%
DRC (judged markers)                       0                0
cells placed                               18,383           18,383
power on the workload (TT)                 218.1 mW         218.1 mW
clock insertion, SS (check-skew)           584.1 ps         583.8 ps
array skew, SS / TT / FF (check-skew)      78.6 / 66.9 /    78.6 / 66.9 /
                                           63.9 ps          63.8 ps
flat hold, SS / FF (check-flat)            +19.2 / +5.1 ps  +19.2 / +5.1 ps
flat stall setup into tile 15, SS          +341.2 ps        +340.7 ps
=========================================  ===============  ===============

The tile's figures are those of run 010: setup +19.9 ps, hold +4.3 ps at FF,
skew 41.0 ps, IR drop 0.37%, 34,063 cells.
The sign-off command recorded both levels' figures in ``runs/signoff.csv``.
Stage times and peak memory are in ``runs/stages.csv``: the tile took 32
minutes to its views, the top's global route 30 minutes beside the tile's
sign-off, and the tile's sign-off 27 minutes at 6 cores.
The top's sign-off took 59 minutes at 8 cores beside the own checks, most of
it in the deck (3,548 s).

Own checks
----------

Scan, flat timing, skew, utilization (58.44%) and the SLVT share (1.74%)
passed.
The four-state check passed on the tile's RTL, on the top's RTL with the
tile's netlist and on both netlists.
The run of the whole RTL stopped at its limit of 120 minutes, so the own
checks failed, and the make ended after 234.2 minutes:

.. code-block:: text

   check-xprop: FAIL rtl: Icarus did not compile within 120 minutes
   signoff: rre_tile exit status 0, log build/signoff-logs/rre_tile.log
   signoff: rre_top exit status 0, log build/signoff-logs/rre_top.log
   signoff: own-checks exit status 2, log build/signoff-logs/own-checks.log
   signoff: done in 14049 s
   signoff: FAIL in own-checks

After the run, ``make check-xprop`` at commit 3cbece8, which gives the whole
RTL 180 minutes, ran on run 012's netlists from a clean checkout and passed
all four runs in 132.4 minutes, the compile of the whole RTL being almost
all of it:

.. code-block:: text

   check-xprop: PASS rtl
   check-xprop: PASS on the whole RTL, the tile's RTL, the top's RTL with the tile's netlist and the netlists

Every own check has therefore passed on run 012's build, but not within the
one make: that needs a clean ``make signoff`` at commit 3cbece8 or later,
which has not run.

Icarus and the whole RTL
------------------------

The run of the whole RTL had never compiled within its 30 minutes.
Icarus spends the time in elaboration, and a stack sample of the compiler
showed it in ``PGenerate::elaborate_sig`` throughout.
Timed alone, a wrapper of one, two and four tiles compiled in 16, 38 and
159 s (0.24, 0.47 and 0.92 GB), so the time grows with the square of the
tile count while the output grows linearly (17 MB of simulation image a
tile).
Icarus keeps, for each generate statement, the list of every scope that the
statement made anywhere in the design, and walks the whole list for each
instance that contains it, so 16 tiles cost 256 times one tile's walk.
Without a limit, the whole RTL compiled in 135 minutes (8,098 s, 3.7 GB)
beside this run, and the bench then ran in 20 s and passed:

.. code-block:: text

   check-xprop: 200 clk and 117 hclk samples after both resets
   check-xprop: PASS no control output is unknown after reset

Commit c48c030 runs the check's four runs side by side and gives the whole
RTL 120 minutes; commit 3cbece8 gives it 180 minutes, from the measured
135.
The RTL stays as it is: its per-bit generate blocks are what Icarus handles
slowly, and the RTL is frozen.

Mutant survivors
----------------

The sign-off command's mutation checks passed at both levels, and left
survivors: 1, 90 and 103 at the top, and 90, 92, 95, 105 and 109 in the
tile (its own draw).
The two draws number their mutants apart, so the top's 90 (the reset value
of ``sum_valid`` inverted) is not the tile's 90 (``sum_valid`` inverted where
the sum stage's enable reads it).
(Run 013 found this reading of the top's 90 wrong: the sign-off command's
mutant inverts the next value of ``sum_valid`` in both branches, and the
proof below covered the reset value alone. See the record of run 013.)
``make check-mutants-equiv`` now answers all but the tile's 90.
The top's 90 and 103 were proved before.
Mutant 1 had stayed undecided under ``dprove`` for up to 1,500 s, because
its miter keeps 6,805 flops after signal correspondence, and neither
induction, interpolation nor pdr closed it in that time.
Bounded model checking from reset found no difference in 39 cycles (80
minutes).
The proof now goes in three steps, about a minute in all: an invariant on
the reference tile, that the compute reset leaves the leading-one and
normalize stages at zero in its last cycle (``bmc3`` to 12 cycles, then
12-step induction); the leading-one outputs proved equal in both tiles; and
the outputs, with both tiles reading those nets from shared inputs under
the invariant, closed by ``dprove``.
Four of the tile's five survivors went the same way:

======  ==========================================  ==================================
Mutant  Change                                      Verdict of check-mutants-equiv
======  ==========================================  ==================================
105     the magnitude stage loads without a drain   proved equivalent (invariant, lemma
                                                    on both tiles, outputs)
109     pair stage 1 loads in every cycle           proved equivalent (lemma, outputs)
95      the leading-one stage does not load under   equal wherever the interface
        reset                                       defines ``egr_data``
92      entry 2 of link 2's queue loads whenever    differs, in cycle 48 of a
        the write pointer rests on it               queue-full trace
======  ==========================================  ==================================

Mutant 95 differs only on ``egr_data`` from a compute reset to the first
result (in cycle 4 of the harness, 0x7F800000 against the design's
0x00000000), which the interface leaves undefined; the check proves every
output equal once the egress register holds a result since the reset.
Mutant 92 is a real gap in the testbench: with a link's queue exactly full
and its read pointer at entry 2, the mutant overwrites the oldest entry with
the newest flit, and the trace returns 128.0 for a slot whose sum is 1.0.
No test fills a queue completely after a read-pointer offset of 2.
The bench's new ``test=queue_wrap`` (commit 2aebd8a) fills each link's queue
under the stall after every read-pointer offset, with distinct data in every
lane.
It passes in the sign-off command's bench, coverage and gate-level
simulation at both levels on run 012's netlists (``--only
design,bench,coverage,gatesim``, 11 bench runs and 22 netlist runs at each
level), and takes 0.26 s; a mutation run of the tile with it then caught
mutant 92 (control mutants 16 of 20 against 15):

.. code-block:: text

   92,control,caught,test=queue_wrap,"rtl/rre_link_queue.sv:61: port[2].u_queue.write_command stuck at 1 ..."
   BENCH FAIL at cycle 1323: result 88 on slot 2, lane 0 is 0x419f7a77, expected 0x401bb3d1

The tile's own mutant 90 is not answered.
Its sum register loads after an idle cycle instead of after a valid one, so
it differs from the design's from cycle 22, and the cut through
``u_tree.sum`` that proves the top's mutant 90 fails on it.
``dprove`` on the whole miter did not end within 900 s (a trial at 300 s of dprove), so the check fails on
this entry until a lemma (the sum register is read only under ``sum_hit``)
closes it; the make target at its default of 600 s has not run on it.
The check was seen to fail on bad input: mutants 20 and 101, which the
bench catches, come out as differing or undecided, and a rewrite of 109 stuck
at 0 and a no-op rewrite of 92 both fail it.

The top's clock after the grid change
-------------------------------------

Run 010 recorded that the grid change of commit 41d6621 cost the top's
clock 20 ps of insertion and 13 ps of array skew at SS, without a cause.
A trace on the databases of runs 009 and 010 (routed wires per layer and
via counts of each clock net, the global-route guides, and arrivals at SS
in OpenSTA with the tile's SS view) found it on two nets of the tree's east
half:

=================================  =====  ===========  =======  ====  ===========
Net                                Run    Length (um)  V6 cuts  Jogs  R (ohm)
=================================  =====  ===========  =======  ====  ===========
``clock_tiles_0_15``               009    307.2        6        0     4,312
                                   010    330.2        132      54    5,762
``clock_tiles_8_15``               009    265.2        0        0     3,595
                                   010    293.6        52       17    4,441
=================================  =====  ===========  =======  ====  ===========

The east leg of ``clock_tiles_0_15`` now runs on M6 over tiles 8 and 9
under an M8 strap of the mesh, where the split-cut stacks leave no legal M6
track, so the detailed router jogs out at every stack, 5.4 um apart.
Tiles 8 to 15 get their clock 24.7 to 31.4 ps later, tiles 0 to 7 within
5.3 ps, which gives the 20 ps and 13 ps.
No clock wire or guide lies in either margin, and a first global route with
every margin shape removed gave the same clock guides, so the margin straps
are not the cause.
By elimination it is the other half of the commit, the mesh pitch of 11.88
um instead of 12.0 um, which moved the strap rows over the tree; a 12.0 um
mesh with margin straps was not built.
Closing M6 under every M8 strap to the global router (a region adjustment
of 1.0) took the tree's M6 guides under straps from 947 um to 0 in a trial
of the first global route, without overflow, for 53% of M6's capacity.
It was not taken through routing or sign-off, and the flow is unchanged.
