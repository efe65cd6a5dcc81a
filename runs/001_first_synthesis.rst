Run 001: first synthesis at full size
=====================================

Both levels were synthesized from the full RTL with ``SLOTS`` = 4 and
``CREDITS`` = 8, at 850 MHz, with LVT cells (commit be62a68,
``make tile-synth top-synth``, 4 threads).

============================  ==========  ==========
Figure                        rre_tile    rre_top
============================  ==========  ==========
Cells                         28,434      7,607
Cells without buffers         27,337      6,982
Flip-flops                    5,954       977
Area (um2)                    3,975       914
Area of flip-flops (um2)      1,736       285
============================  ==========  ==========

The top's figures are its own logic, with the 16 tiles as black boxes.

Slot count
----------

The plan expects about 28,000 cells a tile at ``SLOTS`` = 4, and lets the
slot count move between 2 and 5 to come nearest that figure.
A slot costs 320 flip-flops of value, its select and reset logic, about 1,000
cells.
At 4 slots the tile has 28,434 cells, 1.5% over the plan, and 5 slots would
put it near 29,400.
``SLOTS`` stays at 4, and the planned sizes stand.

The tile has 5,954 flip-flops against the 5,750 of the plan, because the
320-bit magnitude is carried through the leading-one stage.
With scan flip-flops (0.3645 um2 against 0.2916 um2 for the plain ones) and
taps, the placed area comes to about 4,430 um2, and the tree and repair are
expected to add 12%, so a 58% utilization needs a core near 8,550 um2.
The first-cut core of 50.976 by 172.8 um (8,809 um2 of die, 8,551 um2 of core)
was kept.

Synthesis script
----------------

The default ABC script turned the hand-written prefix adders back into ripple
chains, and the tile missed the clock by 5.1 ns with no wires.
The flow maps with ``strash; dch; map -B 0.9 -D 1176`` on structural choices,
which left the adders parallel: +55 ps on the tile and +20 ps on the top with
no wire load.
