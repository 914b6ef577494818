Release run 1.1
===============

This is the run that release 1.1 rests on. ``make signoff`` ran in a clean
clone of commit ``acb7ace`` with an empty build folder, from 06:07 to
08:47 UTC, at the recorded eight threads: both levels from the RTL to GDS,
the sign-off command on each level, then the project's own checks.
``make views`` ran after it in the same clone. The clone sat beside the
working tree, so the lock check was judged at both levels and passed. The
lane's final DEF and Liberty views and the top's final DEF are byte for
byte those of the working build of runs/18.

Lane
----

SIGNOFF PASS with 28 checks::

    SIGNOFF PASS bde_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup +38.6 ps at SS, hold +4.8 ps at FF, 15.22 mW, static drop 0.78%,
cell area 5,075.3 um\ :sup:`2`.

Top
---

SIGNOFF OPEN with 28 checks passed, in about 8,400 s::

    SIGNOFF OPEN bde (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed, the record of figures (16 of 16) and
the lock included. The two open items are the rows of ``signoff/pending``
that start with 'tool:', failing as under every earlier version of the
command on the 7,688 bank nets and ports, which lie on the lane pins with
no wire and no top cell::

    fail SS: 7688 of 70678 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ...
    fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ...

``make top-floorplan-check`` stands in for both and passes.

.. list-table:: Top figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, ``func``, SS / TT / FF
     - +8.3 / +95.4 / +136.1 ps
   * - Hold WNS, ``func``, SS / TT / FF
     - +8.0 / +7.8 / +8.3 ps
   * - Port registers from their clock's mean (clocks check, 28 of 28)
     - at most 30.9 ps (bound 46.9 ps)
   * - Clock latency / clock-pin slew
     - 692.2 ps / 23.8 ps
   * - Power (estimate: the SRAM has a typical view only)
     - 160.0 mW, SRAMs and lanes 149.2 mW of it, each lane at 15.22 mW
   * - Static IR drop (estimate, as above)
     - 1.31%
   * - Wire length, wire capacitance
     - 1.187 m, 190.8 pF
   * - Cells from synthesis, top's own / whole engine
     - 32,691 / 226,228
   * - Lines / branches covered, mutants
     - 99.5% / 99.2%; 100% of mutants and of control mutants

.. list-table:: Time of each top check, from the start of its run
   :header-rows: 1

   * - Checks
     - Ended at (s)
   * - size, structure, equiv, design, bench, coverage, gatesim, mutants, rtl
     - 59 to 557
   * - lvs, grid, drc
     - 618 to 1,056
   * - parasitics, electrical (OPEN), slack, corners, crossings, power, macros, placement
     - 1,422 to 1,778
   * - ir
     - 5,198
   * - clocks, exceptions, constrained, sdc (after the two timing audits)
     - 8,138 to 8,144
   * - routing, levels, goals, record
     - 8,370 and after

The two timing audits ran one after the other, shift first, and both
finished inside the 180 minutes that ``patience = 3`` allows.

Project checks
--------------

The last step of ``make signoff`` ran them all, and each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: ``func`` setup +0.5 ps and hold +7.1 ps at SS, hold +1.8 ps at FF; ``shift`` hold +10.3 ps at SS and +0.8 ps at FF
   * - ``make clock-report``
     - pass: ``clk_core`` skew 75.0 ps and insertion 611.4 ps at SS, bank-port registers within 7.6 / 5.2 / 4.7 ps of the mean, clock-pin slew 48.4 ps at TT
   * - ``make slvt-share``
     - pass: 19.68% of 331,681 instances (at most 32%)
   * - ``make scan-shift four-state``
     - pass: the lane's 8 chains and the top's 80
   * - ``make top-floorplan-check``
     - pass: 511.248 x 255.624 um, channels 11.988 um
   * - ``make top-constraints-check``
     - pass in both modes

Views
-----

``make views`` in the same clone wrote 37 files with a manifest. The GDS
check of both levels, the netlists with supply pins against the final
netlists (674,311 and 410,809 names) and the resolved SDC all pass, and
the crossing report (``doc/crossings.rst``, committed as generated) has
every crossing passing.

Other runs of these layouts
---------------------------

A whole top sign-off of the release 1.0 layouts, started to see them end
in OPEN with the renewed record, was stopped after 85 minutes, with every
check up to the timing audits passed and the same two items open, to
leave the machine's memory to this run. A whole sign-off of the working
build before the scan tail fix failed equiv, crossings, rtl and gatesim
(runs/18, section Fix 3).
