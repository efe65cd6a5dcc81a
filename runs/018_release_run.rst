Run 018: release 1.4
====================

A clean checkout of commit c4c0f2b, with ``build/`` pointing to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command at the default 8 threads.
The top was built from the mended scheduler (commit b40beab), the top's tree
stage reads the tiles' insertion delay from their view (commit eaecece), and
the bench holds the four scheduling tests in its chained run.

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: SIGNOFF FAIL rre_top (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: check-own: done in 1281 s
   own-checks: check-own: PASS
   signoff: done in 14590 s
   signoff: FAIL in rre_top

The make took 243.2 minutes against 169.1 in run 016, because the
hand-off views, a netlist bench and CI ran beside its sign-off part.
The tile signed off with every figure of ``runs/signoff.csv`` equal to run
016's (its inputs are unchanged; the builds were not compared byte for
byte).
The top passed 28 checks and failed one, the sign-off command's comparison
of the final netlist with the RTL:

.. code-block:: text

   rre_top: FAIL  rtl          5 of 6 items passed, 5187 s
   rre_top:         fail registers: 73 of 1071 registers' next states differ from the RTL: scheduler.issue_open, link_gen[0].ingress.read_pointer[0], ...
   rre_top:         note: 17 registers of the RTL have no partner: scheduler.older[3][2], scheduler.older[3][1], scheduler.older[3][0], scheduler.older[2][1], scheduler.older[2][0] and 12 more
   rre_top:         note: 28 registers of the final netlist have no partner: link_gen[0].ingress.entry_read_register[0], ... and 23 more

Synthesis took the scheduler's age matrix, an unpacked array
``older[SLOTS]`` of four bits written bit by bit, for a memory, and mapped it
as two words of eight bits: the netlist's ``scheduler.older[0][4]`` holds the
RTL's ``older[1][0]``.
The check found no partner for the matrix, so every register that the choice
feeds (the read pointers, the issue register and the error bits that follow
them) differed in the proof.
The logic itself matched: the bench passed on the synthesized and the final
netlist (gatesim, 24 items), and the final netlist is proved equal to the
synthesized one (equiv).
Commit 7a482cb declares the matrix as a packed array, which synthesis maps to
sixteen flops named ``scheduler.older[0]`` to ``[15]`` with the diagonal
removed, as the check's reading of the RTL names them.
That commit was synthesized but not laid out or signed off, and the miss
stands in ``signoff/pending``.
This check was not run on the scratch builds of run 017, which ran the bench,
coverage and mutants on the RTL only.

Every own check passed in the same make.
After it, on the same build, ``make handoff`` at commit 8eadfeb wrote 27
views with a clean manifest.
``make check-netlist-bench`` passed on the two final netlists together at
its second try (64.000 operands a cycle, a result latency of 13 cycles).
The first try stopped when its Verilator build ran past its 40-minute limit
while the top's sign-off ran beside it.

==========================================  ===============  ===============
Figure                                      Run 016          Run 018
==========================================  ===============  ===============
tile verdict, checks passed                 PASS, 27         PASS, 27
tile setup, SS / hold, FF                   +19.9 / +4.3 ps  +19.9 / +4.3 ps
top verdict                                 PASS, 29         FAIL in rtl
top setup slack, SS, func                   +69.5 ps         +28.4 ps
top hold slack, FF, func / shift            +7.6 / +7.6 ps   +7.2 / +7.2 ps
top worst slew, SS (limit 320 ps)           284.4 ps         277.3 ps
top static IR drop, VDD / VSS               2.16% / 2.16%    2.16% / 2.16%
top DRC (judged markers)                    0                0
top mutants caught, all / control           96.7% / 95%      96.7% / 90%
top cells, synthesis / placed               6,966 / 13,934   7,606 / 14,761
power on the workload, TT                   216.8 mW         217.4 mW
hold buffers of the top's global route      673              1,680
clock insertion, SS (check-skew)            507.1 ps         543.5 ps
array skew, SS / TT / FF (check-skew)       59.2 / 39.9 /    85.7 / 61.2 /
                                            42.1 ps          53.0 ps
flat setup / hold, SS (check-flat)          +25.4 / +19.2    +25.4 / +19.2
flat hold, FF (check-flat)                  +5.1 ps          +5.1 ps
flat stall setup into tile 15, SS           +322.7 ps        +317.1 ps
SLVT share (check-slvt)                     1.75%            1.75%
top model against flat timing, SS / TT /    not measured     1.4 / 0.9 /
FF (make handoff)                                            0.7 ps
own checks, wall time                       20.8 min         21.4 min
make signoff wall time                      169.1 min        243.2 min
==========================================  ===============  ===============

The top's worst setup path is now the completion stage's, from
``scheduler.issue_rank[18]`` to ``completion.completion_error`` (+28.4 ps),
whose logic is unchanged; its launch register is on the gated strip branch,
which arrives later than before (run 017).
The worst paths of each level and mode are in ``runs/018_worst_paths.txt``.

Throughput on the RTL in the release run's bench, as the chained run's
figures give it:

=====================================  ==================  ==============
Test                                   Operands a cycle    Latency, most
=====================================  ==================  ==============
``test=workload`` (links in step)      64                  13
``test=out_of_step`` (link 1 three     63.909              13
cycles late)
``test=skipped_cycles`` (1% of each    63.222 of 63.371    13
link's cycles skipped, seed 2)         offered
``test=pause`` (link 3 silent 33       63.959 after the    13
cycles)                                pause
``test=starvation``                    longest wait 131    
                                       choices
=====================================  ==================  ==============

The hand-off model was measured with every tile as its netlist and SPEF and
compared with flat timing of both netlists: the largest differences were
-1.4 ps at SS (egress out early), -0.9 ps at TT and -0.7 ps at FF (scan in
hold), against 8 ps.
On a build of commit 8404a62 (the design of release 1.3) the model of the
old scripts differed from flat timing by up to 33.7 ps at SS, on the early
clock-to-output arcs of ``egr_data`` and ``refill_out``; measured on the tile's
views, the same comparison had given 7.0 ps.
The tile's own views, compared with its netlist for the record, still differ
by up to 29.6 ps at SS on egress out early.
``make check-port-timing`` was not run on this build.
