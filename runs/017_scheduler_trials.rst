Run 017: the scheduler's choice, judged at placement and global route
=====================================================================

The four tests added at commit 99e5817 failed on the RTL frozen at fa16e0e.
With one round-robin search over the links, links 0, 2 and 3 on a new slot
were served three choices in four and a single late link 1 on the old slot
one in four, so a lag of three cycles grew until the engine took two links a
cycle:

.. code-block:: text

   test=out_of_step: FIGURE out_of_step_operands_per_cycle 32.191, latency 39 cycles: FAIL
   test=skipped_cycles: taken 32.524 of 40.543 operands a cycle offered: FAIL
   test=starvation: the waiting flit issued after 0 choices: FAIL

Each version of the mended scheduler below was synthesized and laid out in a
scratch build of the top from floorplan on, at 8 threads, with the tile of
a build of the frozen RTL from the same inputs as run 016.
The base build of the frozen RTL gave -10.3 ps at placement, +20.1 ps after
the tree and +11.1 ps at global route.
Unplaced delays are from OpenSTA on the synthesized netlist at SS with ideal
clocks and no wires.

========================================  =========  ==========  ==========  ============
Scheduler version                         Unplaced   Placement   Tree        Global route
                                          (ps)       (ps)        (ps)        (ps)
========================================  =========  ==========  ==========  ============
frozen RTL (one round-robin search)       636.6      -10.3       +20.1       +11.1
a. open search over the links, slot        683.7      not run     not run     not run
   look-up after the queue's read
b. as a, with each link's head and         689.4      -78.8       not run     not run
   ready bit registered
c. as b, with the head's slot registered   690.0      -463.6      -416.4      stopped
   one-hot
d. choice by age over one-hot slots        609.1      -50.0       -39.7       +12.8 / +10.0
   decoded ahead of the queue's read                                          hold
========================================  =========  ==========  ==========  ============

In version c the placer left the chosen link's cone spread over the strip's
36 um width, and a path from ``scheduler.slot_disarmed[1]`` to
``link_gen[1].ingress.queue_ready`` crossed it six times through buffers of
repair_design, 1,568 ps against 1,105 required.
Registering more of each link's state moved the cone away from the pointers
that it reads and did not pay.

A sixth review of the rule worked a pause of 33 cycles on one link through a
cycle model of version a: with two open slots, the open search served the
three leading links three choices in four and the late link stayed a
reduction behind at about 32 operands a cycle.
Version d chooses the open slot whose reduction started first, which needs no
search over the links: the look-up runs over the four slots from one-hot
slots that each ingress link decodes ahead of its queue's read.
The deepest path of the strip left the scheduler: after the tree and at
global route the worst paths are the completion stage's (``issue_rank`` or
``issue_discard`` into ``completion_error``), whose logic is unchanged.

.. code-block:: text

   cts: tile registers at 602.5 ps, 176.3 ps inside the tile
   cts: legalized, clock_strip_free_buffer aimed at 602.5 ps, 546 registers at 610.7 ps
   cts: legalized, clock_strip_gate_0_buffer aimed at 602.5 ps, 450 registers at 635.1 ps
   [INFO RSZ-0032] Inserted 1200 hold buffers.
   [INFO RSZ-0032] Inserted 480 hold buffers.
   global route: no overflow
   worst slack max 12.8
   worst slack min 10.0

The first tree stage of version d stopped with FLW-0053: a gated strip
register came out at 611.9 ps before the strip was aimed, later than the
tiles' 602.5 ps, and report_clock_latency then shows no internal latency of
the tiles.
The stage now reads that latency (176.3 ps) from the tile's SS view (commit
eaecece).
The gated strip branch (``pipeline_clk``, 450 registers) has a sixth level
where the frozen RTL's 446 had five, and arrives 24 ps after the free branch,
against 7 ps before.
Global route then inserts 1,680 hold buffers in its two rounds, against 673.
This was not mended.
