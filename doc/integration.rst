Taffrail-RRE integration notes
==============================

The processor carries four Taffrail-RRE engines, one for each quadrant of 64
cores.
Each engine is one hard block, a row of 16 lane tiles with the logic of the
top in a strip at its west end.
The NoC router row lies north of the block, and the east edge abuts the
engine of the next quadrant.
These notes give what you need to place the block in the chip and connect
it.
The behaviour at the ports and registers is specified in *Taffrail-RRE
interface*, and the floorplan and clocking in *Taffrail-RRE specification*.

Placement and pins
------------------

The first cut of the outline is about 1,010 by 180 um (see *Taffrail-RRE
specification*, section Tile size).
The east edge has no pins and abuts the next engine directly.
Every other edge carries the pins of the interfaces that come from its side
of the chip.

==============  =====  ========================================================
Interface       Edge   Placement
==============  =====  ========================================================
ingress links   north  in the routers' pin order, the control pins of each link
                       over the strip and lane k of ``ingL_data`` over tile k
``refill_out``  north  bits 36k+35:36k over tile k
egress link     south  the control pins under the strip and lane k of
                       ``egr_data`` under tile k
``refill_in``   south  bits 36k+35:36k under tile k
clocks, resets  west   ``clk`` at mid-height
AHB-Lite        west
``irq``         west
scan            west
==============  =====  ========================================================

The block routes signals on M1 to M7 and its supply mesh on M8 and M9.
Over the tiles it uses only M6 and M7 for signals.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``hclk`` (500 MHz) are asynchronous to each other.
Both must run while either reset is asserted.
The minimum reset lengths are given in *Taffrail-RRE interface*, sections
Compute reset and Fabric reset.
In functional mode ``scan_en`` must be low, and in the shift mode both clocks
run at 100 MHz.

Link ends and the compute reset
-------------------------------

The compute reset ``rst_n`` must also reset the link ends of the four routers
and of the egress receiver.
Otherwise the credit counts at the two ends of a link disagree after a
compute reset alone, and the link either hangs or overruns its queue.
Flits in flight when the reset is asserted are lost, and so are the
reductions in progress.

Each link end must follow the reset timing of *Taffrail-RRE interface*,
section Compute reset, with edges counted from the first edge of ``clk`` at
which ``rst_n`` is sampled high.

==================  ============================================================
Link end            Rule
==================  ============================================================
router              out of reset by edge 16, and holds no credit until the first
                    ``ingL_credit`` in the cycle after edge 17
egress receiver     out of reset by edge 16, and may raise ``egr_credit`` from
                    the cycle after edge 16 on
==================  ============================================================

The engine ignores ``ingL_valid`` and ``egr_credit`` up to and including
edge 16.
A link end that leaves reset later can lose a credit for good.

Source and receiver rules
-------------------------

A source must send all its contributions to one reduction on one link, and
sends its last flag once, on its last contribution.
It may start the next reduction on a slot only after the result of the
current reduction on that slot has left on the egress link.
The engine flags a broken rule in the error bit of the result and in ERROR,
and does not hang.

The egress receiver must not hold more than 16 unused credits at the engine.

Software that aborts a slot must arm it again only after the sources have
stopped sending to it and their flits have drained.
A flit of the aborted reduction that is still in a queue when the slot is
armed is added to the next reduction (see *Taffrail-RRE interface*, section
Aborting a slot).

Refill bus stage
----------------

The 576-bit refill bus of the L2 crosses the block from south to north,
36 bits through each tile.
It is registered once, with one register a bit, and leaves on ``refill_out``
in the cycle after it enters on ``refill_in``.
The register has no reset, no clock gate and no stall, so the bus moves in
every cycle, during the compute reset too.
This is the one stage that the bus needs at this distance, and you must count
it in the latency of the refill path.

Port budgets
------------

The block is closed against these external delays, counted from the mean
clock arrival at the ports.

================  ==========  ===========  ============
Interface         Clock       Input delay  Output delay
================  ==========  ===========  ============
ingress links     ``clk``     530 ps       530 ps
egress link       ``clk``     470 ps       470 ps
refill bus        ``clk``     590 ps       530 ps
AHB-Lite, irq     ``hclk``    1.0 ns       1.0 ns
================  ==========  ===========  ============

Supply
------

The supply mesh of the block is on M8 and M9.
Its static IR drop is closed with one source point for each rail every 50 um
on the M9 straps, which is where the bumps of the chip must feed it.
The drop within the block is 3% of each rail at most, so any drop in the grid
above those points adds to it.

Hand-off views
--------------

The Makefile of the block builds all hand-off views from a clean checkout
with the installed tools.

==========  ============================================================
View        Contents
==========  ============================================================
GDS         the top with its 16 tiles
LEF         the abstracts of the top and of the tile
Liberty     the timing models of the top and of the tile
netlist     the final netlists of the top and of the tile
SPEF        the parasitics extracted from the final layout of each level
SDC         the constraints of each level, by mode (func and shift)
==========  ============================================================

The records of the runs that built them are kept in ``runs/``.

Tile abstracts
~~~~~~~~~~~~~~

The tile is hardened once and placed 16 times in R0 orientation.
Its abstract holds its signal pins and its supply straps.

=====  =====  ===================================================
Edge   Layer  Pins
=====  =====  ===================================================
north  M5     the four ingress lanes and ``refill_out``
south  M5     ``egr_data`` and ``refill_in``
west   M4     clock, reset, stall, write and issue commands, scan
east          none
=====  =====  ===================================================

The tile routes on M1 to M5, and its M5 straps are its supply pins.
The top joins them to its M8 straps by via stacks.
