Taffrail-RRE specification
==========================

Taffrail-RRE is the reproducible FP32 reduction engine of one processor
quadrant.
Cores send vector contributions to it over four credit-based ingress links,
and it returns each finished sum as one 512-bit flit on a credit-based egress
link.
Each FP32 operand is converted to an exact 320-bit two's complement integer
whose least significant bit (LSB) weighs 2^-149.
Because all partial sums are exact, the result does not depend on the order in
which the contributions arrive.
The engine is a row of 16 lane tiles, one for each 32-bit element of a flit,
with the top's own logic in a strip at the west end.
It is built in ASAP7 and runs at 850 MHz.

What you see at the ports and registers is specified in *Taffrail-RRE
interface*.
The constraints derived from this specification are given in *Timing
budgets*.

Levels and sizes
----------------

The engine has two levels.
The tile is hardened once and placed 16 times.

=========  ======  ==================  =================================================
Level      Copies  Planned cells       Contents
=========  ======  ==================  =================================================
rre_tile   16      28,000              one lane: its slice of the four link queues,
                                       four converters, the adder tree, the slot
                                       accumulators, normalize and round, the egress
                                       register and the refill stage
rre_top    1       14,000 of its own   link control, scheduler, completion counters,
                                       stall, egress control, the AHB-Lite slave and
                                       registers, clock and reset logic, and scan
=========  ======  ==================  =================================================

rre_top instantiates rre_tile with no parameter override.
Both levels take their sizes from the package ``rre_pkg``.

=========  =====  ========  ===================================================
Parameter  Value  Range     Meaning
=========  =====  ========  ===================================================
SLOTS      4      2 to 5    accumulator slots per lane
CREDITS    8      fixed     queue entries per ingress link
=========  =====  ========  ===================================================

SLOTS is the main lever on the size of the tile, because each slot adds a
320-bit accumulator and its flags to each lane.
The first synthesis counts cells with SLOTS = 4, and SLOTS is then set within
its range to come nearest 28,000 cells a tile.
If no setting comes near, the planned size in this specification is corrected.
No logic is added or removed to reach a size.
Throughput is the same at any slot count.
CREDITS follows from the credit loop (see Flow control).

Clocks and modes
----------------

=====  ======  ========  ==========================================================
Clock  Port    Period    Registers
=====  ======  ========  ==========================================================
clk    clk     1.176 ns  the compute domain, which is all tiles and the strip
                         except the AHB-Lite side
hclk   hclk    2.0 ns    the fabric domain, which is the AHB-Lite slave, its half
                         of the register bridge and the ``irq`` register
=====  ======  ========  ==========================================================

The two clocks are asynchronous to each other.
Both must run while either reset is asserted.

=====  =========================  ===============
Mode   Clocks                     Case analysis
=====  =========================  ===============
func   clk 1.176 ns, hclk 2.0 ns  ``scan_en`` = 0
shift  clk and hclk 10 ns         ``scan_en`` = 1
=====  =========================  ===============

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Each signal that crosses between the clocks, and each reset input, passes a
two-flop synchronizer in the module ``rre_sync``.
Its two stages are the registers ``stage1_q`` and ``stage2_q``.

==================  ===========  ======  ==============================================
Signal              From         Into    Notes
==================  ===========  ======  ==============================================
compute reset       ``rst_n``    clk
fabric reset        ``hresetn``  hclk
bridge request      hclk         clk     address, data and direction held stable
                                         while the request is high
bridge acknowledge  clk          hclk    read data held in a register without reset
compute-ready       clk          hclk    low while the compute domain is in reset
error summary       clk          hclk    sticky, drives ``irq``, cleared through
                                         the bridge
==================  ===========  ======  ==============================================

The register bridge is a four-phase request and acknowledge handshake.
The fabric side loads the address, write data and direction into registers
that have no reset, and holds them while its request is high.
A request that the compute side has already seen therefore stays valid through
a fabric reset.
The compute side performs the access and loads its read-data register, which
also has no reset and loads only when the compute side performs an access.
Data that a completed read has left there cannot be changed by a compute reset
before the fabric side takes it.

While compute-ready is low, the slave answers all accesses with ERROR and
starts no handshake.
An access that is waiting on the bridge when compute-ready falls ends with
ERROR.
After either reset, a side waits until the handshake line of the other side is
low before it starts an access.

The address-phase registers of the slave have no reset and load in each
cycle with ``hready`` high.
An access whose address phase comes in the first cycle after ``hresetn``
rises is therefore captured.
The slave holds it with wait states until the synchronized fabric reset has
ended, and then performs it.

Pipeline
--------

Take a flit that is at the ingress pins in cycle 0.
Each entry of the table below is the register that is loaded at the end of
that cycle.

=======  ==========================================  ==================================================
Cycle    Strip                                       Tile k
=======  ==========================================  ==================================================
0        valid and header of each link, and the      lane k of the payload of each link
         write command
1        header queue, and the head register of an   write command register, second capture register
         empty queue
2        scheduler choice, into the issue register   queue entry, written from the second capture
                                                     register
3        completion register (complete flag and      issue register
         result error), slot state updated
4        shadow pipeline, and the credit register    queue read into the operand register, which frees
         of the link                                 the entry, and the complete flag taken
5                                                    converters
6                                                    tree, port 0 + 1 and port 2 + 3
7                                                    tree, the pair
8                                                    slot accumulate, or accumulate and drain
9 to 11                                              absolute value, leading-one search and shift,
                                                     round
12       egress valid and egress header              egress register
=======  ==========================================  ==================================================

The completion bookkeeping sits one cycle behind the scheduler's choice, so
that neither has to fit the other's logic into its cycle (see the record of
run 002 in runs/).
The completion register drives the tiles' ``issue_complete`` in cycle 4, one
cycle after the rest of the issue command, and each tile takes it with its
operand register.
The scheduler keeps the disarm state of the slots itself, so a head for a slot
whose abort was issued in the previous cycle is already discarded.

The credit for the entry is at the ``ingL_credit`` pin in cycle 5 at the
earliest, and the result is at the egress pins in cycle 13.
The specification allows 14 cycles from a flit that carries a last
contribution to its result at the egress pins.
The spare cycle is kept for one more stage where timing needs it, most likely
in normalize, and no stage is added beyond it.

Each stage is planned for about 850 ps of logic (see Budgets).
The write and issue commands leave strip registers, cross about 900 um of the
row and are registered in each tile.
The stall is the only signal that crosses the row and then drives logic in
the same cycle.

Flow control
------------

Ingress
~~~~~~~

Each link has CREDITS queue entries.
The header of an entry is held in the header queue of the strip, and its
payload as a 32-bit slice in each tile.
The write command of a link is its registered valid taken together with
whether the link has a credit outstanding.
A flit that arrives with no credit outstanding is written nowhere and sets the
overrun bit of its link in ERROR.

Each link has a pending-credit counter, which the compute reset loads with
CREDITS.
The counter counts the entries that the tiles read while the stall is low, less
the credits already sent.
A read counts in the cycle in which it happens, so the credit register can send its credit in
the next one.
The link returns one credit a cycle (a one-cycle pulse on ``ingL_credit``)
while the count is not zero.
A credit therefore leaves no earlier than the cycle after the tiles read the
entry, and no queue holds more than CREDITS flits.

The credit loop sets CREDITS.
A flit sent in cycle 0 returns its credit in cycle 5, and a router that sends
in the cycle after it samples a credit uses it in cycle 6.
One credit thus comes round in 6 cycles.
Eight entries keep a link at one flit a cycle and leave the router 2 cycles
of slack.

Scheduler
~~~~~~~~~

The scheduling rule is given in *Taffrail-RRE interface*, section Scheduling
and accumulation.

The scheduler marks a slot open from the busy bits of the completion stage
(``slot_busy``), and never while it holds the slot disarmed.
The completion stage updates a busy bit a cycle after the issue, so the
scheduler loads a one-hot copy of the issued slot with the issue register,
for issues that add to a slot, and this copy stands in for the busy bit in
that cycle.
Each ingress link decodes the slot of every queue entry ahead of the read, so
the scheduler compares heads as one-hot slots.
The start order of the reductions is kept as a matrix of older-than bits,
which the round-robin search updates when it issues to a slot that is not
open.
The choice by age is a look-up over the four slots, with no search over the
links.
It runs beside the round-robin search and the group compares, and its result
only selects between the two groups.
A counter of choices by age that left a head waiting forces a round-robin
choice when it reaches 32.
Any other choice clears it, and cycles with the stall or an abort hold it.
The choice is made in cycle 2 of the pipeline either way, so the latency is
that of the table in Pipeline.

With all four links sending the same slot sequence, as in the sustained
workload, one flit of each link issues in each cycle, which is 64 operands
a cycle.
When a link falls behind, its heads belong to a reduction that started before
the other links' next one, so the choice by age serves them first.
The throughput lost is that of the choices that close the gap, after which
the links run in step again at 64 operands a cycle.

The tiles free a discarded entry without adding it, and its credit is returned
as for any other.

Completion
~~~~~~~~~~

Each slot has a counter of last flags, a 64-bit mask of the ranks that have
sent their last flag, and an expected count.
The expected count is copied from the register ``SLOT_EXPECT`` of the slot
when its first contribution issues, so a write to that register changes only
the next reduction.
An issue that brings the count to the expected count or past it carries the
complete flag.

The cases that set the error bit of the slot are listed in *Taffrail-RRE
interface*, section Completion, and the source rules and what follows when
one is broken in section Source rules.
The error bit leaves with the result in ``egr_head``, and the completion error
bit of ERROR is set one cycle after the completion register is loaded.
A slot whose last flag never comes stays open to the scheduler, and the
scheduler's wait limit keeps the other slots' entries moving (see Scheduler).

Each slot also keeps what remains of its expected count.
The issue is judged against all SLOTS slots at once, and the issued slot's
verdict is selected last, so the slot number is not on the long path of cycle
3 (see the record of run 005 in runs/).

Drain
~~~~~

At the accumulate stage, a complete issue adds its sum, sends the new value to
the round pipeline and clears the slot, all in one cycle.
A flit of the next reduction can therefore hit the slot in the next cycle.
The slot accumulate is held to one cycle for the same reason, so that
back-to-back flits to one slot need no forwarding.

Stall
~~~~~

The strip holds a registered stall, which is high in every cycle in which the
egress credit count is zero.
While it is high, all pipeline registers hold their values.
These are the issue register and shadow pipeline of the strip, and in each
tile the registers from the issue register to the egress register, the slots
and their flags included.
The stall does not stop capture, queue writes, header writes, credit counting
or the refill stage.

A result that reaches the egress register with no credit left waits there,
held by the stall, until a credit returns, so the pipeline needs no skid
buffer.

The stall must freeze the strip and all tiles in the same cycle.
The strip counts ingress credits and follows the tiles through its shadow
pipeline on the assumption that they move together, and a tile that saw the
stall a cycle late would free an entry that the strip never counted.
The stall reaches the clock-gate enable of each pipeline register within the
cycle, which is why its path has a budget of its own (see Budgets).
The strip keeps a copy of the stall for its own logic, so that the stall
register that drives the bus loads only the tile pins.

Egress
~~~~~~

The egress registers of the tiles drive lane k of ``egr_data`` on the south
edge, and the shadow pipeline of the strip drives ``egr_head`` in the same
cycle.
``egr_valid`` is high when the egress register holds a result and the stall
is low.
A result held by the stall is therefore sent once, in the first cycle with a
credit.
A flit is sent, and takes one credit, only in a cycle with ``egr_valid`` high,
and each cycle with ``egr_credit`` high returns one credit.
The engine holds no egress credit after reset, and it counts up to the 16
unused credits that the receiver may hold at the engine.

Aborting a slot
~~~~~~~~~~~~~~~

A write of the abort bit of ``SLOT_CONTROL`` aborts a slot.
If the slot has a reduction in progress, the strip issues a complete flag for
it with no operands, and the result leaves with its error bit set.
The slot is disarmed in either case.
Each later entry for it is issued alone with the discard flag and sets the
discard bit (bit 5) of ERROR, until software arms the slot again by the arm bit
(bit 1) of ``SLOT_CONTROL``.
This keeps late flits of the aborted reduction out of the next one, so software
should arm the slot only after the sources have stopped and their flits have
drained.
The exact cycle rules are given in *Taffrail-RRE interface*, section Aborting
a slot.

Arithmetic
----------

A converter maps the exponent field e and fraction f of an operand to an
integer in LSB units.

=====================  ==================================================
Operand                Converted value
=====================  ==================================================
e = 0                  f
1 <= e <= 254          (2^23 + f) shifted left by e - 1
negative, finite       the 25-bit value is negated before the shift
e = 255                zero, and one of the flags NaN, +infinity or
                       -infinity is raised
=====================  ==================================================

The bits below the shifted value are zero and the bits above it copy its
sign, so no 320-bit negation is needed.
The tree and the slot add modulo 2^320.
Each slot keeps its three flags beside the 320-bit value, and the drain takes
them to the round pipeline.

The width follows from the largest finite operand, (2^24 - 1) shifted left by
253, which is just under 2^277 LSBs.
A sign bit and 42 bits of headroom bring that to 320 bits.
The sum is exact while it stays below 2^319 LSBs, which takes more than 2^42
contributions of the largest magnitude to one slot.

Rounding is to nearest, ties to even.
A magnitude that rounds to 2^128 or more gives infinity of its sign, an exact
zero gives +0, and subnormal results are exact.
The results for the flags are listed in *Taffrail-RRE interface*, section
Rounding.

Resets
------

==============  ===========  ======  ===========================================
Reset           Port         Domain  Minimum length
==============  ===========  ======  ===========================================
compute reset   ``rst_n``    clk     16 cycles of clk and 6 cycles of hclk,
                                     whichever is longer
fabric reset    ``hresetn``  hclk    8 cycles of hclk and 8 cycles of clk,
                                     whichever is longer
==============  ===========  ======  ===========================================

Both resets are active low.
Each is synchronized in the domain it resets and is synchronous after
that, because the scan flip-flops of the kit have no asynchronous reset.

Compute reset
~~~~~~~~~~~~~

After its synchronizer, the compute reset passes a two-stage register
pipeline of equal depth to all tiles.
The registers of the strip that mirror the tiles (the shadow pipeline, the
header queues and the credit return) take the same delayed reset.
All of the compute domain therefore leaves reset in the same cycle, and the
tiles and the strip move in lockstep.
Every clock gate is open while its local reset is asserted, so a stall
cannot block a reset.

A compute reset alone clears all slots and queues, loses all flits in the
engine, returns the registers to their reset values and clears ERROR.
The engine then owes each link CREDITS credits and holds no egress credit.
The fabric side sees the compute side as not ready and answers all accesses
with ERROR.
The refill stage is not reset.
You can find the cycle-by-cycle rules, counted from the first edge at which
``rst_n`` is sampled high, in *Taffrail-RRE interface*, section Compute reset.

The compute reset also resets the link ends of the four routers and of the
egress receiver.
This is an integration rule, and the link models of the testbench follow it.
The engine ignores its link inputs up to and including edge 16, so that the
link ends can leave reset first.

The minimum length covers the synchronizer, the reset pipeline to the tiles
and the deepest pipeline, which is 16 cycles of clk.
It must also last until the fabric side has seen compute-ready fall, so that
an access waiting on the bridge ends with ERROR and the handshake starts
afresh, which takes 6 cycles of hclk.
At the functional periods the clk term governs (18.8 ns against 12 ns).

Fabric reset
~~~~~~~~~~~~

The fabric reset resets the AHB-Lite slave, the fabric half of the register
bridge and the ``irq`` register.
A fabric reset alone leaves the compute domain running, and traffic on the
links goes on.
A register write whose request has already reached the compute side completes
there.

The minimum length covers the synchronizer and one handshake round trip of
the bridge, so that a handshake in progress has ended on both sides when the
slave leaves reset.
That is 8 cycles of hclk and 8 cycles of clk, and at the functional periods
the hclk term governs (16 ns against 9.4 ns).

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

================  ==================================================================
Port              Behaviour while the logic behind it is in reset
================  ==================================================================
ingress links     ``ingL_valid`` is ignored up to and including edge 16, and no
                  credit is returned before the cycle after edge 17
egress link       ``egr_valid`` is low, and ``egr_credit`` is ignored up to and
                  including edge 16
AHB-Lite          during a compute reset, each access gets ERROR while
                  compute-ready is low
AHB-Lite          during a fabric reset, ``hreadyout`` is high, and an access in
                  the first cycles after ``hresetn`` rises waits until the slave
                  is out of reset
refill stage      not reset, and its data moves in every cycle
================  ==================================================================

Scan
----

Scan is full.
Every flip-flop is a scan flip-flop except the first stage of each
synchronizer.
Each clock gate is the ICG cell of the kit behind the wrapper
``rre_clock_gate``, with its test enable on ``scan_en``, so all registers
shift.
A chain stays in one clock domain, and all scan ports are on the west edge of
the die.

==============  ======  ===============================================
Chain           Clock   Registers
==============  ======  ===============================================
2k and 2k+1     clk     tile k, for k = 0 to 15
32              clk     the compute registers of the strip
33              hclk    the fabric registers of the strip
==============  ======  ===============================================

That makes 34 chains, shifted at 100 MHz in the shift mode.
These registers are left out of the chains:

======================  ======  ====================
Synchronizer            Clock   Register left out
======================  ======  ====================
compute reset           clk     ``stage1_q``
fabric reset            hclk    ``stage1_q``
bridge request          clk     ``stage1_q``
bridge acknowledge      hclk    ``stage1_q``
compute-ready           hclk    ``stage1_q``
error summary           hclk    ``stage1_q``
======================  ======  ====================

The second stages (``stage2_q``) are on the chains.

Floorplan
---------

The die is about six times as wide as it is tall.
The strip sits at the west end and the 16 tiles stand east of it in one row,
tile 0 next to the strip, all in R0 orientation.
The west edge of each tile therefore faces the strip.
The channels between neighbours are 12 um wide at most and hold only the
repeaters and clock buffers of the top.
The margins of 4.32 um over and under the tiles hold cell rows for the top's
port buffers, one beside each pin of the tiles' buses, and for the hold
buffers of the paths from those ports into the tiles.
Global placement keeps the top's logic out of the channels and margins.

Inside a tile the data flows from north to south.
Capture and the queues are placed under the north edge, the converters and
the tree in the upper middle, the slots in the middle, round under them and
the egress registers on the south edge.
The refill register sits at mid-height.

Tile size
~~~~~~~~~

Tile utilization is the area of all placed cells except fill and decap,
divided by the core area of the tile, in the final layout.
The target is 58%.
The first cut sizes the core from its flip-flops and cells.

=============================================================  ============
Item                                                           Area
=============================================================  ============
5,750 scan flip-flops (SDFHx1) at 0.3645 um2                   2,096 um2
22,250 other cells at about 0.10 um2                           2,225 um2
the tile at synthesis                                          4,321 um2
clock tree, hold buffers and repair, about 12% more            4,840 um2
core at 58% utilization                                        8,344 um2
=============================================================  ============

A core near 8,300 um2 is, for example, 50 by 170 um.
The die is then 40 um of strip, 16 tiles of 50 um and seventeen 10 um
channels (one west of each tile and one at the east edge), which is
1,010 um.
Its height is the tile's 170 um and 5 um above and below, which is 180 um.
All of these sizes are the first cut, and the first synthesis corrects them.

Die outline
~~~~~~~~~~~

The routed tile of run 005 holds 5,000 um2 of cells (fill and decap aside) in
a core of 50.1 by 170.6 um, which is 58.5% utilization.
Its outline is 50.976 by 172.8 um, and the die built from it, with channels of
9.936 um, is 1,009.152 by 181.44 um (183,101 um2).

At exactly 58% the same cells need a core of 8,621 um2.
At the core's height of 170.6 um that core is 50.5 um wide, and the tile's
outline on the 0.432 um grid of the top is 51.408 by 172.8 um.
With 12 um channels, the widest that the floorplan allows, the die is then:

==============================================  ==================
Item                                            Size
==============================================  ==================
strip                                           40.176 um
16 tiles of 51.408 um                           822.528 um
15 channels of 12 um                            180.000 um
east margin                                     4.320 um
width                                           1,047.024 um
height, the tile and 4.32 um above and below    181.440 um
area                                            189,972 um2
==============================================  ==================

This area (0.190 mm2) is the upper bound that the die may take as a goal on
``die_area_um2``.

Pins and layers
~~~~~~~~~~~~~~~

Each top pin sits straight over or under the tile pin that it connects to,
and lane k of each bus is over or under tile k.
The control pins of each link are over or under the strip.
You can find the port lists in *Taffrail-RRE interface*.

=====  ==============================================  =====  =====
Edge   Tile pins                                       Count  Layer
=====  ==============================================  =====  =====
north  ``ing0_data`` to ``ing3_data`` (32 bits each),  164    M5
       ``refill_out[35:0]``
south  ``egr_data[31:0]``, ``refill_in[35:0]``         68     M5
west   clock, reset, stall, write and issue commands,  21     M4
       scan
east   none                                            0
=====  ==============================================  =====  =====

=====  ==============================================  =====
Edge   Top pins                                        Count
=====  ==============================================  =====
north  ingress links, ``refill_out``                   2,672
south  egress link, ``refill_in``                      1,094
west   clocks, resets, AHB-Lite, ``irq``, scan         188
east   none                                            0
=====  ==============================================  =====

Tiles route on M1 to M5.
The top routes signals on M1 to M7, and over the tiles only on M6 and M7.

Clock structure
---------------

``clk`` enters at the west edge at mid-height.
A balanced tree of top buffers in the channels, on M6 and M7, reaches the
clock pin of each tile at mid-height on its west edge.
About 970 um of wire to the far tile was first estimated at 370 ps at SS with
SLVT buffers.
The built tree of SLVT BUFx12f reaches the tile pins at about 425 ps in the
placement estimate, so the tree inside a tile must stay near 170 ps on
average, with its clock gates one buffer level below the pin.
In run 009 the latest register of the array was clocked at 563.7 ps at SS
with extracted parasitics, and the tile's mean arrival was 180.5 ps.
With the margin straps of the grid (run 010) it was 584.1 ps.
With the M6 closure and the wire rule below (run 016) it was 507.1 ps.

The branch to the strip leaves the shared trunk as late as the floorplan
allows.
This keeps most of the clock paths that the stall and the commands cross
common to launch and capture.
The registers of the strip hang on a branch of equal delay to the tiles.
``hclk`` has a local tree in the strip.

Clock skew is the spread of clock arrival, without derates, over every
compute-domain register of the array, the strip and all 16 tiles included, at
each corner.
It must be 100 ps at most.
OCV is taken in the timing checks themselves and not in the skew.
The insertion delay from the ``clk`` pin to any register must be 595 ps at
most at SS.

The stall register that drives the bus hangs on the strip's own branch with
the other strip registers, between 505 and 595 ps.
Its path to the gates of the far tile closes without a lead of its own, by
about 45 ps on paper at the latest launch (see Budgets).
Flat timing of both levels gave it +318.5 ps into tile 15 at SS in run 009
and +341.2 ps in run 011.
The four write-command registers of the links also reach clock-gate enables
in every tile (the second capture registers), whose gates are clocked about
120 ps before the mean of the tile's registers.
They hang on an early tap 40 ps ahead of the strip's registers.
The lead covers their setup into the gates of the far tiles and keeps them
inside the port skew allowance of their inputs.
With the tile pins within 30 ps of each other and the tile's own spread at
60 ps at most, the tiles' registers span 90 ps around the strip's aim.
The write commands, 40 ps ahead of it, stay inside that span as long as the
lead is no larger than half of it, so every compute register stays inside
one window of 100 ps at each corner.

The trunk and legs of the top's tree (``clock_trunk*`` and
``clock_tiles_*``) are routed with double spacing on M6 and M7.
They keep the minimum width, because the kit's width table has no double
width (0.032 um, then 0.16 um).
The leaves to the tile pins and the strip's own trees keep the default rule.
The grid's stacks from M5 to M8 stand under each M8 strap at every M5 strap,
5.4 um apart, and leave no M6 track that runs through under the strap (see
Power grid).
Global routing therefore closes M6 to every net under every M8 strap, with a
region adjustment of 1.0 that reaches half a gcell beyond the strap, because
the router keeps the first and last gcell rows of a region open at that
adjustment.
The tree then runs on M6 in the open bands between the closures, and a leg
that the router takes into another band crosses the straps on M5.
In run 016 the tile clock pins arrived within 5.3 ps of each other at SS
with extracted parasitics, against 35.5 ps in run 013, the tree had no V6
cut, and global routing added 673 hold buffers instead of 4,970.
``make check-clock-wires`` fails on any V6 cut or M6 under a strap on the
tree.

The buffers of the top's tree are SLVT, as are the clock buffers of the
tile's tree.
Both trees keep well within the 25% SLVT share, since they hold about 5,000
of the array's 558,000 cells.

Broadcast bus
-------------

The stall, the write and issue commands and the reset of the tiles form one
bus of 15 nets (``stall``, ``write_valid[3:0]``, ``issue_valid[3:0]``,
``issue_slot[2:0]``, ``issue_complete``, ``issue_discard`` and ``rst_n``).
It leaves the east side of the strip on M6 and runs east over the tiles, with
a repeater in every second channel and a short branch into the west edge of
each tile.
On the way to tile 15, about 950 um from the strip, the bus passes 16
channels and therefore 8 repeater stages.

Power grid
----------

Each tile has M1 and M2 rails and M5 straps 0.12 um wide, and exports the
straps as its supply pins.
The top has a mesh on M8 and M9, which is joined to the M5 straps of the
tiles, and to its own M5 straps in the strip and channels, by via stacks
where its M8 straps cross them.
The supply enters from bumps, which are modeled as one source point for each
rail every 50 um on the M9 straps.
The points stand in columns 50 um apart, centred on the die, and in three rows
at the tiles' mid-height and 50 um above and below it.

The static IR drop limit is 3% on each rail.
Because the drops of the two levels add, the limit is split into 2.5% for the
top and 0.5% for each tile.

=====  ======  ========  ========  =============================================
Layer  Width   Spacing   Pitch     Placement
=====  ======  ========  ========  =============================================
M8     2.0 um  1.0 um    11.88 um  ``VSS`` and ``VDD`` pairs, one of them
                                   astride the tiles' mid-height
M8     0.5 um  1.04 um   (margin)  one ``VDD`` and one ``VSS`` strap in each
                                   margin over and under the tiles
M9     2.0 um  1.125 um  6.25 um   one ``VDD`` and ``VSS`` pair astride each
                                   source column
=====  ======  ========  ========  =============================================

Each via stack from M5 to M8 is split into single cuts 0.12 um apart.
A stack drawn as one array would take the width of the M8 strap on M6, which
may be 640 nm wide at most, and would leave its end cuts on M7 without their
11 nm enclosure.
The stacks block M6 across the tiles where the M8 straps cross, so the M8
straps cover a third of the height and leave the rest of M6 to the signals.

The widths and pitches follow from the current of each source point.
At 207 mW the block draws 296 mA on each rail, and the 60 points of a rail
share it at about 4.9 mA each.
Straps of width w at pitch p act as a sheet of 0.4 p / w ohm per square,
which is 2.4 ohm on M8 and 1.25 ohm on M9.
The current of a point spreads over its cell of 50 by 50 um and drops about
half of its current times the geometric mean of the two sheets (1.7 ohm),
which is about 4 mV.
Both layers stay at the deck's maximum width of 2 um, and long straps keep the
deck's spacing of 1 um.
The pitch of 6.25 um puts every eighth M9 strap of a rail on a source column.

The top's analysis draws each tile's current at the middle of the tile's M5
straps, about 2 mA a strap.
From there the current runs along the strap to the nearest cuts, which lie at
least 0.5 um away because of the spacing of the M8 pair, and through the
chain of single-cut stacks.
With 3.9 ohm per um of strap, 11.8 ohm a V5 cut and 8.2 ohm a V6 or V7 cut,
this path drops about 10 mV, which is why the M8 pair sits astride the
mid-height and the mesh is sized to about 4 mV.
The sign-off of run 009 on the mesh alone read 2.13% at the tile terminals,
but 3.85% on ``VDD`` and 3.53% on ``VSS`` at the east end of the cell rows in
the margins over and under the tiles.
Those rows reached the mesh only along their rails, 18 nm wide, from the M5
straps of the channels, and the margin over tile 15 has a channel on its west
side only, so its rails carried the rows' current 51 um.
The outermost M8 straps of a 12 um mesh overlapped the margins' M5 stubs of
one rail (``VDD`` in the north margin, ``VSS`` in the south) by only 4 nm, too
little for a cut, and the grid generator's repair of channels put a strap of
only the other rail into each margin.

Each margin therefore carries one M8 strap of each rail, 0.5 um wide, with a
stack down to every M5 strap of the rail that it crosses, one every 5.4 um.
The rail whose stubs reach nearer the tile has its strap centred 0.72 um from
the tile's edge, and the other rail's strap lies 1.04 um further out, just
over the deck's 1 um beside M8 of 1 um or wider.
The grid generator drops a strap of 0.96 um this near a tile without a
message, and keeps straps of 0.5 um, so the grid script checks after
generation that each margin strap is whole, 1 um clear of other M8, and has a
stack on each M5 strap that it crosses.
The mesh pitch of 11.88 um keeps the outermost 2 um straps 1.21 um clear of
the margin straps, and the pair at mid-height stays where it was.
The new stacks block M6 and M7 in the margins where they stand.

A static analysis outside the sign-off (OpenROAD's solver with the
sign-off's sheet resistances, source points and instance power), run on the
routed top of run 009 with its grid rebuilt, reproduced the sign-off's 3.85%
and 3.53% on the old grid.
On this grid it gave the figures below, which are estimates; they stand in
the record of run 010, whose sign-off read 2.17% on ``VDD`` and 2.16% on
``VSS`` on the routed top of this grid.

==========================  ============  ==================
Estimate on run 009         12 um mesh    with margin straps
==========================  ============  ==================
``VDD``, worst node         3.85%         2.17%
``VSS``, worst node         3.53%         2.16%
``VDD``, worst tile node    2.14%         2.17%
``VSS``, worst tile node    2.22%         2.16%
Worst cell of the top       3.85%         1.00%
==========================  ============  ==================

Budgets
-------

All figures here are first-cut estimates at SS with OCV.
Flat timing across both levels shows the real slack.

Stall path
~~~~~~~~~~

The stall path runs from the stall register in the strip to a clock-gate
enable in tile 15.
The stall register hangs on the strip's own branch, which the tree aims at
the mean clock arrival of the tiles' registers (about 540 ps), and it may be
clocked as late as 595 ps.
The gates of the tile are clocked near 420 ps, so the capture clock leads by
up to 175 ps.
The table takes that latest launch.

=================================================================  ======
Item                                                               ps
=================================================================  ======
period                                                             1,176
setup uncertainty                                                  -35
clock derates, 5% of the launch and capture clock paths beyond     -50
their common part
lead of the capture clock (595 ps against 420 ps)                  -175
clock to output of the stall register (SDFHx1)                     -100
left for wire, repeaters, tile fanout, enable logic and the        816
setup of the gate, before the data derate
=================================================================  ======

The wire to tile 15 is about 950 um of M6 with a BUFx12f in every second
channel, at about 60 ps a stage.
Eight stages come to about 480 ps.
The constraints of the tile allow the stall 250 ps from its pin, the setup of
the last gate enable included (see *Timing budgets*), which makes 730 ps.
The 5% data derate on about 830 ps of data path takes about 40 ps, which
leaves about 45 ps of slack.
A stall register clocked at the strip's mean keeps about 100 ps.
The wire and repeaters come in well under the estimate: flat timing of run
009, with the register on this branch, gave +318.5 ps into tile 15, and run
007, with the register on an early tap 74 ps ahead, gave +268.9 ps.
Hold from the stall register to tile 0 is checked at FF.

Command paths
~~~~~~~~~~~~~

The issue command and the reset of the tiles go from strip registers to tile
registers, both clocked between 505 and 595 ps.
They need no clock lead term, and have about 950 ps for the same wire.
The write command also ends at the gate of the second capture register in
every tile, whose clock leads, so it leaves the early tap 40 ps ahead of the
strip's registers (see Clock structure).
Each has a row in the constraints of the tile (see *Timing budgets*).

Stages
~~~~~~

A stage inside a tile has 1,176 ps less 35 ps of uncertainty, 60 ps of
in-tile skew and about 160 ps of clock to output and setup, which is 921 ps.
The data derate takes about 40 ps more, which leaves about 880 ps.
Stages are planned for 850 ps of logic to keep 30 ps in hand.
The normalize stage (a 320-bit leading-one search and shift) comes nearest,
and the spare fourteenth cycle is kept for it.

The slot accumulate is a 4-to-1 slot select and a 320-bit parallel-prefix
adder, near 550 ps of logic.
It fits one cycle, which back-to-back hits on one slot need.

Clock and supply split
~~~~~~~~~~~~~~~~~~~~~~

=============================  =======================  =================  ========================
Figure                         Top                      Tile               Total
=============================  =======================  =================  ========================
clock insertion at SS,         370 ps                   200 ps             595 ps at most, 25 ps
``clk`` pin to any register                                                kept in hand
clock skew across the array    30 ps between tile pins  60 ps in a tile    100 ps at most, 10 ps
                                                                           kept in hand
static IR drop, each rail      2.5%                     0.5%               3%
=============================  =======================  =================  ========================

The port budgets of the die are the input and output delays of the
specification, counted from the mean clock arrival.
The port budgets of the tile are derived from this floorplan in *Timing
budgets*.

Verification and sign-off
-------------------------

This specification comes first.
A Python reference model with exact integer arithmetic follows it, and then
the RTL and the testbench, each by a different author.
The testbench is self-checking and drives the links as the routers and the
egress receiver would.
The tile is tested where it stands, by the testbench of the top.

=======================  =========================================================
Run                      What it checks
=======================  =========================================================
``test=workload``        sustained traffic on all four links, for throughput,
                         latency and the activity for power
``test=backpressure``    random egress backpressure, bit-exact, with no flit beyond
                         the granted credits, no repeated result, no queue overflow
                         and no excess credit, then single egress credits that
                         freeze pairs of issues in adjacent stages
``test=special``         special values and rounding ties, opposite pairs that
                         must give +0, and carry chains through every adder of the
                         tree and the slot at each bit position from 0 to 253
``test=slots``           slot mixes and back-to-back hits on one slot, followed in
                         the same run (``+then=``) by the five tests below, each
                         after a compute reset
``test=out_of_step``     the workload with link 1 three cycles behind the others,
                         at 63.5 operands a cycle or more
``test=skipped_cycles``  the workload with each router skipping 1% of its cycles,
                         at 98% of the offered load or more
``test=pause``           reductions of 64 flits a link with link 3 silent for 33
                         cycles, at 63.0 operands a cycle or more after the pause
``test=starvation``      a slot held open by one link, and the wait of the other
                         links' oldest entries against 32 and 132 choices
``test=age_order``       two open slots, and a round-robin choice of a link whose
                         oldest entry is open, which starts no reduction
``test=registers``       AHB-Lite registers and error responses
``test=protocol``        broken source rules, ``SLOT_EXPECT`` cases, abort, disarm
                         and arm, and ``irq``
``test=abort_traffic``   abort of a busy slot while another slot issues in every
                         cycle, with the aborted result checked bit-exact
``test=compute_reset``   a compute reset alone in mid-traffic with no egress credit,
                         and an access in the first cycle after it
``test=fabric_reset``    a fabric reset alone at each phase of a read and of a
                         write, with the master's write data changed during the
                         reset, and an access in the first cycle after it
``test=bridge_reset``    a compute reset during a register read
``test=both_resets``     both resets together at their minimum length, from a
                         random state and in each cycle of a bridge transfer
``test=queue_wrap``      each link's queue filled under the stall after every
                         read-pointer offset, with distinct data in every lane
=======================  =========================================================

The workload run prints ``FIGURE operands_per_cycle X``, the operands
accepted per cycle between its first and last accepted flit, which must be
at least 64.
It also prints ``FIGURE result_latency_cycles N``, the most cycles from a flit
that carries the completing last flag to its result at the egress pins, which
must be 14 at most.

Each level has a configuration of the ``signoff`` command, which
includes the locked limits.
The command checks the testbench on the RTL and on the netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, electrical limits, the layout, the power grid and
static IR drop, DRC and LVS.

Scripts of the project check what the command does not measure:

* a scan shift simulation through every chain,
* a four-state Icarus run in which no control output is unknown after reset,
* flat timing across both levels, the stall path first and then the
  command paths,
* skew and insertion delay across the array at each corner,
* tile utilization, channel widths and the SLVT share (25% of cells at most),
* the placed floorplan against this specification, in CI.

You run the whole sign-off with ``make signoff``, which rebuilds both levels
from a clean checkout and runs the command and these scripts.

RTL freeze
~~~~~~~~~~

The RTL of both levels is frozen at commit fa16e0e, after the first whole
sign-off runs of both levels called for no further change to it.
A later change to the RTL needs a reason from a report, a review or a
failing test, and its commit names that reason.
