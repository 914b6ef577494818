Lane timed as the top clocks it
===============================

The first routed top missed hold at the lane bank pins by up to 21.7 ps at
FF, and the flat timing of both routed levels showed the lanes' gearbox
crossings missing by up to 88.6 ps of setup and 64.2 ps of hold at SS,
although the lane alone passed with room to spare. Both came from the lane
being timed as if it were the whole chip.

* In the top, clk_div2 reaches a lane pin about 140 ps after clk_core at
  SS, down a tree of its own. The lane's SDC had both clocks arrive
  together, so the crossings were repaired for the wrong skew, and the 5%
  derates on the two separate top trees (about 1,000 ps together) were
  nowhere.
* At the bank ports the top's reference register and the lane's port
  registers sit about 600 ps down separate trees. The derates there cost
  about 35 ps more setup at SS and 15 to 25 ps more hold at FF than inside
  the lane, and no top buffer can help, because each bank port lies on its
  lane pin.
* The lane's root delay chains (4 and 5 buffers) made its clk_core tree
  276 ps long, so the top could not bring the lane registers to 595 ps.

What changed in the lane:

* The SDC gives clk_div2 a source latency of 123 ps and inter-clock
  uncertainties of 79.1 ps (setup, both ways), 91 ps (hold, clk_div2 to
  clk_core) and 8 ps (hold, clk_core to clk_div2), which together time each
  crossing as the top does at SS and FF. The views are written without
  them. The top's final offset came out at 140 ps, 17 ps above the value
  used, which the crossings' slack covers (flat timing below).
* The bank ports are timed with hold budgets of -20 ps (inputs) and -37 ps
  (outputs).
* Hold buffers are SLVT, and so are the 961 bank port buffers and the 303
  output registers behind them, because SLVT delay grows about 1.6 times
  from FF to SS against 1.9 to 2.2 for RVT. A hold fix at FF then costs
  less setup at SS.
* The root delay chains are gone. The views come with the mean latency of
  the bank and spine registers (172.2 and 111.5 ps at SS), to which the top
  aligns.

Three attempts at the bank-port split were judged on the top's clock tree
stage, on estimated wires:

.. list-table::
   :header-rows: 1

   * - Lane hold budgets (in, out)
     - Input setup SS / hold FF
     - Output setup SS / hold FF
   * - -45, -45 ps (lane alone: setup +1.4 ps)
     - not taken to the top
     - not taken to the top
   * - -25, -25 ps
     - -59.8 / +19.6 ps
     - +65.7 / -15.3 ps
   * - -20, -37 ps, SLVT cells
     - +19.6 / -0.2 ps
     - -23.4 / -4.4 ps

The last was taken to the top, where the shared clock root of the next run
record closed most of the rest.

.. list-table:: Routed lane, from the flow's reports
   :header-rows: 1

   * - Figure
     - Before (runs/06)
     - After
   * - setup WNS, SS (clk_core / clk_div2)
     - +76.9 / +112.7 ps
     - +40.1 / +45.4 ps
   * - hold WNS, FF (clk_core / clk_div2)
     - +7.5 / +9.8 ps
     - +4.6 / +6.9 ps
   * - hold WNS, mode shift, FF
     - +6.8 ps
     - +4.7 ps
   * - clk_core insertion, SS, from the lane pin
     - 276.3 ps
     - 195.8 ps
   * - bank registers from the mean, SS
     - 5.2 ps
     - 5.9 ps
   * - cell area (sign-off)
     - 4,745 um\ :sup:`2`
     - 5,052 um\ :sup:`2`
   * - workload power
     - 13.1 mW
     - 14.0 mW

The lane's own clock report now includes the 123 ps source latency in its
clk_div2 figures at every corner, which overstates the crossing pairs at TT
and FF, where the real offset is smaller.

Sign-off of this lane (whole run, ``build/signoff/bde_lane``) is in
``runs/signoff.csv`` and the README. The run before it, on the same layout
but with the testbench still being extended, passed every physical check
(slack, clocks, electrical, parasitics, drc, lvs, power, ir) and failed only
on two pending rows that no longer had a failure under them.
