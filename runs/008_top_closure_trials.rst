Run 008: the top's closure changes, judged at global route
=========================================================

The changes below were tried on the top in scratch builds from floorplan to
global route (4 threads), on the working tree over commit 7c8e28a and the
tile of run 006, before any of them went into a full build.
The tile's views were first the ones of run 006 and then the same routed tile
written again by the corrected ``flow/abstract.tcl`` (see Tile views below).
Nothing in this run was routed in detail or signed off.

Changes
-------

The tree's trunk, branches and leaves are SLVT BUFx12f, which brought the
tiles' clock pins from 497 to 425 ps at SS in the placement estimate.
The stall register moved to the strip's own branch, and the early tap holds
only the four write-command registers, aimed 40 ps ahead of the strip's
registers (579 against 621 ps at the tree stage).
Every port of the top has a buffer beside its pin (3,837 from
``buffer_ports`` and one for each scan port), and the rows in the margins
over and under the tiles take them.
Global placement keeps the top's logic out of the tile columns by soft
blockages, so that the legalizer can still use the margin rows.
The second global route reroutes only the nets that repair and legalization
change (``global_route -start_incremental`` and ``-end_incremental``).
The hold repair of every stage repairs the functional mode and then the
shift mode, whose constraints let the scan inputs switch (``repair_hold`` in
``flow/common.tcl``); the hand-placed delay buffers of the scan inputs are
gone from both levels.

Tile views
----------

The views of run 006 gave the top +0.7 ps of hold at FF, where flat timing of
both levels gave -13.3 ps on the same ports.
Two causes were found on one path (``ing2_data[243]`` into tile 7) and
checked arc by arc:

- ``write_timing_model`` sets the SDC's derates aside, so every check arc of
  the view lacked the 5% on the tile's own clock and data paths.
- The views were written with no driver on the clock pin, so the tile's
  internal clock latency in each arc was taken at a slew of 0 ps, while the
  top's tree gives the tile pins up to 46 ps at SS.

``flow/abstract.tcl`` now sets the clock pin's slew to the largest that the
top's tree gives (46, 40 and 37 ps at SS, TT and FF, measured at global route
below) and writes margins that it times with the derates into the check arcs.
On the FF view the worst hold at the top moved from +0.7 to -13.0 ps, against
-13.3 ps flat; the hold arcs rose by 10.5 to 16.1 ps.

Results
-------

=========================================  ==========  =========  ============
Variant (worst slack, ps, SS setup /       Placement   Tree       Global route
FF hold, flow's estimate)
=========================================  ==========  =========  ============
a. changes above, views of run 006         +32.2       +14.9 /    +1.0 / +7.7
                                                       +4.0
b. as a, corrected views                   -128.3      -27.1 /    -40.7 /
                                                       +3.4       +10.0
c. as b, SLVT allowed in setup repair of   -101.0      -102.1     -104.9
   placement, tree and global route
d. as b, top mapped for 850 ps             -969.6      not run    not run
e. as b, placement net weights 5 and 20%   -922.5      not run    not run
   (after global placement)
f. as b, SLVT allowed in the setup repair  -128.3      -27.1 /    +11.1 /
   of global route and the ECO only                    +3.4       +10.0
=========================================  ==========  =========  ============

Hold buffers: 336 at the tree and 206 at global route in a, 360 and 656 in b
and f, against 1,689 and 662 in run 007.
The port buffers add the delay that most port paths lacked.

Every variant's worst path is the same one inside the strip, from a link's
``write_pointer`` or ``read_pointer`` through the scheduler's pick of a link
to ``link_gen[2].ingress.read_pointer[3]``, about 30 gates deep.
After global placement it misses by 350 ps (a) or 922 ps (b), with nets of 6
to 13 fF between single gates, and repair brings it back to a figure that
depends on where the placer left the cone.
The corrected views changed the timing-driven repair inside global placement
and so the placement of this cone, not the path itself.

Variant c swapped the whole cone to SLVT already at placement, and the later
repairs then had little left to move.
Variant d gave a different netlist whose completion logic placed far worse.
Variant e gave exactly the placement of b, so the placer's net weights do not
reach this cone.
Variant f keeps LVT through the tree and lets the setup repair of global
route and of the routed level swap cells on the paths that still fail: 19
cells of the cone became SLVT and the path closed with its 10 ps margin.
The flow now does f.

Power grid and the tree's wires
-------------------------------

Variant f with the new power grid (M8 pairs of 2.0 um straps 1.0 um apart,
one astride the tiles' mid-height, and stacks split into single cuts) ran
into a new fault at global route: the tree's nets, which the tree stage had
given double width and double spacing on M6 and M7, left M6 and went round
the tiles through the margins on M4 and M5, up to y = 178 um.
The tiles' clock pins then spread from 585 to 897 ps, setup missed by
1,563 ps and hold repair stopped with RSZ-3009.
The same checkpoint routed with the old grid had put these nets on M6.

========================================  ==============================
Tree wires on the new grid (first global  Tile clock pins, SS with
route of the same checkpoint)             derates (ps)
========================================  ==============================
double width and double spacing           585 to 897
default width, double spacing             663 to 969
default width and spacing                 511 to 541
========================================  ==============================

Double spacing alone is enough to push the nets off M6, so the tree now keeps
the default rule; why the router finds no room for it beside the new stacks
was not found.

The tiles' clock pins saw 45.8, 39.1 and 37.0 ps of slew at SS, TT and FF at
global route of variant a, which set the views' clock slews.
