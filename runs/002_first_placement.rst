Run 002: first placement of both levels
=======================================

Both levels were placed from the synthesized netlists of run 001 (commit
be62a68, ``make tile-place top-place``, 4 threads), with scan flip-flops
swapped in and chains stitched, clock gates in, ideal clocks, placement
parasitics, and the slow corner (SS, 0.63 V, 100 C) with 5% derates.

==============================  ===========  ============
Figure                          rre_tile     rre_top
==============================  ===========  ============
Worst setup slack (ps)          +47.3        -851.3
Total negative slack (ps)       0            -122,229
Placed cells (taps aside)       27,752       8,538
Utilization                     52% (core)   79% (die, tiles included)
==============================  ===========  ============

The tile
--------

The tile meets the clock at placement.
Its worst paths are the stall into the operand clock gates, which the tile's
constraints give 250 ps from the pin::

    891.0  891.0 v input external delay
      1.6  892.6 v stall (in)
     26.2  918.8 v _46818_/Y (BUFx2_ASAP7_75t_L)
     58.4  977.2 ^ _46819_/Y (INVx1_ASAP7_75t_L)
     45.6 1022.9 ^ _47163_/Y (AO21x1_ASAP7_75t_L)
     25.9 1048.8 ^ _47164_/Y (OA21x2_ASAP7_75t_L)
          1048.9   data arrival time
          1098.7   data required time
            49.8   slack (MET)

The top
-------

Every one of the 323 failing endpoints of the top is in the completion logic
or fed by it: the slot masks, counts and expected counts, and the issue
register's complete and error bits::

    scheduler.issue_error/D      1103.69 1954.98 -851.29 (VIOLATED)
    registers.error_summary/D    1104.27 1943.98 -839.71 (VIOLATED)
    completion.slot_count[11]/D  1104.15 1838.91 -734.77 (VIOLATED)
    completion.slot_mask[2][38]/D 1104.47 1830.52 -726.04 (VIOLATED)

The path starts at a header queue's read pointer and runs through the head's
read multiplexer, the round-robin choice, the rank-mask lookup of every link,
the count and its compare, into the slot state and the issue register: about
50 cells in one cycle.
Everything else in the strip, the ingress and egress links, the register
bridge and the broadcast registers, meets the clock.

Fix
---

The completion bookkeeping moves into a stage of its own, one cycle after the
scheduler's choice.
The scheduler keeps the choice, the discards and the disarm state, and the new
completion register drives the tiles' ``issue_complete`` one cycle after the
rest of the issue command, which the tile takes with its operand register.
Nothing changes at the engine's ports.
Run 003 records the result.
