Run 010: release run of both levels from one make signoff
=========================================================

Run 010 is the release run of release 1.0.
A clean checkout of commit 106bcef, with ``build/`` pointing to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` as one command at the
default 8 threads.
The make built both levels from RTL to GDS and the tile's views, ran the
sign-off command on the tile beside the top's build, and then the sign-off
command on the top beside the project's own checks.
Beside it ran the CI steps of the same commit on 6 cores (during the top's
global route), and, once the top's sign-off had started, the ECO rebuild and
the sign-off of run 011 below.

The make took 186.5 minutes and ended with a failure, as it should with a
level or an own check failing:

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: SIGNOFF FAIL rre_top (not signed off): 26 passed; failed: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: rre_tile exit status 0, log build/signoff-logs/rre_tile.log
   signoff: rre_top exit status 1, log build/signoff-logs/rre_top.log
   signoff: own-checks exit status 2, log build/signoff-logs/own-checks.log
   signoff: done in 11187 s

The lock check reads N/A here, because the clean checkout stood in a folder
of its own with no locked limits beside it; the limits files in the checkout
are the locked ones.

The tile came out exactly as in run 009 (same stage reports and sign-off
figures), as a build at a fixed thread count should.
The top's placement and tree were the same as in run 009; from global route
on it differed, because the margin straps' stacks block M6 and M7 in the
margins.

The top's sign-off failed on two checks:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst wire12769/Y 0.3248 ns (at most 0.32)
   fail pending/drop/VDD: nothing fails under the pending row rre_top:ir:drop/VDD: remove the row
   fail pending/drop/VSS: nothing fails under the pending row rre_top:ir:drop/VSS: remove the row

The static drop met the top's limit: 2.17% (15.2 mV) on ``VDD`` and 2.16%
(15.1 mV) on ``VSS``, as the estimate above gave, so the two pending rows
were stale.
The slew miss is a scan net: ``wire12769``, a BUFx2 that the shift-mode ECO
placed at (153, 87) um, drives 48.5 fF of wire 250 um to ``scan_in[1]`` of
tile 6.
The ECO repaired it against the estimate of its new route, and the detailed
route read 4.8 ps more at SS.
Run 011 below mends both.

Of the own checks, scan, flat timing, skew, utilization and the SLVT share
passed; the four-state check failed only on the run of the whole RTL, which
Icarus did not compile within 30 minutes, as before.
Flat hold at FF passed at +5.1 ps (-0.6 ps in run 009), so its pending row
went as well.

=========================================  ===============  ===============
Figure (top)                               Run 009          Run 010
=========================================  ===============  ===============
verdict                                    OPEN             FAIL
setup slack, SS, func                      +57.4 ps         +53.8 ps
hold slack, FF, func / shift               +5.7 / +5.7 ps   +6.1 / +6.0 ps
static IR drop, VDD / VSS                  3.85% / 3.53%    2.17% / 2.16%
slew violators, SS                         0                1
DRC (judged markers)                       0                0
port skew                                  39.0 ps          39.0 ps
hold buffers at global route               2,391            4,970
cells placed                               15,875           18,386
clock insertion, SS (check-skew)           563.7 ps         584.1 ps
array skew, SS / TT / FF (check-skew)      65.3 / 48.7 /    78.6 / 66.9 /
                                           44.5 ps          63.9 ps
flat hold, FF (check-flat)                 -0.6 ps          +5.1 ps
flat stall setup into tile 15, SS          +318.5 ps        +341.2 ps
power on the workload (TT)                 217.4 mW         218.1 mW
=========================================  ===============  ===============

The margin stacks cost the top's clock 20 ps of insertion and 13 ps of array
skew at SS, and global route's hold repair placed 4,970 buffers where run 009
placed 2,391; both stay within their limits, and why the tree's routes grew
was not traced.
Stage times and peak memory are in ``runs/stages.csv``; the top's global
route took 34 minutes beside the tile's sign-off (14 minutes alone in run
009).

Margin straps of the top's grid
-------------------------------

Run 009 missed the top's IR limit only in the cell rows of the margins over
and under the tiles (3.85% on ``VDD``, 3.53% on ``VSS``):

.. code-block:: text

   VDD north  488:12.1 549:12.3 610:14.2 671:14.3 ... 915:19.7 976:26.9  (mV, worst by 61 um bin)
   VSS south  ... 854:6.3 915:13.0 976:24.7
   [WARNING PDN-0110] No via inserted between M5 and M8 at (1000.9140, 177.2160) - (1001.0340, 177.2200) on VDD

The outermost M8 straps of the 12 um mesh overlapped one rail's M5 stubs in
each margin by 4 nm, so those stubs had no stack, and the rows over tile 15,
with a channel on one side only, drew their current 51 um along 18 nm
rails.
Trial grids were built by the grid script on run 009's routed top, with the
supply wiring removed first, and each was analysed by OpenROAD's static
solver with the sign-off's sheet resistances, source points and instance
power of run 009.
On the old grid this reproduced the sign-off exactly.

=====  ======================================  ==========  ==========  ==============
Grid   Margin straps (width, centres in um)    ``VDD``     ``VSS``     Straps built
=====  ======================================  ==========  ==========  ==============
base   none, 12 um mesh                        3.85%       3.53%       repair only
v1     0.96 um at 1.83, 3.29, 177.88, 179.38   2.14%       2.20%       2 of 4
v2     0.72 um, 1 um apart                     2.16%       2.20%       2 of 4
v3     0.96 um, 0.5 um apart                   2.14%       2.20%       2 of 4
v4     0.96 um, the two nearer the tiles only  2.14%       2.21%       0 of 2
v5     0.5 um at 1.83, 3.60, 177.84, 179.38    2.15%       2.16%       4 of 4
v6     0.5 um at 2.06, 3.60, 177.84, 179.38    2.17%       2.16%       4 of 4
=====  ======================================  ==========  ==========  ==============

v1 to v5 used an 11.88 um mesh, v6 is the committed script.
In v1 to v4 the grid generator dropped every strap of 0.72 or 0.96 um that
lay 0.34 to 0.55 um from a tile, without a message, and its repair of channels
put 0.5 um pieces, cut at most channels, in their place; the analysis could
not tell.
The grid script now checks the built margin straps, and stopped on a grid
of 0.72 um straps 0.44 um from the tiles (``FLW-0061 3 margin straps are missing, cut, too close to other
M8 or short of stacks``).
The kit's deck, run on six windows of v5 and five of v6 streamed without
signal routing (the margins at both ends, a channel, the strip and the
south-west corner), showed no marker that the old grid does not show too,
except more counts under the two via rules that flag every stack cut
(``V5.M6.AUX.2``, ``V7.M8.AUX.2``).

Run 011: the top's ECO stage again, with a slew margin
------------------------------------------------------

Commit 46ad87f gave the repair of slew and capacitance in the top's
shift-mode ECO a margin of 10%, and dropped the pending rows of IR drop and
flat hold that run 010 had closed.
On a copy of run 010's build, ``make top-gds`` at that commit reran only the
top's ECO stage (``6_eco``, whose inputs had changed), the final views and
the GDS, in 33 minutes; every earlier stage of both levels was kept.
Then ``signoff run signoff/rre_top.toml -j 8 --record``, ``make check-own``
and ``make handoff`` ran on that build.
The tile's sign-off was not run again, because the tile's build is the one
that run 010 signed off.
A first top sign-off on this build was stopped after its ir check: the copy
of the build lacked the tile's sign-off report, so each tile counted only
with its Liberty power and the drop read 3.3 mV
(``note: the power of rre_tile is only what Liberty and power.macro_mw
state``).
The tile's report of run 010 was copied in and the whole top sign-off ran
again, at 14 cores.

.. code-block:: text

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0039] Resized 21 instances.
   SIGNOFF PASS rre_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record


=========================================  ===============  ===============
Figure (top)                               Run 010          Run 011
=========================================  ===============  ===============
verdict                                    FAIL             PASS
setup slack, SS, func                      +53.8 ps         +53.9 ps
hold slack, FF, func / shift               +6.1 / +6.0 ps   +6.1 / +6.0 ps
slew violators, SS                         1                0
static IR drop, VDD / VSS                  2.17% / 2.16%    2.17% / 2.16%
DRC (judged markers)                       0                0
cells placed                               18,386           18,383
power on the workload (TT)                 218.1 mW         218.1 mW
sign-off wall time                                          39.2 min at 14 cores
=========================================  ===============  ===============

The own checks gave the same as in run 010: scan, flat timing (hold +5.1 ps
at FF, the stall +341.2 ps into tile 15 at SS), skew, utilization and the
SLVT share (1.74%) passed, and the four-state check failed only on the run
of the whole RTL.
``make handoff`` wrote its 24 views from a clean checkout of commit 46ad87f
(the manifest names it without ``-dirty``), and each hand-off constraint file
matched the project's constraints within 1 ps.
The top's sign-off recorded its figures in ``runs/signoff.csv`` (``--record``),
whose tile rows are run 010's, equal to run 009's.
``make check-netlist-bench``, added after the run, ran the testbench's workload
and backpressure tests (seeds 1 and 2) in Verilator on run 010's two final
netlists together and passed: 64.000 operands a cycle and a result latency of
13 cycles (11.8 minutes, almost all of it the build).
No clean ``make signoff`` has run at commit 46ad87f.
