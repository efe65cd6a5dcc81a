Run 004: the tile routed, and the top placed on its routed views
================================================================

The tile was rebuilt from synthesis on the RTL of commit 8a39fac and taken
through the new stages (commit 19ffd09, ``make tile-gds tile-abstract``, 4
threads for synthesis and placement): its own clock tree, repair, global and
detailed routing, fill, the final database, netlist and parasitics, the GDS,
and the abstracts written from the routed database.
The top was then placed again on those abstracts (``make top-place``).

The tile
--------

=============================  ==========  ==========  ==========  ==========
Stage                          Setup (ps)  Hold (ps)   Cells       Util.
=============================  ==========  ==========  ==========  ==========
placement                      +47         not timed   27,752      52%
tree, before repair            -47.9       -35.1       28,566      52.9%
tree, repaired                 +1.2        +3.7        32,359      57.0%
global route                   +1.6        +3.5        34,159      58.5%
detailed route                 +2.1        +3.7        34,159      58.5%
final, extracted               +17.0       +3.0        34,159      58.5%
=============================  ==========  ==========  ==========  ==========

Setup is at SS and hold at FF, in the flow's own reports.
Global routing had no overflow, and the router left no violation::

    Total           871397        288179           33.07%             0 /  0 /  0
    route: 0 violations left by the router, 0 antenna violations

The stock tree builder put the clock gates three to six buffers deep and gave
239 to 304 ps of insertion, so stage 5 builds the tree by query: fifteen
BUFx12 root buffers beside the clock pin drive the 65 clock gates and the
stand-in buffers of the 169 ungated flip-flops, each with a BUFx24 driver and
BUFx12 leaves of at most 24 flip-flops, balanced by stepping sizes down.
Hold repair added 5,369 buffers, most of them on the scan links from each
flip-flop's QN to the next SI.

The sign-off command's layout checks (placement, grid, routing) and timing
checks (parasitics, electrical, slack, corners, exceptions, constrained,
clocks, sdc) passed on this tile, run with ``--only``; antenna is not
applicable in this kit.
It read 16.6 ps of setup slack and 3.0 ps of hold slack, a mean clock arrival
of 187.7 ps at SS, 86.7 ps of skew, 43 ps of port skew and 48 ps of clock slew
at TT.
DRC, LVS, equivalence, gate-level simulation, power and IR drop were not run.

Two of the plan's clock figures are missed: insertion is about 215 ps from the
pin against the tile's 200 ps share, and skew inside the tile is 87 ps against
its 60 ps share.
The hold margin of the repair is 5 to 10 ps, not the 30 ps that flat timing
may need, because a larger margin ran out of buffers.

The top
-------

On the routed tile's views the top placed at -216.2 ps worst and -820.5 ps
total, against -701.9 ps and -6,072 ps in run 003 on the placed tile's views.
The worst endpoints are still the completion error into the ERROR register
(-216.2 ps into ``registers.error[6]``, -162.1 ps into
``registers.error_summary``), then ``completion.slot_error`` near -60 ps.
Only the tile views changed between the two runs, so part of the difference is
the placer's response to a different start, and the figure is not yet a
stable one.
