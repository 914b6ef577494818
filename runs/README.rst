Runs
====

One row for each run that decided something, with its record. Timing is
at the SS corner in mode ``func`` unless the row says otherwise. Area is
the standard-cell area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - `Lane synthesis <01_lane_synthesis.rst>`_
     - bde_lane
     - synthesis
     - -11.8 (estimate)
     - -94.0
     - not timed
     - n/a
     - n/a
     - 3,735
   * - `Lane placement <02_lane_placement.rst>`_
     - bde_lane
     - detailed placement
     - +127.6
     - 0
     - -5.5 (ideal clocks)
     - n/a
     - n/a
     - 4,393
   * - `Top placement <03_top_placement.rst>`_
     - bde
     - detailed placement
     - -58.7 (clk_div4)
     - -83.9
     - -5.7 (ideal clocks)
     - 2 (M6, at placement)
     - n/a
     - 10,518
   * - `Top size round <05_top_size.rst>`_
     - bde
     - synthesis
     - -204 (estimate)
     - not read
     - not timed
     - n/a
     - n/a
     - 4,588
   * - `Lane to GDS <06_lane_route_signoff.rst>`_
     - bde_lane
     - GDS, sign-off
     - +76.9
     - 0
     - +6.1 (shift, FF)
     - 0
     - 0
     - 4,745

   * - `Top to GDS <07_top_route_signoff.rst>`_
     - bde
     - GDS, partial sign-off
     - -5.6
     - not read
     - -21.7 (func, FF)
     - 0
     - 0 (router's checker)
     - 7,271

`Testbench and mutants <04_bench_and_mutants.rst>`_ records the bench and
mutant runs, which have no layout.
