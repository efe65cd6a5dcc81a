Run 022: release run of commit 61d351f, the top not signed off
==============================================================

A clean checkout of commit 61d351f, with ``build/`` pointing to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command at the default 8 threads, with
nothing else running beside it except ``make handoff`` at 4 threads (below).
It took 14,555 s (242.6 minutes); peak memory on the machine was 37.6 GB
used, while the top's sign-off and the own checks ran together.

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: FAIL  levels       0 of 1 items passed, 0 s
   rre_top:         fail rre_tile: no run of its own has judged this GDS; see 'signoff help levels'
   rre_top: SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: check-own: PASS
   signoff: done in 14555 s
   signoff: FAIL in rre_top

The tile signed off, with every figure equal to run 018's.
The top passed every check but one, the levels check, and that failure came
from the order in which make started the parts, not from the design.

Why the top failed ``levels``
-----------------------------

The top's levels check takes the tile's verdict from the tile's own
sign-off folder, ``build/signoff/rre_tile``.
The Makefile of commit 61d351f started the top's sign-off as soon as the
top's GDS existed, so it started at 08:20:26, and the tile's sign-off wrote
its report at 08:22:48.
The tile's GDS and RTL hashes in that report are the ones that the top's run
read, so the check failed only for lack of a verdict at the time it looked.

The same order made the top's power and IR checks count no tile power: the
run's note reads "the power of rre_tile is only what Liberty and
power.macro_mw state", and they gave 6.878 mW and 0.546% / 0.511% of drop on
VDD / VSS.
Those figures are wrong for the block (run 021 gave 217.1 mW and 2.16%) and
are not used anywhere.
For the same reason this run's ``runs/signoff.csv``, which ``--record``
rewrote with that power, is not committed; the committed file is still run
018's.

On the same build, after the release had ended, the sign-off command ran the
top again with its own output folder:

- ``--only levels``: PASS levels, 1 of 1 items, in 5 s.
- ``--only power,ir,levels -j 4``: PASS power (4 of 4), ir (2 of 2) and
  levels, with the note "each rre_tile counts with the 13.15 mW of its own
  run": 217.24 mW on the workload at TT (210.36 mW the 16 tiles) and 2.165%
  of drop (15.15 mV).

Commit 29aba99 makes the top's sign-off wait for the tile's.

The top's stages
----------------

The top's stages repeated trial 22 of run 021 figure for figure: placement
+78.9 ps; clock tree +18.7 / +5.6 ps; global route +89.1 / +10.0 ps with
1,178 hold buffers (773 in func, 405 in shift); detailed routing clean after
4 iterations (2311, 559, 372, 4, 0 violations); +141.9 / +4.8 ps on the
extracted parasitics ahead of the ECO; +456.3 / +5.2 ps in shift at the
start of the ECO's shift session.

The sign-off command's figures for the top, from this run:

============================  ===========================================
Figure                        Run 022
============================  ===========================================
setup, SS func                +141.0 ps (``ing2_valid`` to
                              ``link_gen[2].ingress.outstanding[3]``)
setup, SS shift               +456.3 ps
hold, FF func and shift       +6.3 ps (SS +22.0, TT +11.4)
worst slew                    287.5 ps (``scan_in_6_port_buffer``, limit
                              320 ps)
cells, synthesis / placed     7,538 / 15,007
wire length                   134,633 um
die                           183,101 um2
drc, router violations        0, 0
coverage, line / branch       100% / 100%
mutants, all / control         96.7% / 95% (survivors 1 and 104)
bench, in step                64.0 operands a cycle, latency 13
bench, out of step            63.909; skipped cycles 63.222 of 63.371
                              offered; pause 63.959; starvation 131
============================  ===========================================

Survivors 1 and 104 are the two that ``make check-mutants-equiv`` proves
equivalent.
The rtl check passed 7 of 7 items with the note that 5 of 7,318 compare
points, all in ``u_ahb_bridge.u_slave.request_word_q``, rest on 20,000
random cycles and not on a proof.

The tile's figures were setup +19.9 ps, hold +4.3 ps at FF, 41.0 ps of clock
skew, 0.37% of drop, 13.15 mW and 34,063 cells.

Own checks and hand-off
-----------------------

The own checks passed in 1,031 s: ``check-scan``, ``check-xprop`` (all four
parts, the mixed part included), ``check-flat``, ``check-skew``,
``check-utilization`` and ``check-slvt``.

- ``check-skew``: array skew 62.4 / 52.1 / 52.4 ps and insertion 507.8 /
  406.8 / 357.4 ps at SS / TT / FF.
- ``check-flat``: SS setup +25.4 ps, SS hold +19.2 ps, FF hold +5.1 ps; the
  stall path into tile 15 +320.9 ps at SS.
- ``check-utilization``: tile 58.44%, widest channel 9.936 um.
- ``check-slvt``: 9,782 of 560,015 cells, 1.75%.

``make handoff`` at ``THREADS=4``, started beside the top's sign-off, passed
with 27 views and a clean manifest.
The top's model against flat timing of both netlists differed by at most
-7.9 / -6.8 / -5.6 ps at SS / TT / FF (limit 8 ps), each on the hold of
``scan_in`` with the BUFx4 driver and 5 fF (at SS the model gives 508.4 ps
where the netlists give 516.3 ps, so the model has less hold slack than the
netlists); every other group was within 1.4 ps.
That leaves 0.1 ps inside the limit at SS.

``make check-netlist-bench`` on this build's two final netlists, run after
the release: PASS, workload and backpressure seeds 1 and 2, 64.000 operands
a cycle, a result latency of 13 cycles.

``make check-port-timing`` on this build failed at all four corner and mode
pairs, for the known cause (the tile's views give each output one
clock-to-output arc; README, Known weaknesses):

========================  ================  ================
Group, hold               SS func, flat /   FF func, flat /
                          views (ps)        views (ps)
========================  ================  ================
egress out                95.1 / 127.8      53.3 / 68.1
refill out                82.5 / 111.0      45.6 / 60.6
ingress in                66.3 / 61.8       10.3 / 8.1
========================  ================  ================

The scan groups' setup was 269 to 584 ps pessimistic on the views.

Parasitics of the broadcast nets before the final stage
-------------------------------------------------------

In the stages ahead of ``final``, 120 nets of the broadcast bus share their
buffer instances' names, and OpenSTA drops their SPEF internal nodes
(STA-1652, 1,001 warnings in each of the ECO's three logs; run 021 had them
too).
``flow/finish.tcl`` renames those nets, so the final views and the sign-off
command's own extraction are clean, but the ECO times those 120 nets with
partial parasitics.

The layout picture
------------------

``doc/images/rre_top_final.png`` was drawn from this run's final top by
``flow/picture.tcl`` and ``flow/picture.py``, run directly on the build.
``make doc/images/rre_top_final.png PICTURE_STAGE=final`` in the release
clone started rebuilding the tile's global route, for a reason that was not
traced, and was stopped.
