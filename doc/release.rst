Taffrail-RRE release notes
==========================

Taffrail-RRE is handed to the chip team as one hard block, the top
(``rre_top``) with its 16 lane tiles (``rre_tile``), together with its
abstract, its constraints and the views of the tile.
How you place, clock, supply and test the block is in *Taffrail-RRE
integration notes*.

Every figure below names the run it comes from.
Run 009 is the present build of both levels, and the release run replaces
each of its figures with its own.

Release 1.0
-----------

=========================  =======================  =======================
Item                       Tile                     Top
=========================  =======================  =======================
commit                     fd2778d (run 009)        10c580c (run 009)
sign-off verdict           SIGNOFF PASS (run 009)   SIGNOFF OPEN (run 009)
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
tile setup slack, func and shift              0                  +19.9 ps                   009
tile hold slack, FF                           0                  +4.3 ps                    009
tile clock skew                               60 ps              41.0 ps                    009
top setup slack, func and shift               0                  +57.4 ps                   009
top hold slack, every mode, FF                0                  +5.7 ps (FF, func and shift)                    009
mean clock arrival of ``clk``, SS / TT / FF                      554.2 / 446.3 / 388.7 ps   009
clock insertion, SS                           595 ps             563.7 ps                   009
array clock skew, SS / TT / FF                100 ps             65.3 / 48.7 / 44.5 ps      009
static IR drop, tile                          0.5%               0.37%                      009
static IR drop, top, VDD / VSS                2.5%               3.85% on VDD, 3.53% on VSS                      009
die area                                      189,972 um2        183,101 um2                009
power on the workload, TT                                        217.4 mW (210.4 mW the tiles)                   009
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
   * - static IR drop of the top
     - 3.85% on VDD, 3.53% on VSS against 2.5%
     - the rows in the margins over and under the tiles have no stack of their own to the mesh and draw their current along their rails; the tiles' nodes read 2.13%
     - 009
   * - flat hold into the tiles
     - -0.6 ps at FF
     - the tiles' views take their check arcs at a data slew of 0 ps, 3.4 ps optimistic on the refill pins
     - 009
   * - one mutant at the top
     - 1 of 50 neither killed nor proved
     - the round stage's enable with ``normal_valid`` stuck at 1; the proof stayed undecided, and the mutant differs only where the interface leaves ``egr_data`` undefined
     - 009
   * - four-state run of the whole RTL
     - does not compile in 30 minutes
     - per-bit generate blocks of the prefix adders in Icarus; the tile RTL, the top RTL on the tile netlist and both netlists pass
     - 009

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

On the views of run 009, with ``HANDOFF_DEPS`` empty, the target wrote its 24
views with the manifest, and every constraint file matched the project's
constraints within 1 ps.

The top's Liberty model leaves out the 5% derates in its setup and hold
arcs (see *Taffrail-RRE integration notes*, section What the abstracts
model).

``make pin-table`` writes the pin table of *Taffrail-RRE integration notes*
from the top's final database.
The release run refreshes it together with the views.
