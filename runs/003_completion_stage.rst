Run 003: the completion logic in a stage of its own
===================================================

Run 002 left the top 851 ps short, every failing endpoint in the completion
logic.
The completion bookkeeping was moved one cycle behind the scheduler's choice
(commit 8a39fac): the scheduler keeps the choice, the discards, the aborts
and the disarm state in cycle 2, the completion register and the slot state
follow in cycle 3, and each tile takes ``issue_complete`` with its operand
register in cycle 4.
Nothing changes at the ports, and all ten bench runs pass.
The top was then synthesized and placed again (``make top-place``, 4 threads).

=====================================  ============  ============
Figure                                 Run 002       Run 003
=====================================  ============  ============
Worst setup slack (ps)                 -851.3        -701.9
Total negative slack (ps)              -122,229      -6,072
Failing endpoints                      323           20
Worst into the issue register (ps)     in the miss   +320
=====================================  ============  ============

What is left
------------

The 20 endpoints that still fail are of three kinds:

* The rank-mask lookup into the error bits: ``completion.slot_error`` (-470
  ps), ``completion.complete_error`` (-442 ps), and further on
  ``registers.error[6]`` (-702 ps) and ``registers.error_summary`` (-635 ps).
* The ingress links' credits-outstanding counters, fed from the input pins
  with the specification's 530 ps of input delay (-490 ps at worst).
  They passed at +120 ps in another placement of the same netlist.
* ``u_tile_gen[15].u_tile/issue_slot[0]`` at -5 ps, because the issue
  register's slot now also feeds the completion stage.

With no wires the same netlist has +470 ps on its worst register-to-register
path, so the miss is wire and buffer delay: the placed paths carry 10 to 25 fF
on single-fanout nets.
Two variants that were tried and reverted placed at -3,115 and -2,943 ps,
because strip logic and repair buffers were legalized into the channel east of
tile 0, about 50 um away.
The placement stage runs no timing repair yet.

Next
----

Keep the strip's logic out of the first channel by a hard blockage, run
timing repair after placement, register the completion error before it sets
the ERROR register (its timing is not specified at the ports), and move the
rank-mask lookup a cycle earlier with forwarding if the first three do not
close it.
