Run 023: release run of commit 29aba99, release 1.5
===================================================

A clean checkout of commit 29aba99, with ``build/`` pointing to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command at the default 8 threads.
It took 14,489 s (241.5 minutes).
Beside it ran CI from a clean clone of commit f2049da (``.ci/run``,
``CI_CORES=6``, empty HOME, passed in 64.8 minutes), and, once the top's GDS
was written, ``make handoff``, ``make check-netlist-bench`` and ``make
check-port-timing`` on the run's build; peak memory on the machine was
34 GB used.

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   own-checks: check-own: PASS
   rre_top: SIGNOFF PASS rre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: done in 14489 s
   signoff: every level signed off or open with its pending rows

Commit 29aba99 starts the top's sign-off only once the tile's has ended: the
tile's report was written at 17:01:24 and the top's sign-off started at
17:01:27, so the top's levels check found the tile's verdict and its power
and IR checks counted each tile with the power of its own run.

Repeatability
-------------

Every stage's database and netlist of both levels (23 files) is byte for
byte run 022's (commit 61d351f, which differs only in the order of make's
sign-off parts), the SPEF files differ only in their ``*DATE`` line, and the
tile's GDS first differs at byte 18, in its header's date; the GDS files
were not compared further.
The stage figures of both levels are therefore those of run 022 (see its
record), and ``runs/stages.csv`` holds run 023's own stage times.

Figures
-------

============================  ===============================================
Figure                        Run 023
============================  ===============================================
tile setup, SS func           +19.9 ps
tile hold, FF                 +4.3 ps
tile clock skew               41.0 ps
tile IR drop, power           0.37%, 13.15 mW
tile cells, synthesis /       28,577 / 34,063
placed
top setup, SS func / shift    +141.0 / +456.3 ps (func: ``ing2_valid`` to
                              ``link_gen[2].ingress.outstanding[3]``)
top hold, FF func and shift   +6.3 ps (SS +22.0, TT +11.4)
top IR drop, VDD / VSS        2.165% / 2.158%
top power on the workload     217.24 mW (210.36 mW the 16 tiles)
top cells, synthesis /        7,538 / 15,007
placed
top wire length               134,633 um
mutants, all / control        top 96.7% / 95% (survivors 1 and 104); tile
                              100% / 85%
bench, top                    64.0 in step, latency 13; 63.909 out of step;
                              63.222 of 63.371 offered with skipped cycles;
                              63.959 after a pause; starvation 131
own checks                    skew 62.4 / 52.1 / 52.4 ps, insertion 507.8 ps
                              at SS; flat SS setup +25.4, hold +19.2, FF hold
                              +5.1, stall +320.9 ps; tile 58.44%, channel
                              9.936 um; SLVT 1.75%
============================  ===============================================

The worst paths of each level and mode are in ``runs/023_worst_paths.txt``.
The top's rtl check passed 7 of 7 items with the note that 5 of 7,318
compare points, all in ``u_ahb_bridge.u_slave.request_word_q``, rest on
20,000 random cycles and not on a proof.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

Hand-off and checks on the build
--------------------------------

- ``make handoff THREADS=4 HANDOFF_FLAT_SESSIONS=1 HANDOFF_DEPS=``: PASS, 27
  views with a clean manifest; the six hand-off constraint files within 0.00
  ps of the project's; the top's model against flat timing of both netlists
  at most -7.9 / -6.8 / -5.6 ps at SS / TT / FF (limit 8 ps), each the hold
  of the ``scan_in`` group with the BUFx4 driver and 5 fF, where the model
  asks less hold than the netlists (508.4 against 516.3 ps at SS). The
  tile's own model, reported without a limit, differs by up to -29.6 ps on
  the early arc of egress out.
- Of the hand-off files, only these differ from run 022's: the SPEF files,
  in their ``*DATE`` line alone; the two GDS files, which were not compared
  beyond their header; the manifest, which hashes them; and the SS and TT
  libraries of the top, which list the two check groups of ``scan_en`` (one
  on ``clk``, one on ``hclk``) in the other order with the same values, so
  the order in which the model writer emits a pin's clocks is not fixed from
  run to run.
- ``make check-netlist-bench CHECKS_OUT=build/bench_check``: PASS, the workload and backpressure seeds 1 and 2
  on both final netlists together, 64.000 operands a cycle, a result latency
  of 13 cycles.
- ``make check-port-timing``: FAIL at SS and FF in both modes, with every
  figure equal to run 022's (hold on the views against flat: egress out
  127.8 against 95.1 ps and refill out 111.0 against 82.5 ps at SS, 68.1
  against 53.3 and 60.6 against 45.6 ps at FF; ingress in 61.8 against 66.3
  ps at SS and 8.1 against 10.3 at FF; scan setup 269 to 584 ps pessimistic
  on the views). The cause is the tile's views, which give each output one
  clock-to-output arc.
