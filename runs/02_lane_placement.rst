Lane floorplan and placement
============================

The outline follows the synthesized area: 3,735 um\ :sup:`2` of cells at
58% gives the core, at 3:2 with the long edge on the bank ports, and a
margin for the pin rows makes the die 106.76 x 72.09 um. That is larger
than the plan's first estimate of 90 x 60 um, because the cells average
0.154 um\ :sup:`2` against the 0.13 assumed. The bank pins sit on M3 and M5
along the north edge in bank order, and the bank-port flops are placed in
the rows behind them (half within 7 um of the edge, 90% within 12.4 um).

Placed timing at SS, before the clock tree, with scan flops, derates and
uncertainty in:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - +127.6
     - 0
   * - clk_div2
     - +226.1
     - 0

The worst clk_core path is the select, pick and update loop
(``outcome_commit`` into the queue's ready bits, about 15 gate levels) at
+128 ps. Utilization is 60.5% with taps, and SLVT is 0.3% of instances.
Hold was not repaired at this stage: the bank inputs missed it by 5.5 ps
with ideal clocks. The top's floorplan grows with this lane, to
511.0 x 255.5 um.
