Taffrail-RRE design review
==========================

The plan of the engine was reviewed before any design work, by reading it
against the requirements alone.
Each finding is a concrete case worked through the plan, and only faults
that could be shown are listed.
The plan was then fixed, and each fix below is part of *Taffrail-RRE
specification* and *Taffrail-RRE interface*.
No requirement was eased.
The runs named ``test=...`` are the runs of the testbench (see *Taffrail-RRE
specification*, section Verification and sign-off).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Link 0 sends F0 in cycle 0 and F1 in cycle 1. With the write command
       registered twice before the queue write, the entry is written from a
       capture register that F1 has already overwritten, so the entry of F0
       holds the payload of F1.
     - serious
     - The registered valid of each link, taken with its credit check, is the
       write command. Each tile registers it in cycle 1 and writes the entry
       at the end of cycle 2 from its second capture register.
     - ``test=workload`` and ``test=backpressure`` with back-to-back flits,
       checked bit-exact, and flat timing of the write command
   * - R2
     - With one egress credit, slots 0 and 1 complete in consecutive issues.
       Slot 1 reaches the egress register after the last credit is used, and
       with ``egr_valid`` taken from that register it leaves again in every
       stalled cycle. A credit taken from a held shadow stage repeats in the
       same way and overflows the queue.
     - serious
     - ``egr_valid`` is the egress valid register while the stall is low, and
       a flit counts as sent only with ``egr_valid`` high. Ingress credits
       come from a pending-credit counter that counts only reads with the
       stall low.
     - ``test=backpressure``, whose receiver model fails on a flit beyond its
       credits or a repeated result, and whose router models fail on a queue
       overflow or an excess credit
   * - R3
     - Read as filling the low bits, the sign fill of the converter makes -1.0
       wrong by 2^126 - 1 LSBs, and 1.0 + (-1.0) rounds to 0x34000000.
     - minor
     - The bits below the shifted value are zero and the bits above it copy
       its sign.
     - ``test=special``, with opposite pairs that must give +0
   * - R4
     - ``rst_n`` is asserted in mid-traffic with no egress credit. The stall
       keeps the pipeline gates closed, so the reset never reaches the slots,
       flags and valid bits behind them. After the reset, a slot that held
       1.5 returns 2.5 for a true 1.0.
     - serious
     - Every clock gate is open while its local reset is asserted, the mirror
       registers of the strip take the delayed reset of the tiles, and the
       minimum length of the compute reset covers its synchronizer, the reset
       pipeline and the deepest pipeline.
     - ``test=compute_reset``, followed by an exact reduction, and the
       four-state Icarus run
   * - R5
     - An AHB read is waiting when ``rst_n`` is held for 200 cycles, and after
       the reset each side waits for the other for ever. In another case a
       fabric reset in the request phase of a write to ``SLOT_EXPECT[2]``
       clears the address and data while the compute side samples them.
     - serious
     - Compute-ready crosses into ``hclk``. An access gets ERROR while it is
       low, and a waiting access ends with ERROR when it falls. The request
       registers have no reset, a side leaving reset waits for the handshake
       line of the other side to be low, and the minimum length of each reset
       covers one handshake round trip.
     - ``test=compute_reset``, ``test=fabric_reset`` and
       ``test=bridge_reset``, each reset at each phase of a read and of a
       write, with an access in the first cycle after it
   * - R6
     - The egress receiver has granted 4 credits when ``rst_n`` is asserted
       alone. The count of the engine returns to zero while the receiver still
       counts 4 as held, so it never grants again and the stall stays high. A
       router holding 3 unused credits receives 8 more and sends 11 flits.
     - serious
     - The compute reset also resets the link ends of the routers and of the
       egress receiver, as an integration rule. Flits in flight are lost.
     - ``test=compute_reset``, with the link models reset by ``rst_n``,
       resuming to exact results
   * - R7
     - With 40 last flags counted, a write of 32 to ``SLOT_EXPECT`` leaves the
       slot waiting for ever, and so do 0 and values above 64. A second last
       flag from rank 5 takes the count from 62 to 65, which either hangs or
       completes the slot without rank 63, whose late flits then corrupt the
       next reduction.
     - serious
     - The expected count is copied at the first contribution, and only 1 to
       64 is accepted. Completion is at or past the expected count. A 64-bit
       rank mask flags a second last flag or a contribution after the last,
       the error leaves in ``egr_head``, and a register write can abort a busy
       slot.
     - ``test=protocol`` and ``test=registers``, which check the error bit,
       that nothing hangs and that the next reduction is exact
   * - R8
     - After reset the eight initial credits go out in cycles R to R+7, while
       the credits of the first flits fall due in R+6 and R+7 on the same
       line. Two credits are lost.
     - minor
     - The pending-credit counter of R2, which the reset loads with CREDITS.
     - ``test=compute_reset`` and ``test=both_resets``, which check full rate
       after reset and never more than CREDITS credits at a router
   * - R9
     - Errors are flagged in the ``clk`` domain while ``irq`` is an ``hclk``
       output, and the bridge moves data only on request.
     - minor
     - A sticky error summary crosses into ``hclk``, drives ``irq`` and is
       cleared through the bridge.
     - ``test=protocol``, which checks that ``irq`` rises and clears
   * - R10
     - About 5,750 scan flip-flops at 0.3645 um2 take 2,096 um2, half of a 47
       by 155 um core at 58%. With the other cells the tile is at 60% after
       synthesis and at 64 to 68% after the clock tree, hold buffers and
       repair.
     - serious
     - The core is sized from its flip-flops, near 8,300 um2 (50 by 170 um),
       and the die near 1,010 by 180 um. The clock and stall figures follow
       from that outline.
     - the first synthesis record in ``runs/``, with cells, flip-flops and
       area, and the utilization script on the final tile
   * - R11
     - The gates of the tiles are clocked near 420 ps against 595 ps at the
       strip registers, a lead of 175 ps and not 100. Clock to output of
       SDFHx1 and the gate setup take about 160 ps and not 95. The fanout in
       the tile keeps about 250 ps and not 445, so the tile could sign off and
       still fail flat timing by 190 ps.
     - serious
     - The stall register is clocked from an early tap (see R17), the stall
       table is corrected, the constraints of the tile allow the stall 250 ps
       from its pin to the last gate enable, and hold to tile 0 is checked at
       FF.
     - the constraints of the tile, and flat timing of the stall path into
       every tile, setup at SS and hold at FF
   * - R12
     - The split books 30 + 60 ps of skew, while 5% derates on about 1,190 ps
       of unshared clock path add about 60 ps. That gives about 150 ps
       between the strip and a tile.
     - serious
     - Skew is the spread of underated arrival over every compute register at
       each corner, and OCV is taken in the timing checks. The branch to the
       strip leaves the trunk as late as the floorplan allows.
     - the skew and insertion script at each corner
   * - R13
     - The write and issue commands and the reset cross the row from strip
       registers to tile registers with no input constraint on the tile.
     - minor
     - Each has a row in the constraints of the tile.
     - the constraints of the tile, and flat timing
   * - R14
     - After clock to output, setup, uncertainty, in-tile skew and derate, a
       stage keeps about 880 ps and not 1,000. The normalize stage comes
       nearest.
     - minor
     - Stages are planned at 850 ps, and the spare fourteenth cycle is kept
       for normalize.
     - placed timing of the tile by stage in ``runs/``

Second review
-------------

A second review of the fixed plan found five more cases, by reading alone,
with nothing run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - After an abort, flits of the old reduction that arrive late are added
       to the next reduction on the slot, whose result is then wrong with no
       error bit.
     - serious
     - An aborted slot is disarmed. Its entries are discarded and set bit 5
       (discard) of ERROR until software arms the slot again by bit 1 of
       ``SLOT_CONTROL``, after the sources have stopped and drained (see
       *Taffrail-RRE interface*, section Aborting a slot).
     - ``test=protocol``
   * - R16
     - Credits sent around the release of the compute reset, while a link end
       is still in reset, can be lost for good and hang the engine.
     - serious
     - The link ends follow a fixed reset timing. They must be out of reset by
       edge 16, the engine samples the links from edge 17 and it returns its
       first credit in the cycle after edge 17 (see *Taffrail-RRE interface*,
       section Compute reset).
     - ``test=compute_reset`` and ``test=both_resets``
   * - R17
     - The early clock tap of R11 puts the stall register near 420 ps while
       the other compute registers are near 595 ps, which breaks the 100 ps
       skew limit.
     - serious
     - The stall register is clocked near 505 ps and every other compute
       register between 505 and 595 ps. This keeps about 75 ps of slack on the
       stall path and a spread of 90 ps.
     - Not covered yet, because the clock tree is not built. The skew and
       insertion script and flat timing of the stall path cover it at the
       first full pass.
   * - R18
     - An AHB write in the first cycle after ``hresetn`` rises is lost, while
       the slave answers OKAY.
     - serious
     - The address-phase registers of the slave have no reset and load
       whenever ``hready`` is high. A captured access is held with wait states
       until the synchronized fabric reset ends, and is then performed.
     - ``test=fabric_reset``
   * - R19
     - A compute reset during a register read can return corrupted data with
       an OKAY response.
     - serious
     - The read-data register of the bridge has no reset and loads only when
       the compute side performs an access.
     - ``test=bridge_reset``

Third review
------------

A third review read the changed sections of the specification (the margins
of the floorplan, the clock structure, the power grid, the split of the IR
limit and the tile views of *Timing budgets*) against the requirements and
the locked limits, by reading and arithmetic alone, with nothing of the flow
or the sign-off run.
The margins, the tile views and the split of the IR limit showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The stall register now hangs on the strip's branch and may be clocked
       at 595 ps, while the stall table still takes 505 ps and an 85 ps lead.
       With the gates of tile 15 at 420 ps, the table's own items (175 ps of
       lead, about 50 ps of clock derate, 160 ps of clock to output and gate
       setup, 730 ps of wire and tile, 45 ps of data derate) leave about
       -19 ps, so the wide margin claimed in Clock structure is not shown,
       and no flat timing has been run with the register there. The table
       also counts the gate setup twice, because *Timing budgets* puts it
       inside the tile's 250 ps.
     - serious
     - The table takes the launch at 595 ps, counts the gate setup once
       inside the tile's 250 ps and leaves about +45 ps (about +100 ps at
       the strip's mean near 540 ps). Clock structure says that flat timing
       must confirm it. This supersedes the early tap of R17 for the stall.
       Applied to the specification.
     - flat timing of the stall path into every tile (``check-flat``), setup
       at SS and hold at FF, on the next routed top
   * - R21
     - Command paths and *Timing budgets* (Commands and reset) still put the
       write command on a strip register between 505 and 595 ps with no lead
       term. It ends at the gates of the second capture registers, which lead
       the tile's mean by about 120 ps, and now leaves the early tap. Without
       a lead it missed setup into tiles 14 and 15 by 19 ps at the first
       global route of run 007, where the count gave it 140 ps.
     - minor
     - Both sections put the write command on the early tap, 40 ps ahead,
       with about 235 ps on paper, and say that the count proved optimistic
       in run 007, so flat timing decides. Applied to both documents.
     - flat timing of the write commands into the gates of tiles 14 and 15
       (``check-flat``), and the sign-off command's clocks check of their
       port skew
   * - R22
     - Clock structure keeps 370 ps to the tile pins with SLVT buffers. Run
       008 built the tree of SLVT BUFx12f and read 425 ps at the pins and
       621 ps at the strip's registers at SS, which the tree aims at the
       tiles' mean (425 ps and the tile's 189 ps of run 006 make 614 ps).
       The mean alone is past the 595 ps limit on any register, and the
       strip's registers fall outside the 505 to 595 ps that the stall and
       command budgets assume.
     - serious
     - The split carries the top's measured 425 ps and gives the tile about
       165 ps, which its SLVT tree must show once it is built, or the top's
       repeater size and span are chosen again for the double-width wire.
       Clock structure and the split then state the achieved figures.
     - the skew and insertion script (``check-skew``) at SS on the next
       routed top, and the tile's mean clock arrival in its sign-off
   * - R23
     - Clock structure rested the 100 ps window on a tile spread of 50 ps at
       most, while the split gives the tile 60 ps and run 006 measured
       80.3 ps. At run 007's extremes (129.2 ps at SS from the early tap,
       74 ps ahead, to the latest registers of tile 6) a 40 ps lead gives
       about 95 ps at SS, without the 10 ps kept in hand.
     - serious
     - Clock structure derives the window from the split's figures (30 ps
       between pins and 60 ps in a tile make a span of 90 ps) and keeps the
       lead within half of that span. The tile's tree must meet its 60 ps.
       The text is applied; the tile's tree is not.
     - the skew and insertion script (``check-skew``) at SS, TT and FF, and
       the tile's clock skew in its sign-off
   * - R24
     - The mesh is sized from a point's 4.9 mA spread evenly over a cell of
       50 by 50 um (about 4 mV). The same section says the analysis draws
       each tile's current at the middle of its straps, along the M8 pair at
       mid-height. A resistor-mesh calculation of one 50 um column (M9 of a
       rail every 6.25 um, M8 every 12 um, 0.2 ohm per um of 2 um strap,
       14.8 mA along the mid-height strap, points at mid-height and 50 um
       above and below) gives about 7.8 mV, and 5.4 mV with the current
       spread evenly. With the 10 to 11 mV of the path through the
       single-cut stacks the top reaches about 18 mV, 2.5 to 2.7% of 0.7 V,
       against its 2.5%. The 2.07% and 2.12% quoted stand in no run record.
     - serious
     - The derivation takes the load where the analysis draws it, and the
       grid gains margin along the mid-height line, for example a second
       strap of each rail beside the pair, which also shares the stack
       current. The figures quoted from an analysis are recorded in a run
       record first.
     - the sign-off command's ir check of the top on the next whole run,
       against 2.5% on ``VDD`` and ``VSS``

Run 009 measured what these rows name.
Flat timing gave the stall +318.5 ps into tile 15 at SS and the write
commands +250.0 ps (R20, R21).
The latest register of the array was clocked at 563.7 ps at SS, and the
array spread over 65.3, 48.7 and 44.5 ps at SS, TT and FF, with the tile's
own skew at 41.0 ps (R22, R23).
The sign-off command read 3.85% of static drop on ``VDD`` and 3.53% on
``VSS`` (R24), with the worst cells in the rows of the margins over and
under the tiles rather than at the tiles, whose nodes read 2.13%; that miss
stays open.

Fourth review
-------------

A fourth review read the changed *Power grid* section of the specification
(the margin straps and the mesh pitch of 11.88 um) and the grid script
against the kit's layer rules, recomputed the strap positions for this die,
and read the grids that the script built on the routed top of run 009, their
static analyses and a sampled run of the kit's deck on windows of the
streamed layout.
The strap positions, spacings and stacks matched the script, and the pair at
mid-height had not moved.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The section quoted its estimate as standing in a run record that did
       not exist yet, the case R24 raised.
     - serious
     - The estimate is given as an estimate, beside the old grid's, and goes
       into the record of the next whole run with that run's sign-off.
     - the record of the next whole run
   * - R26
     - The grid generator dropped a margin strap without a message in three
       of six trial grids (the 0.72 and 0.96 um straps 0.34 to 0.44 um from a
       tile), and its repair of channels filled the gap with cut pieces, so
       the analysis still looked healthy and no check would have seen it.
     - serious
     - The grid script checks each margin strap after generation (whole,
       1 um clear of other M8, a stack on each M5 strap of its rail) and
       stops otherwise; make stops on any missing stack where straps of one
       rail cross (PDN-0110).
     - ``make top-pdn``; the check stopped on a trial grid with 0.72 um
       straps
   * - R27
     - The text said the mesh ended 4 nm short of the stubs, where it
       overlapped them by 4 nm, and gave the margin straps the layer table's
       0.5 um spacing, where the deck asks 1 um beside any M8 of 1 um or
       wider, so the 1.04 um gap has 40 nm to spare.
     - minor
     - The text and the script's comment are corrected.
     - the sign-off command's drc check of the top
   * - R28
     - The deck was sampled on an earlier trial grid, whose south straps lay
       1.27 um apart, and no window covered the south-west corner.
     - minor
     - The committed grid was sampled again with a south-west window.
     - the sign-off command's drc check of the top on the next whole run
   * - R29
     - The margin straps run to the block's edges (``VSS`` from x = 0.07 um),
       which the integration notes do not tell the chip team, and those notes
       still describe M8 at a 12 um pitch.
     - minor
     - The integration notes give the new grid and ask for M8 and M9 of the
       chip to keep 1 um clear of the block's edges.
     - reading of the integration notes

Run 010 measured what these rows name.
The grid script found each margin strap whole, 1.04 um clear of other M8,
with 744 stacks on 186 M5 straps, and the grid had no missing stack (R26).
The sign-off command read 2.17% of static drop on ``VDD`` and 2.16% on
``VSS``, as the estimate gave (R25, R24), and its deck found no judged marker
in 384 windows (R27, R28).
The integration notes give the new grid and the clearance at the block's
edges (R29).

Fifth review
------------

A fifth review read the changed *Clock structure* section of the specification
(the double-width trunk and legs and the M6 closure under the M8 straps)
against the kit's layer rules, and worked its cases through the routed trial
from run 013's placement, with the kit's deck run on test shapes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - The rule draws the trunk and legs 0.064 um wide on M6 and M7. The
       kit's width table for both layers allows only 0.032, 0.16, 0.288,
       0.416 and 0.544 um, its deck states that a width may not be an even
       multiple of the minimum (M6.W.3 and M7.W.3), and V5 has cut classes
       only for the widths in the table. In the routed trial all 23 M6
       polygons of the 21 ruled nets (2,371 um) are 0.064 um wide. The
       detailed router reported no violation, and the deck as coded marks
       only pieces shorter than 0.641 um. A 0.4 um piece 0.064 um wide was
       marked at both ends, and a 5 um piece was not marked. The layout
       breaks the kit's rule and passes only through that gap, and a short
       ruled piece in a later route fails the sign-off, because stock
       blocks do not break M6.W.3.
     - serious
     - The trunk and legs keep the minimum width and get double spacing on
       M6 and M7 alone (rule ``clock_2s``), because the table has no double
       width. A width of 0.16 um was not tried.
     - the sign-off command's drc check of the top on the release run
   * - R31
     - The section says that the tree runs on M6 between the strap pairs
       without a jog. In the routed trial, ``clock_tiles_8_15`` (x = 645 to
       888 um) and ``clock_tiles_14_15`` (x = 889 to 949 um) run at
       y = 107.79 um, over the pair at 100.1 to 105.1 um, and reach it by
       default-width M5 risers of about 11 um at each end (32.7 and 21.8 um
       of M5). The check counts no V6 cut and no M6 under a strap on these
       nets, so it reports the tree as clean. The leaves were sized without
       the risers, and tile 14 arrives latest, at 336.5 ps against a mean of
       332.1 ps.
     - minor
     - No change to the flow is needed, because the pins spread 8.2 ps.
       The text now says that the tree runs on M6 in the open bands between
       the closures, and that the legs east of tile 8 cross the next pair on
       M5.
     - ``make check-clock-wires`` on the release run's build
   * - R32
     - The tree stands 6 um above the clock pin (tree_y = 96.70 um). The
       open M6 band runs from 93.49 to 99.83 um, between the closures of
       the pair at mid-height and the next pair, and the tree's M6 already
       uses 94.61 to 98.66 um. The pair at mid-height stays where it is, so
       an M8 pitch below 10.7 um closes tracks that the tree uses now, and
       one of 8.75 um or less closes M6 over tree_y itself. The tree then
       goes round, as on the first trial of the new grid (tile pins 585 to
       897 ps). Nothing stops before the sign-off, because tree_y is set
       without reference to the straps, the clock-wire check fails only on
       missing inputs, and no make target runs it.
     - minor
     - ``make check-clock-wires`` now fails on any V6 cut or M6 under a
       strap on the tree, and failed on run 013's database (510 V6 cuts).
       Placing tree_y in the middle of the open band by query is not done,
       and the check is not yet part of ``make signoff``.
     - ``make check-clock-wires`` on the release run's build

Sixth review
------------

A sixth review read the changed scheduling rule (*Taffrail-RRE interface*,
section Scheduling and accumulation, and the specification's Scheduler) as it
stood with a round-robin search over the links with open entries, and worked
its cases cycle by cycle and on a cycle model of the rule.
R33 changed the rule to the choice by age that the documents now give.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - Reductions of 64 flits a link, links in step. Link 3 sends nothing for
       33 cycles after its 32nd flit of slot 2. Links 0 to 2 finish slot 2
       while link 3's queue is empty, so the ready search opens slot 3 for
       them. With both slots open, the open search's pointer gives links 0
       to 2 three choices in four, and link 3 stays a reduction behind at
       about 32 operands a cycle for the rest of the run.
     - major
     - The open slot whose reduction started first is chosen, with no
       search over the links. The late link then finishes slot 2 before
       slot 3 is served.
     - ``test=pause``
   * - R34
     - An abort of an idle slot every 20 cycles while slot 0 stays open. If
       the abort's cycle broke the row of 32 choices, the waiting entry
       would never issue.
     - minor
     - The interface says that a cycle with the stall or an abort neither
       counts nor breaks the row, and the counter holds in it.
     - not tested directly
   * - R35
     - The specification's "passed over a waiting head" can be read as the
       search scanning past the link, which clears the counter on every
       second choice.
     - minor
     - The counter counts every choice by age that leaves a head waiting.
     - ``test=starvation``
   * - R36
     - The decoded copy of the issued slot, loaded for a discard of a
       disarmed slot that is armed in the same cycle, would open the slot
       without a first issue.
     - minor
     - The copy is loaded only for issues that add to a slot. An abort and a
       discard clear it.
     - not tested directly
   * - R37
     - An abort that takes effect in the cycle after its slot's complete
       issue: the interface left open whether the reduction counts as
       aborted.
     - minor
     - The interface says that such a reduction is not aborted, its result
       leaves without the error bit and the slot is only disarmed. The
       completion stage decides after the complete issue has cleared the
       slot.
     - not tested directly
   * - R38
     - The STATUS fields had been narrowed to four slots.
     - minor
     - Bits 4:0 and 12:8 again, with bits of slots at or above ``SLOTS``
       reading 0.
     - ``test=registers``
   * - R39
     - A ``SLOT_EXPECT`` write that crosses the bridge while a reduction on
       the slot starts: the interface gives no ``clk`` window for the write,
       so a testbench can't tell which reduction it changes.
     - minor
     - The interface (Register map) gives the window: a write reaches the
       compute side in a ``clk`` cycle between the end of its address phase
       and the end of its data phase, and a flit issued in that window may
       see the register before or after it.
     - not tested directly
   * - R40
     - A link that carries an aborted slot and a slot that keeps sending
       never holds all its credits again, so the drain test of the interface
       never passes and the aborted slot can't be armed.
     - minor
     - The interface (Aborting a slot) bounds the drain of such a link: a
       flit has drained at most 1,056 choices after it arrives, since each
       of the 8 entries up to it is issued within 132 choices.
     - not tested directly
   * - R41
     - The interface did not say which ERROR bit an illegal slot sets.
     - minor
     - It sets the illegal-slot bit and not the discard bit, stated once in
       the interface.
     - not tested directly
   * - R42
     - The bound of 132 choices holds for the oldest entry of a queue, from
       the first choice in which it is oldest, not for any entry.
     - minor
     - The interface says so.
     - ``test=starvation``
   * - R43
     - Links that send the same slots in different orders issue at most two
       links together, so "takes what the links offer" is false for them.
     - minor
     - The claim is limited to links that send the same slot sequence.
     - none
