Whole sign-off of both levels
=============================

Both levels were built again from a clean checkout on a new machine with
eight threads (``make lane-final lane-views THREADS=8``, then ``make
top-final THREADS=8``). The flow's reports matched runs/11 to the tenth of
a ps: lane hold +4.8 ps at FF, top setup +3.0 ps and hold +6.1 / +4.3 /
+1.0 ps at SS / TT / FF.

The lane
--------

``signoff run signoff/bde_lane.toml --record`` ended in SIGNOFF PASS with
26 checks passed: setup +39.0 ps (func, SS), hold +4.8 ps (FF), 14.05 mW,
static IR drop 0.63%, no DRC marker beyond the stock block's, 24,204 cells
from synthesis and 5,051.7 um\ :sup:`2` of cells.

The top
-------

The first whole run of the top, with five times the tools' time-outs
(``patience = 5``), was stopped after an hour, in its timing audit. Two
things came out of it.

* Static IR drop passed on both rails, 1.02% on VDD and 1.05% on VSS at
  151 mW (each lane at its own run's 14.05 mW), but the check failed on
  the pending row for IR, which no longer matched a miss. The row was
  removed, and so was the row for levels, since the lane's run had passed
  on the same GDS and RTL (levels passed in the final run).
* The timing audit, which feeds sdc, exceptions and constrained, traces
  every port before and after the exceptions, one port at a time. On the
  final top it traced about 70 ports a minute, so the 9,060 ports need
  some 4 hours a mode. Sign-off runs its timing sessions one after the
  other, so both modes need over 8 hours.

A second run with the corrected rows was stopped after 40 minutes, once it
showed the timing sessions running one at a time. The audit's three checks
are now listed as the command's limit, each audit stops at its 60-minute
time-out, and two checks of our own stand in:

* ``make top-constraints-check`` reads each mode's SDC on the final
  database with its parasitics. It fails on any warning, on any finding of
  check_setup, and on an unconstrained endpoint other than 23 input bits
  that nothing loads and, in mode func, 80 SI pins that only the scan
  inputs reach (bounded there by set_max_delay). Both modes pass. A func
  SDC without the bank input delays failed with 4,864 unconstrained
  endpoints, and a shift SDC that names a missing port failed on its
  warnings.
* The early sign-off of the top in CI passes sdc, exceptions and
  constrained on the synthesized top.

The bank ports
--------------

The floorplan puts every lane bank pin on the die edge, and each top bank
port lies on the lane pin it is wired to. Sign-off reports those 7,688 nets
as not extracted and the 7,688 ports as unbuffered, because it times the
lane by its Liberty model and can't see the lane's own port buffers. Both
rows in ``signoff/pending`` now start with 'tool:'. The top floorplan check
stands in for the top's side: each bank port must lie on its one lane pin,
and since this run with no wire between them. It failed on a copy of the
final DEF in which one port was moved 5 um and another net was given a
wire.

Final whole run
---------------

``signoff run signoff/bde.toml --record``, on the final top, with the
default time-outs; it took about three hours:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, bench, coverage, gatesim,
       rtl, mutants, crossings, placement, corners, lvs, drc, grid, macros,
       routing, levels, goals
     - PASS
   * - slack
     - PASS, 48 of 48 items: setup +2.9 ps (func, SS), hold +1.0 ps (FF)
   * - power
     - PASS: 151.2 mW, with each lane at its own run's 14.05 mW (an
       estimate, since the SRAM has a typical view only)
   * - ir
     - PASS: 1.02% on VDD and 1.05% on VSS (same estimate)
   * - parasitics, electrical
     - OPEN: the 7,688 bank nets and ports, as above
   * - sdc, exceptions, constrained
     - OPEN: the audit stopped at its 60-minute time-out in both modes
   * - clocks
     - ERROR: it reads the same audit, and had no pending row

The verdict was SIGNOFF FAIL, on clocks alone. The row ``bde:clocks`` was
added to ``signoff/pending`` after the run, with ``make clock-report`` as
its stand-in; that report now also judges the clock-pin slew at TT against
sign-off's 60 ps bar and reads 48.7 ps (it failed with the bar at 40 ps).
A whole run with that row has not been made.

Excerpt of the run's output::

    OPEN  parasitics   0 of 3 items passed, 2188 s
            fail SS: 7688 of 69823 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ... and 7683 more
    OPEN  electrical   12 of 13 items passed, 2189 s
            fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ... and 7683 more
    PASS  slack        48 of 48 items passed, 2190 s
    OPEN  sdc          0 of 1 items passed, 9909 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR clocks       0 of 1 items passed, 9909 s
    PASS  ir           2 of 2 items passed, 10396 s
    PASS  routing      6 of 6 items passed, 10643 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL bde (not signed off): 23 passed; failed: clocks; open: parasitics, electrical, sdc, constrained, exceptions

The figures it recorded in ``runs/signoff.csv``: 32,578 cells from
synthesis, 7,443.8 um\ :sup:`2` of cells, 1,162 mm of wire, 151.2 mW,
setup +2.9 ps and hold +1.0 ps. Over both levels the engine has 226,115
logic cells from synthesis, the lane counted eight times.

The project's own checks on the same layouts (``make -k flat-timing
clock-report slvt-share scan-shift four-state top-floorplan-check
top-constraints-check``) gave the figures of runs/11 again, with flat
timing still failing at the bank ports (hold -6.5 ps at SS and -7.8 ps at
FF in mode func), and both new checks passing. CI on a clean clone passed
in 517 s and again in 581 s.

What was not run
----------------

Sign-off's timing audit of the top has not finished in any run, so its
judgement of the top's SDC, exceptions, constrained paths and port-register
clocks on the final layout is missing. Our checks cover these only as far
as they go: check_setup and the SDC's warnings, and the clock report's
figures.
