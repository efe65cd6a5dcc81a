Taffrail-RRE
============

Taffrail-RRE is the reproducible FP32 reduction engine of one processor
quadrant, built in ASAP7 for 850 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   budgets
   integration
   release
   design_review
