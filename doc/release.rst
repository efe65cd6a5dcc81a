Taffrail-RRE release notes
==========================

Taffrail-RRE is handed to the chip team as one hard block, the top
(``rre_top``) with its 16 lane tiles (``rre_tile``), together with its
abstract, its constraints and the views of the tile.
How you place, clock, supply and test the block is in *Taffrail-RRE
integration notes*.

Every figure below names the run it comes from.
Runs 006 (the tile) and 007 (the top) are the present build, and the release
run replaces each of their figures with its own.
CI marks a figure of ``make ci`` at commit f00dde5.

Release 1.0
-----------

=========================  =======================  =======================
Item                       Tile                     Top
=========================  =======================  =======================
commit                     f00dde5 (run 006)        33e9b48 (run 007)
sign-off verdict           SIGNOFF PASS (run 006)   SIGNOFF FAIL (run 007)
=========================  =======================  =======================

The tile is signed off.
The top has run the whole sign-off and does not pass it yet.
Each of its misses has a row in ``signoff/pending`` and is listed under
Pending below.
The RTL of both levels is frozen at commit fa16e0e.

Results
~~~~~~~

Timing is at SS (0.63 V, 100 C) with 5% derates, from the sign-off command,
unless the row names another corner.
Every figure that misses its limit is under Pending.

============================================  =================  =========================  ====
Figure                                        Limit              Value                      Run
============================================  =================  =========================  ====
tile setup slack, func and shift              0                  +14.9 ps                   006
tile hold slack, SS / TT / FF                 0                  +4.5 / +4.9 / +5.1 ps      006
top setup slack, func                         0                  +33.9 ps                   007
top hold slack, func, FF                      0                  +0.7 ps                    007
mean clock arrival of ``clk``, SS / TT / FF                      577.1 / 447.3 / 373.5 ps   007
static IR drop, tile                          1%                 0.38%                      006
die area                                      189,972 um2        183,101 um2                007
power on the workload, TT                                        207.2 mW                   007
============================================  =================  =========================  ====

Pending
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 46 8

   * - Miss
     - Figure
     - Cause
     - Run
   * - shift hold at ``scan_in[32]``
     - -77.4 ps at SS, -54.2 ps at FF
     - no delay buffers at the top's scan inputs, and the flow's hold repair never sees the shift path
     - 007
   * - port register skew
     - 64.4 ps before the mean against 58.8 ps
     - the write commands hang on the stall's early tap, which leads by 75 ps
     - 007
   * - unbuffered ports
     - 1,840 ports
     - no cell rows in the margins over and under the tiles
     - 007
   * - slew
     - 344.6 ps against 320 ps
     - a placement repeater on a long net, and the routed repair fixes hold only
     - 007
   * - clock insertion
     - 638.7 ps against 595 ps
     - LVT clock buffers where the plan assumed SLVT
     - 007
   * - array clock skew
     - 129.2 ps at SS and 107.9 ps at TT, against 100 ps
     - the write-command registers on the early tap against the latest registers of tile 6
     - 007
   * - tile clock skew
     - 80.3 ps against 60 ps
     - no cause recorded yet
     - 006
   * - flat hold into the tiles
     - -10.8 ps at SS, -13.3 ps at FF
     - port paths into the tiles' first registers, which the top's sign-off, timing the tiles by their views, reads at +0.7 ps
     - 007
   * - static IR drop on ``VDD``
     - 5.19% (36.3 mV) against 2%
     - 1.6 um M9 straps fed at one point a rail every 50 um, about 5 mA a strap
     - 007
   * - M6 maximum width
     - 1,323 markers
     - M6 pads of the grid's stacks from M5 to M8 take the 1.6 um width of the M8 straps
     - 007
   * - V7 enclosure by M7
     - 294 markers
     - the same via stacks
     - 007
   * - mutants at the top
     - 3 of 50 survive
     - each reasoned to be equivalent, not proved
     - CI
   * - four-state run of the RTL
     - does not compile in 30 minutes
     - per-bit generate blocks of the prefix adders in Icarus
     - 007
   * - ``make ci``
     - 32 minutes against 20
     - mutants and the bench and coverage builds
     - CI
   * - recorded figures of the top
     - none
     - recorded once the misses are mended
     - 007

Hand-off views
--------------

You build the views with::

   make handoff

It builds the final views of both levels first (``top-gds``, ``tile-gds``
and ``tile-abstract``), then writes into ``build/handoff``:

* the GDS, netlist and SPEF of both levels, and the tile's LEF and Liberty,
  copied from the build,
* the top's LEF, and its Liberty model at SS, TT and FF, each corner in an
  OpenROAD session of its own,
* the top's constraints for each mode and corner, written by OpenSTA from the
  project's constraints,
* ``MANIFEST``, with each view, the make target that wrote it, the commit
  (``-dirty`` when the tree differs from it) and a SHA-256.

Each constraint file is then read alone in a fresh OpenSTA session on the
netlist, the Liberty and the SPEF of its corner.
The target fails on any warning there, and on a difference of more than 1 ps
from the project's constraints in the worst or total negative slack, setup or
hold.
It also fails when an input is missing, and when a written constraint file
holds an absolute path, a variable or a command of the sign-off.
The session logs and the slack under the project's constraints are kept in
``build/handoff/logs``.

=================  ===================  ===============================================
Variable           Default              Use
=================  ===================  ===============================================
``HANDOFF_OUT``    ``build/handoff``    the folder that the views are written into
``HANDOFF_DEPS``   the three targets    left empty, the views are taken from the build
                                        as they stand
``HANDOFF_TOP``    ``build/rre_top``    where the top's final views are read
``HANDOFF_TILE``   ``build/rre_tile``   where the tile's final views are read
=================  ===================  ===============================================

On the views of runs 006 and 007, with ``HANDOFF_DEPS`` empty and 2 threads,
the target took 3 minutes and every constraint file matched the project's
constraints within 1 ps.

The top's Liberty model leaves out the 5% derates in its setup and hold
arcs (see *Taffrail-RRE integration notes*, section What the abstracts
model).

``make pin-table`` writes the pin table of *Taffrail-RRE integration notes*
from the top's final database.
The release run refreshes it together with the views.
