Sign-off's constraint audit on the top
======================================

Sign-off's sdc, exceptions, constrained and clocks checks read one timing
audit, which had stopped at its 60-minute time-out in both modes of every
whole run of the top. Before listing those checks as the command's limit we
measured the audit, gave the top's run enough time for it, and made a whole
run on the run-12 layouts.

Searches from single ports
--------------------------

``make audit-probe`` reads the final top in an OpenROAD session of its own,
with sign-off's SS parasitics and one thread, as the audit does, and times
``find_timing_paths -path_delay min_max`` from one input and to one output
of each interface. The func session shared the machine with the lane's
sign-off, the shift session ran nearly alone.

.. list-table:: ``make audit-probe`` on the run-12 top, seconds
   :header-rows: 1

   * - Search
     - func
     - shift
   * - SDC read and first full search
     - 201.4
     - 135.4
   * - from ``bank_mem_rdata[0]``
     - 0.830
     - 0.358
   * - from ``host_in_data[0]``
     - 1.015
     - 0.461
   * - from ``stg_rsp_data[0]``
     - 1.462
     - 0.409
   * - to ``bank_mem_addr[0]``, ``host_out_data[0]``, ``stg_req_data[0]``
     - 0.012 or less
     - 0.007 or less

A search from an input port propagates arrivals through the whole top
again, while a search to an output reuses the arrivals already there. Two
more func sessions, on a quieter machine and outside the make target,
tried the SDC in other forms:

.. list-table:: Searches from one input port in mode func, quiet machine, seconds
   :header-rows: 1

   * - SDC
     - SDC read and first search
     - From each of the three inputs
   * - as committed
     - 81.3
     - 0.492 to 0.500
   * - ``at_mean_arrival`` giving the clock alone, no reference pin
     - 55.5
     - 0.226 to 0.247
   * - clocks, derates and drivers only, no port budgets
     - 50.7
     - 0.165 to 0.174, and no path found

The reference pins of the port budgets double the cost of a search. The
form without them, sign-off's ``mean_clock_arrival``, gives a number that
holds at one corner only, and the flow's repair and bank rounds time SS
and FF in one session, so we kept the reference pins. The
top has 5,527 inputs and 3,531 outputs, and its database holds 1,635,997
instances, 1,563,910 of them fill cells that the timer does not see.

The audit traces every port twice, before and after the exceptions. In the
run-12 whole run it reached 9,032 ports before and 2,122 after in mode
shift, and 8,948 and 2,226 in func, in its 60 minutes, and the two modes ran
one after the other (shift 10:09 to 11:09, func 11:18 to 12:18). That gives
about 90 minutes a mode on an idle machine, against a time-out of 60.

The whole run
-------------

``patience = 3`` in ``signoff/bde.toml`` gives every tool three times its
time-out, 180 minutes for each audit. The rows for sdc, exceptions,
constrained and clocks were taken out of ``signoff/pending``, so that the
verdict judges them. The lane's whole run (``signoff run
signoff/bde_lane.toml --record``) passed first, and the top's run
(``signoff run signoff/bde.toml --record``) started at 13:39 on the run-12
layouts.

It took 238.7 minutes and ended in SIGNOFF FAIL, now with every check
judged. The two audits ran one after the other, func from 14:33 to 16:07
(94 minutes) and shift from 16:12 to 17:31 (79 minutes), each well inside
its 180 minutes; the func audit ran slower while other builds shared the
machine (80 to 140 ports a minute against about 240 on its own).

.. list-table:: Whole run of the run-12 top with ``patience = 3``
   :header-rows: 1

   * - Check
     - Result
     - Ended at (s)
   * - lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
       mutants, crossings, placement, lvs, drc, corners, power, grid,
       macros, ir, routing, levels, goals
     - PASS (mutants 28 of 30 and 20 of 20 control; power 151.2 mW; IR drop
       1.05%; goals with the die at 130,687 um\ :sup:`2` against 130,700)
     - 14,304 (routing, the last)
   * - slack
     - PASS, 48 of 48: setup +2.9 ps (func, SS), hold +6.1 / +4.3 / +1.0 ps
       at SS / TT / FF
     - 2,806
   * - sdc, exceptions, constrained
     - PASS, 21, 3 and 19 items
     - 13,877
   * - clocks
     - FAIL, 25 of 28 items: ``port_skew/func/*/clk_core`` at SS, TT and FF
     - 13,870
   * - parasitics, electrical
     - OPEN on their 'tool:' rows (the 7,688 bank nets and ports)
     - 2,805

The verdict line::

    SIGNOFF FAIL bde (not signed off): 26 passed; failed: clocks; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check
----------------

The tree, the clock-pin slew at TT (27.6 ps) and the port registers of
every other clock pass. Those of ``clk_core`` do not::

    fail port_skew/func/SS/clk_core: 0.47892 ns (at most 0.046875), u_clocks.u_divider.div2_phase$_DFF_P_/CLK at 0.04926, mean 0.5282; 5 of 5 port registers over
    fail port_skew/func/TT/clk_core: 0.35277 ns (at most 0.046875), u_clocks.u_divider.div2_phase$_DFF_P_/CLK at 0.03376, mean 0.3865; 5 of 5 port registers over
    fail port_skew/func/FF/clk_core: 0.2821 ns (at most 0.046875), u_clocks.u_divider.div2_phase$_DFF_P_/CLK at 0.02555, mean 0.3076; 3 of 5 port registers over

``host_phase`` and ``stg_phase`` come straight from the divider's phase
flops, which are clocked at the root of ``clk_core`` ahead of the clock
gates, about 50 ps from the port at SS, while the other port registers of
``clk_core`` sit near 600 ps. Their outputs meet hold at the ports through
long hold chains, which the flag round trims for setup. The rule holds each port's
register within 5% of the period of the mean, and no earlier run had
judged it, because the audit had never finished. Our clock report checks
the bank-port registers against the mean but not these, so it missed the
same fault.

Two fixes are open: the phase flags can be taken through one flop on the
``clk_core`` tree, which moves them a cycle and needs the divider to
produce them a cycle early (an RTL change, with its bench and equivalence
runs), or the two flops can be listed as registers clocked apart
(``[[timing.offset]]``), with the divider and the hold chains as the
reason. The
item is listed in ``signoff/pending`` until one of them is made and a whole
run has judged it.

Not run: a whole run after either fix.
