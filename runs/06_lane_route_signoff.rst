Lane to GDS and its first whole sign-off
========================================

The lane went from placement through the clock tree, hold repair in both
modes, global and detailed routing, a timing ECO on the routed database,
fill and the GDS merge in about 4 minutes of flow time. Global routing had
no overflow once the layer adjustment came down from 0.25 to 0.15 (one M4
edge beside an M5 strap at the south pins was a track over), and detailed
routing left no violation.

Four misses of earlier attempts decided the final scripts:

* The crossing check failed until the lane's two clocks were declared
  related (``related_clocks``), since they come from one source with a
  fixed phase.
* Setup repair removed the port buffers that the electrical check asks
  for, so every port now gets a buffer that repair may not touch.
* Hold in mode ``shift`` missed by 72.7 ps on ``scan_en`` into the
  deliberately late crossing flops, so hold is now also repaired with the
  shift constraints.
* The ECO timed without wires until the extracted parasitics were written
  and read back, which it now does.

.. list-table:: After routing, from the flow's reports
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - func setup WNS, clk_core / clk_div2 (ps)
     - +76.9 / +112.7
     - +155.1 / +194.1
     - +191.7 / +229.8
   * - func hold WNS, clk_core / clk_div2 (ps)
     - +23.5 / +33.8
     - +15.1 / +18.9
     - +7.5 / +9.8
   * - shift hold WNS (ps)
     - +20.1
     - +14.9
     - +6.8
   * - insertion, clk_core / clk_div2 (ps)
     - 276.3 / 239.6
     - 191.7 / 166.5
     - 143.8 / 125.0
   * - skew, clk_core / clk_div2 (ps)
     - 68.2 / 7.4
     - 46.0 / 5.1
     - 34.0 / 4.1
   * - bank-port registers, worst from mean (ps)
     - 5.2
     - 3.6
     - 3.1
   * - worst crossing pair, core to div2 / div2 to core (ps)
     - 72.5 / 72.3
     - 50.7 / 50.3
     - 38.8 / 37.9

The crossing pairs include the 119 ps by which the top delivers
``clk_div2`` after ``clk_core`` at SS. At TT and FF that offset was scaled
by the lane's own insertion ratio, which is an assumption until the top's
trees are built. About 350 core-side crossing flops are clocked about 55 ps
late on their own branches to keep the pairs inside 100 ps.

The whole sign-off run on this layout passed 24 checks, among them slack,
clocks, electrical, routing, drc, lvs, power and ir:

::

   slack        setup +0.0771 ns func SS, hold +0.0078 ns func FF
   clocks       skew 92.7 ps, port skew 58.1 ps, clock slew 27.2 ps
   power, ir    13.1 mW on the workload, drop 0.40% (2.8 mV) from the M6 pins
   drc, lvs     0 violations
   coverage     99.0% of lines, 98.6% of branches

It failed three checks, none of them from the layout. ``gatesim`` flagged a
reply beat at cycle 5 from random start states, before reset had acted,
which the testbench now ignores, and one backpressure scenario from an
all-ones start that lost 8 staging bytes (the same scenario as the mutant
check's no-mutant failure, under investigation). ``mutants`` caught 19 of
30 (at least 26 needed) and 14 of 20 control mutants (passes). ``record``
had no row in ``runs/signoff.csv`` yet.

The routed lane has 30,312 cells (4,745 um\ :sup:`2`, 65.3% of the core),
about 3,700 of them hold buffers, and 0.2% SLVT.
