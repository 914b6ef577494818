Top's own logic: size round
===========================

The first synthesis of the top's own logic (bde with the lanes as black
boxes) gave 51,515 cells and 9,919 registers, three times the plan's 17,000
and over the 34,000 ceiling. Reading the units showed three causes: the
transaction table held every fixed field of all 32 entries in flops, the
slot model kept a 20-step buffer in flops ahead of the window, and about
12,000 cells were enable multiplexers in front of flops that hold their
value.

The fix keeps only the changing state of each entry in the table and parks
the fixed fields (transaction ID, addresses, instruction bits, region,
space) in two spare reply-buffer rows of each region, which the dispatcher
and the reply builder read ahead. The slot model now fetches one row per
SRAM three cycles ahead. Registers that can load every cycle no longer hold,
which removes their enable multiplexers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Flops before
     - Flops after
   * - transaction table
     - 10,284
     - 3,343
     - 2,380
     - 547
   * - lane crossbar
     - 9,962
     - 9,368
     - 3,048
     - 2,830
   * - slot model
     - 9,934
     - 3,829
     - 1,526
     - 904
   * - reply builder
     - 4,885
     - 4,071
     - 992
     - 642
   * - packet parser
     - 4,459
     - 4,159
     - 720
     - 720
   * - staging port
     - 2,225
     - 1,717
     - 707
     - 652
   * - top's own logic, flat
     - 51,515
     - 32,654
     - 9,919
     - 6,847

All twelve bench runs still pass and the workload still reads 8.98
``clk_div4`` cycles a write. The cost is on short commands: a new packet can
start about every 4 ``clk_div4`` cycles, and each reply first reads its
entry's fields. The top stays above the plan's 17,000. The spine rule
(registers at both ends of every lane bus) alone takes about 2,600 flops,
and each flop here costs a flop and an inverter, so we don't expect the
plan's figure with this structure. The synthesis estimate showed -204 ps on
the dispatcher's load path with ideal clocks and unbuffered fan-out, which
the placed run must confirm or clear.
