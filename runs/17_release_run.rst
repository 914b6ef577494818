Release run
===========

This is the run that release 1.0 rests on. ``make signoff`` ran in a clean
clone of commit ``dac9924`` with an empty build folder, from 01:47 UTC,
with the recorded thread count of eight: both levels from the RTL to GDS,
the sign-off command on the lane and on the top, then the project's own
checks. ``make views`` ran after it in the same clone. The lane and top
layouts of this run are byte for byte those of build D in runs/16.

Two earlier starts of the same command were stopped. The first, on commit
``8d22c5b``, still had the divider's nine flops at the clock root. The
second, on commit ``1f9ecef``, built build B of runs/16, and was stopped
after 21 passed checks of the top, when sign-off's clocks check of the
same layout in a partial run failed on the enable flops' clock slew.

Lane
----

SIGNOFF PASS with 27 checks, in 455 s::

    SIGNOFF PASS bde_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Setup +38.9 ps at SS, hold +4.8 ps at FF, 15.23 mW, static drop 0.78%,
mutants 28 of 30 and 20 of 20 with the lane's port testbench, cell area
5,075.8 um\ :sup:`2`, the same figures as the lane's whole run of runs/15,
since the lane is the same.

Top
---

The top's whole sign-off ran 8,460 s (141 minutes) and ended in SIGNOFF
FAIL::

    SIGNOFF FAIL bde (not signed off): 26 passed; failed: record; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Every check of the design passed, clocks with all 28 items (the rule that
runs/15 failed included), and slack with 48 of 48. Parasitics and
electrical stay open on their two 'tool:' rows, failing in the same way
as under every earlier version of the command, on the 7,688 bank nets and
ports::

    fail SS: 7688 of 68341 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ...
    fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ...

The one failure is the record check. It holds the main figures to within
2% of ``runs/signoff.csv``, whose top figures were recorded on the layouts
of run 12, and the padded lanes and the new clock tree moved two of them::

    fail power_mw: 160.1, recorded as 151.18 (within 3.02)
    fail wire_length_um: 1.208e+06, recorded as 1.1622e+06 (within 2.32e+04)

Nothing in the design fails there. The figures were recorded anew on the
release layouts after the run (section Record below).

.. list-table:: Top figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF
     - +7.3 / +94.4 / +135.4 ps
   * - Hold WNS, func, SS / TT / FF
     - +7.5 / +7.4 / +6.2 ps
   * - ``clk_core`` port registers from their clock's mean, SS / TT / FF
     - 17.0 / 16.0 / 15.5 ps (at most 46.9)
   * - Clock latency / skew / clock-pin slew
     - 696.0 ps / 394.4 ps / 25.4 ps
   * - Power (estimate: the SRAM has a typical view only)
     - 160.1 mW: lanes 121.8 (15.23 each), SRAMs 27.4 (9.4 from Liberty, 3 mW each from the configuration), own cells 10.9 (clock 3.2, registers 4.2, logic 3.5)
   * - Static IR drop (estimate, as above)
     - 1.13% on VSS (7.93 mV), 1.11% on VDD (7.77 mV)
   * - Cells from synthesis, top's own / whole engine
     - 32,570 / 226,107
   * - Lines / branches covered, mutants
     - 99.5% / 99.2%; 100% of mutants and of control mutants
   * - Wire capacitance, every corner
     - 199.4 pF

.. list-table:: Time of each top check, from the start of the run
   :header-rows: 1

   * - Checks
     - Ended at (s)
   * - size, structure, equiv, bench, design, coverage, gatesim, mutants
     - 42 to 322
   * - placement, rtl, grid
     - 406 to 1,299
   * - parasitics, electrical (OPEN), slack, corners, lvs, power, drc
     - 1,464 to 2,001
   * - exceptions, clocks, constrained, sdc, crossings (after the two timing audits)
     - 7,859 to 7,904
   * - macros, ir, routing, levels, goals, record
     - 8,051 to 8,460

The two timing audits ran one after the other, shift first (about 53
minutes) and then func, while nothing else of weight ran on the machine.
Both finished well inside the 180 minutes that ``patience = 3`` allows.

Project checks
--------------

``make signoff`` stopped at the top's sign-off, so its last step, the
project's checks, did not run in it. They ran by hand in the same clone
right after, with the same command line:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - **FAIL**: ``func`` SS setup -1.5 ps (3 ``return_data`` inputs of lane 2), hold +7.2 ps; ``func`` FF hold +1.6 ps; ``shift`` hold +15.2 ps (SS) and +1.8 ps (FF); inside the lanes setup +29.6 ps, hold +4.8 ps
   * - ``make clock-report``
     - pass: ``clk_core`` skew 75.7 ps and insertion 609.9 ps at SS, worst crossing skew 89.2 ps (top ``clk_div2`` to ``clk_core``, SS), bank-port registers within 8.1 / 5.2 / 6.0 ps of the mean, clock-pin slew 48.6 ps at TT
   * - ``make slvt-share``
     - pass: 20.32% of 329,400 instances (at most 32%)
   * - ``make scan-shift four-state``
     - pass: the lane's 8 chains and the top's 80
   * - ``make top-floorplan-check``
     - pass: 511.248 x 255.624 um, channels 11.988 um
   * - ``make top-constraints-check``
     - pass in both modes

The flat miss is that of build D in runs/16, as the layouts are the same.

Lock
----

The clone sits outside the working tree, where no locked limits lie
beside it, so the lock check of both levels is not applicable in this run.
In the working tree at the release commit, ``signoff run --only lock``
passes on both levels (2 of 2 items each).

Record
------

The record check renews figures with ``--record``, and with ``--only``
only those of the checks that ran. On the same layouts (build D of
runs/16, byte for byte the release top), ``signoff run signoff/bde.toml
--only power,routing --record`` then wrote the two figures to
``runs/signoff.csv``: 160.101 mW and 1.20797e+06 um, equal to the release
run's. A first attempt, in a build folder without the lane's sign-off
report, counted no lane power and wrote 38.3 mW, and it was not kept: the
top's power check takes each lane's power from that report. No whole run
has compared the renewed figures yet.

Views
-----

``make views`` ran in the same clone right after the checks and wrote 37
files to ``build/views`` with a manifest of their sha256 sums, from the
final databases and committed files only. Its GDS check found the top with
its 8 lanes and 6 SRAM cells (empty by design, as the kit ships no SRAM
layout) and the lane with every kit cell laid out. Its netlists with supply
pins hold the same 655,633 (top) and 410,865 (lane) names as the flow's
final netlists. The crossing report it wrote (*Ratline-BDE clock
crossings*) names this run's commit and passes every crossing, and it is
committed as generated.

Against the README
------------------

The README's table and status were brought to this run's figures. What
differs from the README of the release commit:

* The README of ``dac9924`` still gave the run-12 and run-15 figures and
  the divider's root flops as the open clocks item. Its figures are
  replaced by this run's in the commits that follow.
* Flat timing passed on the layouts of runs/15 (+0.3 ps setup at SS) and
  misses by 1.5 ps on these (``func``, SS, lane 2). It is listed as open.
* The lock check is not applicable in a clone outside the working tree,
  as said above.
