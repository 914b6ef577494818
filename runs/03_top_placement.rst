Top floorplan and placement
===========================

The top's die is derived from the lane abstract by the plan's rules: four
lanes a row with channels under 12 um and a margin at each end, two rows
around a spine that holds the 84 um SRAMs upright, and a 2:1 outline. With
the 106.76 x 72.09 um lane that gives 511.0 x 255.5 um, a spine of 111 um
and 11.6 um channels. The host-side SRAMs sit at the west end, the slot
model's at the east end (finding R10).

Placed at SS before the clock tree, against the placed lane's views:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - clk_core
     - +158.6
     - 0
   * - clk_div2
     - +342.6
     - 0
   * - clk_div4
     - -58.7
     - -83.9
   * - clk_fab
     - +844.5
     - 0

The two clk_div4 misses are ``host_in_ready`` and ``host_out_valid``,
which came from clk_div2 flops (the configuration-ready flag and the
divided reset) with no clk_div4 register in between. The RTL fix gives both
their own clk_div4 flops.

The top's own logic came out far over its plan: synthesis gave 50,044 cells
and 9,913 registers against 17,000 planned, and placement 80,584 cells
(10,518 um\ :sup:`2`), the difference being buffers on the long spine
buses. About 12,000 cells are enable multiplexers in front of flops. The
per-unit count pointed at the transaction table (10,300), the lane
crossbar (10,000) and the slot model (9,900), which the next RTL round
shrinks.

Global routing used 15.3% of the resources, with an overflow of 2 on M6
over one SRAM. Widening the SRAM channels from 12 to 20 um changed nothing,
so they stay at 12.
