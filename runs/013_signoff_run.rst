Run 013: one make signoff passes everything
===========================================

A clean checkout of commit d35d53d, with ``build/`` pointing to an empty
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` as one command at the default 8 threads.
Beside the make ran the bench and mutation runs of the new
``test=abort_traffic`` (three cores, then four), the sign-off command's
function checks at commit bb5d82b on this run's netlists (four cores a
level) and ``make check-mutants-equiv`` (one core).

.. code-block:: text

   rre_tile: SIGNOFF PASS rre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   rre_top: SIGNOFF PASS rre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own-checks: check-xprop: PASS on the whole RTL, the tile's RTL, the top's RTL with the tile's netlist and the netlists
   own-checks: check-own: PASS
   signoff: rre_tile exit status 0, log build/signoff-logs/rre_tile.log
   signoff: rre_top exit status 0, log build/signoff-logs/rre_top.log
   signoff: own-checks exit status 0, log build/signoff-logs/own-checks.log
   signoff: done in 15067 s
   signoff: every level signed off or open with its pending rows

Both levels are signed off and every own check passed in one make, the
first run to do so.
The tile came out byte for byte as in runs 010 and 012 (netlist, database
and views).
The top's synthesis, placement and final netlist equal run 012's; its tree
database (``5_cts.odb``) differs again, and this time the top's figures are
those of runs 010 and 011 to the tenth of a picosecond, so the tree stage
gives one of two results from the same inputs at 8 threads.

=========================================  ===============  ===============
Figure (top)                               Run 012          Run 013
=========================================  ===============  ===============
verdict                                    PASS             PASS
own checks                                 fail (xprop)     pass
setup slack, SS, func                      +53.3 ps         +53.9 ps
hold slack, FF, func / shift               +5.8 / +5.6 ps   +6.1 / +6.0 ps
slew violators, SS                         0                0
static IR drop, VDD / VSS                  2.17% / 2.16%    2.17% / 2.16%
DRC (judged markers)                       0                0
cells placed                               18,383           18,383
power on the workload (TT)                 218.1 mW         218.1 mW
clock insertion, SS (check-skew)           583.8 ps         584.1 ps
array skew, SS / TT / FF (check-skew)      78.6 / 66.9 /    78.6 / 66.9 /
                                           63.8 ps          63.9 ps
flat hold, SS / FF (check-flat)            +19.2 / +5.1 ps  +19.2 / +5.1 ps
flat stall setup into tile 15, SS          +340.7 ps        +341.2 ps
tile utilization (check-utilization)       58.44%           58.44%
SLVT share (check-slvt)                    1.74%            1.74%
make signoff wall time                     234.2 min        251.1 min
=========================================  ===============  ===============

The tile's figures are those of run 012: setup +19.9 ps, hold +4.3 ps at FF,
skew 41.0 ps, IR drop 0.37%, 34,063 cells.
The sign-off command recorded both levels' figures in ``runs/signoff.csv``,
and the goals (die area, throughput, latency) passed there.
Stage times and peak memory are in ``runs/stages.csv``: the tile took
about 30 minutes to its views, the top's build about 85 minutes (its
global route 29 minutes), the tile's sign-off 33 minutes at 6 cores, the
top's 71 minutes at 8 cores (the deck 4,234 s of it), and the own checks
139 minutes, nearly all of it the four-state compile and run of the whole
RTL (11:52 to 14:11, within its limit of 180 minutes).
The side runs made the sign-off steps slower than in run 012, which took
234.2 minutes in all.

The bench's new test
--------------------

The mutation check of run 012 left the tile's mutant 90 (``sum_valid``
inverted where the sum stage's enable reads it) neither caught nor proved.
Reading the accumulator found why no proof could close it: the sum register
is read whenever a slot takes a beat, and an abort of a busy slot issues a
beat with a complete flag and no operands.
The mutant's sum register keeps a valid beat's sum for one more cycle, so an
abort whose beat follows a beat with operands adds that stale sum into the
aborted result.
Every abort in the bench waited for an idle engine, so none did that.
``test=abort_traffic`` (commit bb5d82b) aborts a busy slot six times while
another slot streams on the other three links at one flit a cycle, checks
that the stream was unbroken for the 16 cycles before the aborted result,
and checks the aborted result bit-exact against the interface's rule that
every entry issued before the abort belongs to it.
On a faulty copy of the RTL it fails in the first round:

.. code-block:: text

   BENCH FAIL at cycle 153: result 0 on slot 0, lane 0 is 0xc1ba795c, expected 0xc1a1a272

The sign-off command's function checks at commit bb5d82b on this run's
netlists (``--only lock,design,bench,coverage,gatesim,mutants``) passed at
both levels: 12 bench runs a level, gate-level simulation 24 of 24 at each,
coverage 100%, 64 operands a cycle and 13 cycles of latency.
The mutation runs caught the new test's target at both levels:

.. code-block:: text

   rre_tile: 90,control,caught,test=abort_traffic,rtl/rre_control.sv:52: u_control.sum_valid inverted
   rre_top:  90,control,caught,test=abort_traffic,"rtl/rre_control.sv:53: the value after 'if (reset) begin' inverted, in the logic of u_tile_gen[2].u_tile.u_control.sum_valid"

The tile's draw now leaves 95, 105 and 109 (control 17 of 20, the main draw
30 caught and 2 proved equivalent by the command), and the top's leaves 1
and 103 (control 19 of 20, the main draw 29 of 30 caught and one more
proved equivalent by the command).

The top's mutant 90 was misread
--------------------------------

Until this run the equivalence table took the top's mutant 90 for a change
of the reset value of ``sum_valid`` alone, and ``make check-mutants-equiv``
proved that change equivalent.
The sign-off command's mutant is a different one: its mutated netlist
inverts the value that leaves the reset's ``if`` statement (an XOR after the
reset multiplexer), so ``sum_valid`` reads inverted in every cycle, as in the
tile's mutant 90.
The bench catches it now, as the line above shows.
The table's entry models both branches and is marked as caught, and the
earlier claim that the top's 90 was proved equivalent (commit 977f235, the
record of run 012 and release 1.1) does not hold.
The corrected entry, given to the check alone (``prove.py 90`` at 300 s),
is not proved, as a caught mutant must not be:

.. code-block:: text

   check-mutants-equiv: mutant 90: undecided, outputs: ABC did not end within 900 s, but the table expects proved

``make check-mutants-equiv`` at commit bb5d82b, before the entry was
corrected, passed on its seven survivors in 15 minutes:

.. code-block:: text

   check-mutants-equiv: PASS 7 mutants as the table expects: 5 proved equivalent, 1 equal where the interface defines egr_data, 1 differ as recorded

With the corrected entry, the top's 90 leaves the survivors, and the check
runs 1 and 103 of the top's draw and 92, 95, 105 and 109 of the tile's.

Not run
-------

``make handoff`` ran after the make on this build, from the same checkout,
and wrote its 24 views with every constraint file within 1 ps of the
project's constraints.
``make check-netlist-bench`` was not run on this build; both final netlists
are byte for byte those of run 012, on which it passed.
The top's mutation run inside this make used the bench of commit d35d53d,
without ``test=abort_traffic``, so its survivors there were still 1, 90 and
103.
Why the top's tree stage does not repeat at 8 threads was not traced.
