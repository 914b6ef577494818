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

   * - `Lane for the top <08_lane_for_the_top.rst>`_
     - bde_lane
     - GDS, sign-off (SIGNOFF PASS)
     - +39.0
     - 0
     - +4.8 (func, FF)
     - 0
     - 0
     - 5,051.7
   * - `Top clock balance <09_top_clock_balance.rst>`_
     - bde
     - GDS (flow's reports)
     - -0.1
     - not read
     - -2.5 (func, FF)
     - 0
     - 0 (router's checker)
     - 7,578
   * - `Bank port windows <11_bank_windows.rst>`_
     - bde
     - GDS, sign-off
     - +2.9
     - 0
     - +1.0 (func, FF)
     - 0
     - 0
     - 7,443.8
   * - `Whole sign-off of both levels <12_top_signoff.rst>`_
     - bde_lane, bde
     - GDS, whole sign-off (lane PASS, top FAIL on clocks, which its audit's time-out stopped)
     - lane +39.0, top +2.9
     - 0
     - lane +4.8, top +1.0 (func, FF)
     - 0
     - 0
     - 5,051.7 / 7,443.8
   * - `Sign-off's constraint audit on the top <13_top_audit.rst>`_
     - bde
     - GDS, whole sign-off with every check judged (FAIL on clocks: the phase flags' port registers)
     - +2.9
     - 0
     - +1.0 (func, FF)
     - 0
     - 0
     - 7,443.8
   * - `Bank windows in flat timing <14_flat_bank_windows.rst>`_
     - bde_lane, bde (flat)
     - GDS, four experimental builds, none taken
     - flat -18.2 to +8.5
     - n/a
     - flat -7.8 to +2.1 (func, FF)
     - 0
     - not checked
     - n/a

   * - `Divider flops and the budgets' reference register <15_reference_register.rst>`_
     - bde_lane, bde
     - GDS, whole sign-off of the run-12 top (OPEN on clocks and two 'tool:' rows), trial builds E1 to E7, whole sign-off of the padded lane (PASS)
     - lane +38.9, top +6.1 (E7, ``--only slack``)
     - 0
     - lane +4.8, top +7.5 (func, FF); flat +1.5
     - 0
     - 0
     - 5,075.8 / not read
   * - `The divider's flops off the clock root <16_divider_branch.rst>`_
     - bde
     - GDS, trial builds A, B and D of the top, ``--only clocks,slack`` on B (clocks FAIL on the enable flops' slew), flat timing, matched lane tree trials C1 and C2 (not taken)
     - top +7.3 (D, flow's report); flat -1.5 (D, func SS)
     - 0
     - top +6.2 (D, func, FF); flat +1.6 (D, func, FF)
     - 0
     - 0
     - not read
   * - `Release run <17_release_run.rst>`_
     - bde_lane, bde
     - GDS, ``make signoff`` and ``make views`` from a clean clone of ``dac9924``: lane SIGNOFF PASS, top SIGNOFF FAIL on the record of its figures only (parasitics and electrical open on 'tool:' rows)
     - lane +38.9, top +7.3; flat -1.5 (func SS)
     - 0
     - lane +4.8, top +6.2 (func, FF); flat +1.6 (func, FF)
     - 0
     - 0
     - 5,075.8 / 7,377.4
   * - `Flat timing closed <18_flat_closure.rst>`_
     - bde_lane, bde
     - GDS of both levels, lane rebuilt from its pad stage (SIGNOFF PASS), top rebuilt from synthesis, flat timing and the project's checks, lane branch trial (not taken)
     - lane +38.6, top +8.3 (flow's report); flat +0.5 (func SS)
     - 0
     - lane +4.8, top +7.7 (func, FF); flat +1.8 (func, FF), +0.8 (shift, FF)
     - 0
     - 0
     - 5,075.3 / 7,529.2
   * - `Release run 1.1 <19_release_run.rst>`_
     - bde_lane, bde
     - GDS, ``make signoff`` and ``make views`` from a clean clone of ``acb7ace``: lane SIGNOFF PASS, top SIGNOFF OPEN on the two 'tool:' rows only, every project check passing
     - lane +38.6, top +8.3; flat +0.5 (func SS)
     - 0
     - lane +4.8, top +8.0 / +7.8 / +8.3 (func, SS / TT / FF); flat +1.8 (func, FF), +0.8 (shift, FF)
     - 0
     - 0
     - 5,075.3 / 7,529.2
   * - `Rebuild, 'tool:' rows again, a top placed differently <20_rebuild_tool_rows.rst>`_
     - bde_lane, bde
     - GDS of both levels rebuilt from the release 1.1 flow, ``--only parasitics,electrical,slack,power`` on the top (both 'tool:' rows still fail), project checks, a trial top at placement density 0.58 (not taken)
     - top +8.3 (sign-off's slack check); flat +0.5 (func SS), trial flat +1.5
     - 0
     - top +8.3 (func, FF); flat +1.8 (func, FF), +0.8 (shift, FF); trial flat -0.5 (shift, FF, an AHB input)
     - 0
     - 0
     - 5,075.3 (run 19) / 7,529.2
   * - `Clock gating of both levels <21_clock_gating.rst>`_
     - bde_lane, bde
     - GDS of both levels with clock gates; lane whole sign-off SIGNOFF PASS (recorded), top judged by sign-off's slack, electrical, clocks, power, goals and equiv only; project checks
     - lane +56.4, top +6.9 (sign-off's slack check); flat +3.2 (func SS)
     - 0
     - lane +4.8, top +6.5 (shift, FF); flat +4.1 (func, FF), +6.4 (shift, FF)
     - 0
     - 0 (lane)
     - 4,750.0 (lane)

   * - `Five RTL mends and the rebuilt top <22_fault_mends.rst>`_
     - bde
     - GDS of the top on the mended RTL; lane whole sign-off SIGNOFF PASS again; top sign-off partly run (hold miss); project checks
     - top +3.6 (sign-off's slack check); flat +3.3 (func SS)
     - 0
     - top -0.08 (func and shift, FF, one endpoint); flat +4.7 (func, FF), +6.7 (shift, FF)
     - 0
     - 0 (top, sign-off's drc)
     - not read
   * - `Configuration change at a waiting first beat, and the rebuilt top <23_config_change.rst>`_
     - bde
     - GDS of the top on the mended RTL; lane whole sign-off SIGNOFF PASS again; top whole sign-off SIGNOFF OPEN (27 passed, two 'tool:' rows open); project checks
     - top +13.8 (sign-off's slack check); flat +1.3 (func SS)
     - 0
     - top +6.3 (shift, FF); flat +4.3 (func, FF), +5.5 (shift, FF)
     - 0
     - 0 (top, sign-off's drc)
     - not read

`Testbench and mutants <04_bench_and_mutants.rst>`_ and `Mutants, coverage
and toggles <10_mutants_coverage.rst>`_ record the bench and mutant runs,
which have no layout.

RTL freeze: the RTL was frozen at commit ``98103d2``; runs 06 to 21 are
built from it, and run 22 from the five mends after it. As built, the top's die is
511.248 x 255.624 um (130,687 um\ :sup:`2`) and each lane 106.812 x 72.090
um (7,700 um\ :sup:`2`), with channels of 11.988 um between lanes.

The lane and top rows marked sign-off take their figures from the sign-off
command's report of that run (``runs/signoff.csv`` holds the recorded
figures); the others are the flow's own reports.
