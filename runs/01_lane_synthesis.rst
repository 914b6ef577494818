Lane synthesis and queue depth
==============================

The first synthesis of the whole lane at SS, with every threshold flavour
allowed and the flop without a scan twin barred, gave 24,253 cells and
6,767 registers at ``QUEUE_DEPTH`` = 16 (3,735 um\ :sup:`2`). The plan's
size is 24,000, and the accepted range of the depth is 8 to 24, so we kept
16, which lands within 1% of the plan. A scratch sweep of the depth during
RTL work gave about 13,800 cells at 8, 23,500 at 18 and 30,000 at 24, so
depth costs about 1,000 cells an entry, most of it in the 64-bit data and
the age and dependency matrices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 24,253
   * - Registers
     - 6,767
   * - Cell area
     - 3,735 um\ :sup:`2`
   * - Worst slack, synthesis estimate
     - -11.8 ps (bank output ports, before any repair)
