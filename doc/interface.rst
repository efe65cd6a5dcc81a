Taffrail-RRE interface
======================

This guide tells you what the reduction engine does at its ports and registers.
Everything a testbench needs to predict the engine's outputs cycle by cycle, or
to know that an order is free, is given here.
Sizes are those of the package ``rre_pkg``: 16 lanes, 4 ingress links,
``SLOTS`` = 4 accumulator slots and ``CREDITS`` = 8 queue entries per link.

Clocks and resets
-----------------

Every port except the AHB-Lite slave, ``irq``, ``hclk`` and ``hresetn`` is
synchronous to the rising edge of ``clk``.
The AHB-Lite slave and ``irq`` are synchronous to the rising edge of ``hclk``.
The two clocks are asynchronous to each other.

===========  =========  ========  ==========================================
Port         Direction  Domain    Function
===========  =========  ========  ==========================================
clk          in         clk       compute clock, 1.176 ns (850 MHz)
rst_n        in         async     compute reset, active low
hclk         in         hclk      fabric clock, 2.0 ns (500 MHz)
hresetn      in         async     fabric reset, active low
===========  =========  ========  ==========================================

Both clocks must run while either reset is asserted.

Compute reset
~~~~~~~~~~~~~

``rst_n`` is synchronized by two ``clk`` flip-flops and then passed through a
two-stage register pipeline to every tile and to the strip's own logic, so all
of the compute domain leaves reset in the same cycle.
Count as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is sampled
high.
The compute domain's registers are held in reset up to and including edge 4,
and update normally from edge 5 on.
The link ends are held quiet a little longer, so that every router and the
egress receiver can leave reset first.
``ingL_valid`` and ``egr_credit`` are ignored up to and including edge 16 and
sampled from edge 17 on, and ``ingL_credit`` is first high in the cycle after
edge 17.

The compute reset has these effects:

* Every slot is cleared and idle, and every flit in the engine is lost.
* Every ingress queue is empty, and the engine owes each link ``CREDITS``
  credits, which it returns one a cycle from the cycle after edge 17 on.
* The engine holds no egress credit, so the stall is high until the receiver
  grants one.
* The registers return to their reset values and the ERROR register is
  cleared.
* The fabric side sees the compute side as not ready, and answers every AHB
  access with an ERROR response until the compute side is ready again.
* The refill stage is not reset and keeps moving data in every cycle.

The compute reset also resets the link ends of the four routers and of the
egress receiver (see the integration notes).
Every link end must be out of reset by edge 16.
The receiver may raise ``egr_credit`` from the cycle after edge 16 on, and a
router may send once it holds a credit.
The minimum length of the compute reset is 16 cycles of ``clk`` and 6 cycles
of ``hclk``, whichever is longer.
That covers the synchronizer, the reset pipeline, the deepest pipeline, and the
time that the fabric side needs to see the compute side fall out of ready.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is synchronized by two ``hclk`` flip-flops and then resets the
AHB-Lite slave, the fabric half of the register bridge and the ``irq`` output
register.
The minimum length of the fabric reset is 8 cycles of ``hclk`` and 8 cycles of
``clk``, whichever is longer.

A fabric reset alone leaves the compute domain running.
Slots, queues, credits and registers keep their state, and traffic on the
links goes on.
A register write whose request had already reached the compute side completes
there, because the request's address, data and direction are held stable
through the fabric reset.

``hreadyout`` is high while ``hresetn`` is low.
An AHB transfer whose address phase comes in the first cycles after ``hresetn``
rises, before the synchronized reset has ended, is held with wait states until
the slave is out of reset, and is then performed.
No transfer is lost and none completes while the logic behind the port is in
reset.

Ingress links
-------------

The four ingress links (L = 0 to 3) are identical and credit based.

==================  =========  ====================================================
Port                Direction  Function
==================  =========  ====================================================
ingL_valid          in         a flit is on the link in this cycle
ingL_head[9:0]      in         bit 9 last, bits 8:6 slot, bits 5:0 source rank
ingL_data[511:0]    in         16 FP32 elements; bits 32k+31:32k go to lane k
ingL_credit         out        one credit returned in this cycle
==================  =========  ====================================================

The router holds no credit after reset.
Each cycle with ``ingL_credit`` high gives the router one credit, which it may
use from the next cycle on.
Each cycle with ``ingL_valid`` high is one flit and uses one credit.
The engine returns ``CREDITS`` credits after reset, one a cycle, and after
that one credit for each flit that it has taken out of its queue.
A credit returns no earlier than five cycles after its flit arrived, so a
router that sends in the cycle after it sees a credit gets one credit round in
six cycles, and the eight entries keep every link at one flit a cycle.

A flit that arrives while the router holds no credit, as counted by the
engine, is written nowhere, and sets the link's overrun bit in ERROR.
It uses no credit.

Header fields:

=========  ======  ================================================================
Field      Bits    Meaning
=========  ======  ================================================================
last       9       this is the source's last contribution to the slot's reduction
slot       8:6     accumulator slot; a value of ``SLOTS`` or more is illegal
rank       5:0     source rank, 0 to 63
=========  ======  ================================================================

Source rules
~~~~~~~~~~~~

A source must send all its contributions to one slot's reduction on one link,
and sends its last flag exactly once, on its last contribution.
A source may start the next reduction on a slot only after the result of the
slot's current reduction has left on the egress link.
The engine flags only the cases listed under Completion.
A slot whose last flag never comes stays busy until software aborts it.
Entries of the other slots still issue, within the wait given under
Scheduling and accumulation.

Egress link
-----------

=================  =========  =====================================================
Port               Direction  Function
=================  =========  =====================================================
egr_valid          out        a result flit is on the link in this cycle
egr_head[3:0]      out        bits 3:1 slot, bit 0 error
egr_data[511:0]    out        16 FP32 results; bits 32k+31:32k from lane k
egr_credit         in         one credit granted in this cycle
=================  =========  =====================================================

The engine holds no egress credit after reset.
Each cycle with ``egr_credit`` high grants one credit, usable from the next
cycle on.
Each cycle with ``egr_valid`` high is one flit and uses one credit.
``egr_valid`` is never high while the engine holds no credit, and each result
leaves exactly once.
The receiver must not hold more than 16 unused credits at the engine.
``egr_head`` and ``egr_data`` are meaningful only while ``egr_valid`` is high.

The error bit of ``egr_head`` is set when the slot's reduction broke a source
rule or was aborted (see Completion).
A result with its error bit set still carries the rounded sum of what was
added.

Stall
~~~~~

The engine holds a registered stall, high in every cycle in which it holds no
egress credit.
While the stall is high, the issue stage and every later pipeline stage hold
their contents in every lane.
No flit is taken out of a queue, no slot is updated and no result moves.
Capture, queue writes and ingress credit returns for entries that were already
read go on.
A result that reaches the egress register while the engine holds no credit
waits there until a credit comes, and then leaves.

A flit at the pins in cycle 0 can be chosen in cycle 2.
A head chosen in a cycle without the stall is read from its queue in the
second cycle without the stall after it, and its credit is at ``ingL_credit``
in the cycle after the read at the earliest.

Scheduling and accumulation
---------------------------

Each link has a queue of ``CREDITS`` entries.
In every cycle without the stall, the scheduler looks at the oldest entry of
each link's queue and chooses a slot.
It then issues, together, the oldest entry of every link whose oldest entry is
for that slot.
Entries of other slots wait.
An entry whose slot is ``SLOTS`` or more, or whose slot has been aborted and
not yet armed again, is issued alone with a discard flag.
It is taken out of the queue and its credit returned, and nothing is added.
An illegal slot sets the illegal-slot bit of ERROR and not the discard bit,
and a disarmed slot sets the discard bit.

The choice favours the reduction that started first.
A slot is open from the cycle after its first issue up to and including the
cycle after the issue that completes it, or after the abort that ends it,
and never while it is disarmed.
Only cycles without the stall are counted.
A reduction starts with an issue to a slot that is not open.
The scheduler chooses in one of two ways:

* By age: of the open slots for which some link's oldest entry waits, it takes
  the slot whose reduction started first.
* Round-robin: it takes the slot of the first link with an oldest entry,
  searching from the link after the last link that it chose this way.
  After a compute reset the search starts at link 0.

The choice is by age whenever an open slot has an entry waiting, except after
32 choices in a row by age that each left some link's oldest entry waiting.
The next choice is then round-robin.
A cycle with the stall or with an abort neither counts in the row nor breaks
it.
An oldest entry is therefore issued no later than the 132nd choice, counted
from the first choice in which it is the oldest entry of its queue, since the
round-robin search reaches every link within four of its choices and at most
32 choices by age come before each of them.

Every lane converts each issued FP32 element to an exact 320-bit two's
complement integer whose least significant bit weighs 2^-149, adds the four
converted elements, and adds the sum into the slot.
Because every partial sum is exact, the result does not depend on the order in
which contributions arrive, on how they were grouped into issues, or on which
link carried them.

Conversion of an element with exponent field e and fraction f:

==============================  ===============================================
Element                         Contribution
==============================  ===============================================
e = 0                           f (zero and subnormals are exact)
1 <= e <= 254                   (2^23 + f) * 2^(e-1)
sign bit set (finite)           the negative of the above
e = 255, f != 0 (NaN)           zero, and the slot's NaN flag is set
+infinity                       zero, and the slot's +infinity flag is set
-infinity                       zero, and the slot's -infinity flag is set
==============================  ===============================================

The slot keeps its value modulo 2^320, so the result is exact while the true
sum stays within +/-2^319 least significant bits.

Rounding
~~~~~~~~

When a slot completes, every lane rounds its slot once to FP32.

======================================  =========================================
Slot state                              Result
======================================  =========================================
NaN flag, or both infinity flags        0x7FC00000 (canonical quiet NaN)
+infinity flag alone                    0x7F800000
-infinity flag alone                    0xFF800000
value exactly zero                      0x00000000 (+0)
magnitude below 2^-126                  the exact subnormal
other                                   nearest FP32, ties to even, and a
                                        magnitude that rounds to 2^128 or more
                                        gives infinity of its sign
======================================  =========================================

Completion
----------

Each slot has an expected count of last flags, copied from its ``SLOT_EXPECT``
register when the slot's first contribution issues.
A later write to ``SLOT_EXPECT`` changes only the next reduction on the slot.
The slot counts the last flags it has issued and keeps a 64-bit mask of the
ranks that sent them.
An issue that brings the count to the expected count or past it carries the
complete flag.
The accumulate stage then adds the issue's sum, sends the slot's value to
rounding and clears the slot in the same cycle, so the next issue to the slot
starts a new reduction.

Within one issue, the entries are taken in link order 0 to 3 for the count and
the mask.
Every last flag counts, a repeated one too.
Each of these sets the slot's error bit, which leaves with the result in
``egr_head`` and sets the completion error bit in ERROR:

* a last flag from a rank whose bit is already set in the mask,
* a contribution that is not a last one from a rank whose bit is already set,
* an issue that takes the count past the expected count.

Aborting a slot
~~~~~~~~~~~~~~~

Writing 1 to the abort bit of ``SLOT_CONTROL`` aborts the slot.
If the slot has a reduction in progress, the engine issues a complete flag for
it with no operands, the result leaves with its error bit set, and the
completion error bit in ERROR is set.
In every case the slot is disarmed: each later entry for it is issued alone
with the discard flag and sets the discard bit in ERROR, until software arms
the slot again by writing 1 to the arm bit of ``SLOT_CONTROL``.
Arm the slot only after the sources have stopped sending to it and their
flits have drained, so that no flit of the aborted reduction is added to the
next one.
The engine shows no drain state.
A link has drained when its router holds all ``CREDITS`` credits again.
On a link that also carries other slots, a flit has drained at most 1,056
choices after it arrives, since each of the ``CREDITS`` (8) entries up to it
is issued within 132 choices.
A write that sets both bits aborts the slot and leaves it armed.

The abort takes effect in the first cycle without the stall after the write
reaches the compute side.
The abort takes the issue of that cycle, so no entry issues in it, even when
the slot is idle.
An entry issued before that cycle belongs to the aborted reduction.
A reduction whose complete issue came before that cycle is not aborted.
Its result leaves without the error bit, and the abort only disarms the slot.
STATUS shows nothing of the abort before it takes effect.
The slot reads as disarmed from the next cycle, unless the write also set the
arm bit, and its busy bit is cleared at the end of the first cycle without
the stall after that cycle.

Latency and throughput
----------------------

With no stall and no other slot competing, a flit at the ingress pins in cycle
0 that completes its slot gives ``egr_valid`` with the result in cycle 13.
With all four links sending the same slot sequence at one flit a cycle each,
the engine takes one flit of every link each cycle, which is 64 operands a
cycle.
When the links are out of step, the entries of the reduction that started
first are taken ahead of the others, so a late link catches up before the
other links start their next reduction.
The links fall back into step, and the engine again takes one flit of each
link a cycle.
With every link sending the same slot sequence, the engine therefore takes
what the links offer, less the choices needed to close each gap.

Register map
------------

The registers are read and written over AHB-Lite.
Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are accepted.
``haddr[31:12]`` is not decoded.
An access of another size, a misaligned one, one to an offset not listed, a
write to a read-only register and a write of an illegal value give an ERROR
response and change nothing.
So does any access while the compute side is not ready.

========  =================  ======  ===========  ==================================
Offset    Register           Access  Reset        Fields
========  =================  ======  ===========  ==================================
0x000     ENGINE_INFO        RO      0x00081004   [3:0] SLOTS, [7:4] 0, [15:8] lanes (16),
                                                  [23:16] CREDITS, [31:24] 0
0x004     STATUS             RO      0x00010000   [4:0] slot s busy, from the first
                                                  issue of a reduction to its
                                                  complete issue (a result
                                                  waiting for egress does not
                                                  count), [12:8] slot s
                                                  disarmed, [16] stall
0x008     ERROR              RW1C    0x00000000   [3:0] overrun on link L,
                                                  [4] illegal slot, [5] discard,
                                                  [6] completion error
0x010+4s  SLOT_EXPECT[s]     RW      0x00000040   [6:0] expected count, 1 to 64
0x030+4s  SLOT_CONTROL[s]    WO      reads 0      [0] abort, [1] arm
0x050+4s  SLOT_COUNT[s]      RO      0x00000000   [6:0] last flags counted,
                                                  [14:8] expected count of the
                                                  reduction in progress, 0
                                                  while none is
========  =================  ======  ===========  ==================================

Offsets for slots s at or above ``SLOTS`` are not listed, and their STATUS
bits read 0.
The busy bits and ``SLOT_COUNT`` are updated for an issue at the end of the
first cycle without the stall after it.
A ``SLOT_EXPECT`` write whose whole word is 0 or more than 64 gives ERROR.
ERROR and ``SLOT_CONTROL`` ignore written bits outside their fields.
Writing 1 to an ERROR bit clears it.
A flag raised in the same cycle as the clear wins.
``irq`` is high while any ERROR bit is set, a few cycles of each clock later.

Every access, read or write, crosses to the compute domain through the
register bridge and takes about 10 cycles of ``hclk``.
A write reaches the compute side in a cycle of ``clk`` between the end of its
address phase and the end of its data phase, so a flit issued in that window
may see the register before or after the write.
Only one access is in the bridge at a time, so accesses take effect in the
order in which the master issues them.
A register write and a flit that meet on one slot in one cycle are ordered by
the rule of the abort above and of ``SLOT_EXPECT``: the write is applied after
the issue of that cycle.

AHB-Lite slave
~~~~~~~~~~~~~~

===================  =========  ================================================
Port                 Direction  Function
===================  =========  ================================================
hsel                 in         slave select
haddr[31:0]          in         address
htrans[1:0]          in         IDLE, BUSY, NONSEQ or SEQ
hwrite               in         write
hsize[2:0]           in         transfer size
hburst[2:0]          in         burst type, not used
hprot[3:0]           in         protection, not used
hmastlock            in         locked transfer, not used
hready               in         the previous transfer's data phase ends
hwdata[31:0]         in         write data
hrdata[31:0]         out        read data
hreadyout            out        data phase ends
hresp                out        0 OKAY, 1 ERROR
irq                  out        error summary, in the ``hclk`` domain
===================  =========  ================================================

A transfer is accepted when ``hsel``, ``hready`` and ``htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY.
ERROR is the usual two-cycle response, with ``hresp`` high and ``hreadyout``
low in the first cycle and both high in the second.
A transfer that is waiting on the bridge when the compute side leaves ready
ends with ERROR, and may or may not have taken effect.

Scan
----

===================  =========  ================================================
Port                 Direction  Function
===================  =========  ================================================
scan_en              in         shift enable, and test enable of every clock gate
scan_in[33:0]        in         chain inputs
scan_out[33:0]       out        chain outputs
===================  =========  ================================================

Chains 2k and 2k+1 run through tile k.
Chain 32 holds the strip's ``clk`` registers and chain 33 its ``hclk``
registers.
In functional mode ``scan_en`` must be low.

Refill stage
------------

``refill_in[575:0]`` is registered once in the tiles and leaves on
``refill_out[575:0]`` in the next cycle.
Bits 36k+35:36k pass through tile k.
The stage has no reset, no clock gate and no stall, and moves data in every
cycle, during the compute reset too.
