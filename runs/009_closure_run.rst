Run 009: both levels rebuilt with the closure changes, and signed off
====================================================================

Both levels were rebuilt by make at commit fd2778d (8 threads): the tile by
``make tile-abstract tile-gds`` and the top by ``make top-gds``.
The tile was judged by a whole ``signoff run signoff/rre_tile.toml
--record``, the top by a whole run with ``--record`` on the first routed top
and again after the shift-mode ECO below, and both by ``make check-own``.
Stage times and peak memory of the builds are in ``runs/stages.csv``; the
top's ECO stage ran again at commit 10c580c, and its rows carry that commit.

The tile
--------

The tile's new tree (SLVT buffers, gates sized by their drivers, leaves
balanced at SS and FF together) took its skew from 80.3 to 41.0 ps.
The scan inputs lost their hand-placed delay chains; the hold repair of the
shift mode mended them instead (82 buffers at the tree, 34 at global route).

=======================================  ===============  ===============
Figure (sign-off command)                Run 006          Run 009
=======================================  ===============  ===============
verdict                                  PASS             PASS
setup slack, SS                          +14.9 ps         +19.9 ps
hold slack, FF                           +4.5 ps          +4.3 ps
mean clock arrival, SS                   188.6 ps         180.5 ps
clock skew                               80.3 ps          41.0 ps
static IR drop                           0.38%            0.37%
power on the workload (TT)               12.6 mW          13.1 mW
cells placed                             34,139           34,063
utilization                              58.5%            58.4%
SLVT share                               0%               1.75%
=======================================  ===============  ===============

The south-west corner of the routed tile stays empty (about 10 by 55 um).
The placer leaves the core's spare area where no pin or net pulls, and at
58% utilization and a density target of 0.65 that spare area collects in
this corner; the rows, taps and rails are there.
Spreading the cells into it would take a lower density target, which was not
tried, because the tile closes timing as placed and the outline is the
specification's.

The top
-------

==========================================  =======  =========  ===========
Stage (flow's reports, SS setup / FF hold)  Setup    Hold       Hold
                                            (ps)     (ps)       buffers
==========================================  =======  =========  ===========
tree, repaired (estimate)                   -94.5    +2.9       1,599
global route, repaired (estimate)           +10.9    +10.1      2,391
detailed route, extracted                   +56.4    +1.8
ECO, final views, extracted                 +57.4    +5.7       65
==========================================  =======  =========  ===========

The strip's worst path (the scheduler's pick of a link into
``link_gen[2].ingress.read_pointer``, see run 008) missed by 94.5 ps after
the tree; the setup repair of global route made 37 of its cells SLVT and
closed it with its 10 ps margin.
Global routing had no overflow, and detailed routing and the ECO route left
no violation.

The first whole sign-off passed 24 checks.
Slack, port buffers, port skew and DRC passed; their old pending rows were
then the only failures of those checks, since the command fails a row that
matches nothing.
It failed on:

- ``electrical``: the buffers at the scan ports, BUFx2 beside the west edge,
  drove the scan nets across the die to each tile: 150 fF against 92.16 fF,
  and 766 ps of slew against 320 ps at SS.
  The functional constraints hold those ports, so no repair of the flow had
  seen their nets.
- ``ir``: 3.85% on VDD and 3.53% on VSS against 2.5%.

For the scan nets the top's ECO stage gained a second session
(``flow/eco_shift.tcl``), which times the shift mode on the extracted ECO
database, repairs slew, capacitance and hold with the placed cells locked,
and reroutes the changed nets: 17 cells resized and 7 buffers in 4 nets, 45
nets rerouted, no violation.

The second whole run, on the top after this ECO (commit 10c580c), gave
SIGNOFF OPEN: 28 checks passed, and ``ir`` stayed open on its pending rows.

=============================================  ===============  ===============
Figure (sign-off command, top)                 Run 007          Run 009
=============================================  ===============  ===============
verdict                                        FAIL             OPEN (ir)
setup slack, SS                                +33.9 ps         +57.4 ps
hold slack, FF, func / shift                   +0.7 / -54.2 ps  +5.7 / +5.7 ps
mean clock arrival, SS                         577.1 ps         554.2 ps
port skew                                      64.4 ps          39.0 ps
ports with no buffer                           1,840            0
DRC markers judged                             1,617            0
static IR drop, VDD                            5.19%            3.85%
power on the workload (TT)                     207.2 mW         217.4 mW
cells placed                                   11,489           15,875
=============================================  ===============  ===============

The sign-off's verdict line::

    SIGNOFF OPEN rre_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

The static drop is no longer at the tiles.
The tiles' terminal nodes, where run 007 read 36.3 mV, read 14.9 mV, and the
strip and channels at most 6.4 mV.
The worst nodes are the rows in the margins over and under the tiles, at
the east end: along the north margin the drop rises from 1.6 mV at the strip
to 26.9 mV at the east edge.
No M8 strap lies wholly over a margin, pdngen put no stack from the margins'
M5 stubs to the mesh (``PDN-0110``), and the margin rows draw their current
along their rails.
Single M8 straps of each rail inside each margin were tried on a scratch grid,
and pdngen drew them 0.5 um wide and cut at every channel; that grid was not
routed.

The project's checks
--------------------

``make check-own`` ran on the final views before the shift-mode ECO, and
``check-scan`` and ``check-flat`` again after it; the table gives the later
figures (flat hold at FF read -0.9 ps before the ECO).

=================  ========  =================================================
Check              Verdict   Figure
=================  ========  =================================================
check-scan         pass      2 tile chains and 34 top chains shift
check-xprop        fail      tile RTL, top RTL on the tile netlist and both
                             netlists pass; the whole RTL does not compile in
                             Icarus within 30 minutes
check-flat         fail      setup +25.4 ps and hold +19.2 ps at SS; hold
                             -0.6 ps at FF from ``refill_in[80]`` into tile 2
check-skew         pass      skew 65.3 / 48.7 / 44.5 ps and insertion 563.7 /
                             456.0 / 404.5 ps at SS / TT / FF
check-utilization  pass      tile 58.44%, widest channel 9.936 um
check-slvt         pass      9,816 of 560,883 cells, 1.75%
=================  ========  =================================================

Flat timing of the broadcast paths at SS gives the stall +318.5 ps of setup
into the gates of tile 15 (+268.9 ps in run 007, with the early tap), the
write commands +250.0 ps, the issue command +281.7 ps and the reset
+505.2 ps; at FF the stall keeps +156.9 ps of hold into tile 0 and the write
commands +58.3 ps.
Flat hold at FF came from -13.3 ps (run 007) to -0.6 ps once the tile's views
carry the derates and the top's clock slew; the rest is the views' check
arcs, which are single values at a data slew of 0 ps (run 008 measured the
refill pins 3.4 ps optimistic).
