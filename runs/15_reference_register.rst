Divider flops and the budgets' reference register
=================================================

Two of the top's open items come down to which registers define the mean
clock arrival that the port budgets count from. The top's last whole run
(runs/13) failed its clocks check on the divider's flops, which sit at the
root of ``clk_core``. Flat timing across both levels misses the bank ports
by 6.5 to 7.8 ps, while the top's sign-off meets them. This record gives the
fix of the first, the run that judged it, and what a sweep of the
reference register showed about the second. All layouts are those of run 12.

Divider flops clocked apart
---------------------------

The divider's nine flops (state, phase, enable and the joint reset
synchronizer) are placed on a branch of their own at the ``clk_core`` root.
Their enables must change while the gates' ``clk_core`` is low, and the
phase flops feed the enables in half a cycle, so they can't move onto the
delayed register tree (``flow/top/clock_tree.tcl``). Sign-off's clocks check
takes the mean over every ``clk_core`` register of the top, 61 of them, so
the nine flops at about 49 ps pulled the mean from about 610 to 528 ps at
SS. ``host_phase`` and ``stg_phase`` leave from two of the nine, and
``host_up`` and ``stg_up`` from registers at 612 ps. All four missed the
46.9 ps bar::

    fail port_skew/func/SS/clk_core: 0.47892 ns (at most 0.046875), u_clocks.u_divider.div2_phase$_DFF_P_/CLK at 0.04926, mean 0.5282; 5 of 5 port registers over

The nine flops are now listed in ``signoff/bde.toml`` under
``[[timing.offset]]``, with the reason above. The phase flags keep the hold
chains that the flow sizes against their port budget, and their slack is
judged at every corner as before.

The whole run
~~~~~~~~~~~~~

``signoff run signoff/bde.toml --record`` ran on commit ``a0a6450`` and the
run-12 layouts from 18:28. Both audits finished well inside the 180 minutes
that ``patience = 3`` gives them, func in 87 minutes (19:05 to 20:31) and shift
in 59 (20:32 to 21:31), one after the other, while trial builds and partial
runs shared the machine.
The listing took the two phase flops off the port registers, but the mean
that the rule measures against still counts all 61 ``clk_core`` registers
of the top, the nine divider flops at 49 to 80 ps among them. The three
port registers left, ``host_up``, ``stg_up`` and the ``sched_start``
register (``u_engine.u_slot_model.start_registered``), sit with the other
52 near 610 ps, 84.6 ps from that mean at SS::

    fail port_skew/func/SS/clk_core: 0.08457 ns (at most 0.046875), u_resets.host_up$_DFF_P_/CLK at 0.6128, mean 0.5282; 3 of 3 port registers over
    fail port_skew/func/TT/clk_core: 0.061786 ns (at most 0.046875), u_resets.stg_up$_DFF_P_/CLK at 0.4483, mean 0.3865; 3 of 3 port registers over
    fail port_skew/func/FF/clk_core: 0.049496 ns (at most 0.046875), u_resets.stg_up$_DFF_P_/CLK at 0.3571, mean 0.3076; 1 of 3 port registers over

The run took 197.6 minutes and ended in SIGNOFF OPEN: 26 checks passed,
slack 48 of 48 as in run 13, sdc, exceptions and constrained among them.
Parasitics and electrical are open on their 'tool:' rows, and clocks on
its own row, which now carries these figures. That row is a fault of the
design, not of the command, so the top stays not signed off.

.. list-table:: Whole run of the run-12 top with the divider flops listed
   :header-rows: 1

   * - Check
     - Result
     - Ended at (s)
   * - lock, size, structure, design, equiv, bench, coverage, gatesim, rtl,
       mutants, placement, crossings, slack, corners, lvs, drc, grid,
       macros, power, ir, routing, levels, goals
     - PASS (slack: setup +2.9 ps, hold +1.0 ps at FF; power 151.2 mW)
     - 11,855 (routing, the last)
   * - sdc, exceptions, constrained
     - PASS, 21, 3 and 19 items
     - 10,920
   * - clocks
     - OPEN, 25 of 28 items: ``port_skew/func/*/clk_core``
     - 10,913
   * - parasitics, electrical
     - OPEN on their 'tool:' rows
     - 2,104

The verdict line::

    SIGNOFF OPEN bde (not signed off): 26 passed; open: parasitics, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Moving the three registers towards 528 ps does not help. The port budgets'
reference is the register nearest the mean, now ``lane_core_first[2]`` at
606.6 ps, and a port register moved nearer would become the reference and
take every ``clk_core`` budget, the bank ports' included, 30 ps or more
earlier. What fixes the rule is fewer flops at the root. Only the two
falling-edge enable flops must change while the gates' clock is low. With
the state and phase flops on the register tree, the mean would rise to
about 593 ps and the port registers would sit about 20 ps from it. The
phase flops then reach the enables a cycle later, so the divider must
decode its state a cycle ahead. That is an RTL change with its bench,
equivalence and layout runs, which this record does not make.

'tool:' rows under sign-off 1.6d
--------------------------------

A run of ``--only clocks,parasitics,electrical`` on the same layouts tried
the two 'tool:' rows again. Both fail as before, on the 7,688 bank nets
that have no wire and the 7,688 bank ports that meet a lane pin with no top
cell between, so the rows stand::

    OPEN  electrical   12 of 13 items passed, 1536 s
            fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ...
    OPEN  parasitics   0 of 3 items passed, 1537 s
            fail SS: 7688 of 69823 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ...

The run was stopped once its audit started, because the clocks check waits
for it, and the whole run above judges clocks.

The flat view's reference
-------------------------

The SDC takes as reference the register whose clock arrival is nearest the
mean (``at_mean_arrival``). In sign-off's view of the top, the lanes are
Liberty models, and that register is one of the top's 52 ``clk_core``
registers (``u_resets.lane_core_first[2]``). In the flat view, 47,416 of the
47,468 ``clk_core`` registers are in the lanes, and the register lands in
whichever lane holds the one nearest the mean: lane 4 at SS and lane 1 at
FF on these layouts. ``make flat-reference-sweep`` fixes the reference to
the top's register and to one register in each lane
(``u_queue.waits[6][1]``), and times both modes at SS and FF.

.. list-table:: Flat worst slack with the reference fixed, setup / hold in ps (bank ports alike unless given)
   :header-rows: 1

   * - Reference
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - top register
     - +2.4 / +7.0
     - +136.4 / +2.6
     - +3608.0 / +7.0
     - +4563.7 / +2.6
   * - lane 4 (the best lane)
     - -4.3 / -6.7 (bank +9.0 / -6.7)
     - +144.0 / -7.6
     - +3614.6 / -6.7
     - +4563.7 / -7.6
   * - lane 1 (the worst lane)
     - -8.0 / -10.3 (bank +12.9 / -10.3)
     - +144.2 / -7.7
     - +3618.5 / -10.3
     - +4563.7 / -7.7
   * - any lane
     - hold -6.7 to -10.3
     - hold -7.1 to -9.3
     - hold -6.7 to -10.3
     - hold -7.1 to -9.3

With the top's register as reference, flat timing passes in both modes at
SS and FF, every clock included, and its figures lie within 2 ps of
sign-off's (setup +2.9, hold +1.0 at FF). The layouts and parasitics of the
two views agree. What differs is the reference, and with it the result:
the lanes' registers sit about 13 ps earlier than the top's at SS (596.8
against 609.8 ps, runs/14), and the flow placed the bank registers against
the top's. A lane register as reference moves every bank input launch 13
ps earlier, and hold fails. The setup misses at ``func`` SS with a lane
reference are the flag outputs (``stg_phase``), for the same reason.

Between lanes the result moves by up to 3.6 ps, as each lane shares a
different length of clock path with the reference. In mode ``shift`` the SDC's
own choice went further. After the pad round below, the register nearest
the ``scan_clk`` mean at FF became a ``clk_div2`` register of the gearbox
(``u_lane7/u_gearbox.input_beat[98]``), and every bank output's hold moved
by 23 to 39 ps.

Bank input pads with every other cell held
------------------------------------------

A scratch copy of the routed run-12 lane first took one SLVT BUFx2 at each
bank input endpoint whose worst flat hold (both modes, SS and FF, the SDC's
own reference) was under 1.5 ps, where setup at SS allowed it: 259 pads on
258 endpoints. Every placed cell was locked, and only the 517 nets of the
pads were routed again, with no hold or setup repair. The router's checker
found no violation, and the lane's own timing moved from +40.77 / +4.76 to
+40.63 / +4.78 ps (``func``, SS and FF). With the run-12 top unchanged, flat
hold in ``func`` went from -6.5 / -7.8 to +7.7 / +1.4 ps at SS / FF, and
the pads moved only their own endpoints, unlike the full ECO of runs/14.
Two misses were left: one endpoint with two pads lost 43.6 ps of setup
(-0.9 ps), and in ``shift`` at FF the SDC's reference moved to a
``clk_div2`` register of the gearbox, which moved every bank output's hold
by 23 to 39 ps (-1.3 ps).

Pad rounds in the flow
~~~~~~~~~~~~~~~~~~~~~~

The pads then became a stage of the lane's flow (``flow/lane/bank_pads.tcl``,
between the timing ECO and the fill), which reads a pad list that
``scripts/bank_pads.py`` writes from the flat bank slacks of a full build
(``make bank-pads``). Each entry gives an endpoint's pads and its steps. A
step swaps one SLVT buffer ahead of the endpoint for its LVT twin, which
adds 1.3 ps of hold at FF for 4.8 ps of setup at SS on a ``return_data``
path, where a pad added 8.5 to 17 ps for 19.5 to 40 ps. The lanes' bank
registers were also targeted at the top's own registers (``bank_offset``
0 in place of -12). Each build below is a full build of the top on the
padded lane, with the pad list taken from the flat timing of an earlier
build.

.. list-table:: Trial builds, flat worst slack in ps, and the flow's own report of the top
   :header-rows: 1

   * - Build
     - Lane
     - Flat func SS setup / hold
     - Flat hold func FF / shift SS / shift FF
     - Flow report of the top, setup SS / hold SS, TT, FF
     - Top minus lanes, mean arrival at SS / TT / FF
   * - run 12
     - no pads
     - -4.1 / -6.5
     - -7.8 / -3.6 / -7.6
     - +2.9 / +6.1, +4.3, +1.0 (sign-off)
     - 13.0 / 10.6 / 10.2
   * - E1
     - no pads, offset 0
     - -9.9 / -5.0
     - -8.3 / -2.9 / -8.3
     - 0.0 / +10.8, +3.8, -3.9
     - 18.0 / 9.7 / 5.8
   * - E2
     - 259 pads (from run 12)
     - -2.0 / +6.7
     - -0.8 / +12.1 / -1.6
     - +6.3 / +6.5, +3.6, +1.9
     - 4.1 / 5.4 / 7.5
   * - E3
     - 362 pads (from E2, hold to 1.5 ps)
     - -4.9 / +11.5
     - +2.3 / +17.4 / +1.6
     - +7.8 / +7.8, +3.0, +2.3
     - 3.5 / 3.6 / 4.8
   * - E4
     - 357 pads (from E3)
     - +0.7 / +5.8
     - -3.2 / +8.3 / -6.2
     - +5.3 / +4.1, +2.1, +2.3
     - 0.3 / 4.0 / 7.4
   * - E5
     - 332 pads (from E2, hold to 0.5 ps)
     - -2.8 / +8.8
     - +2.7 / +16.8 / +3.0
     - +3.7 / +7.0, +5.9, +6.8
     - 2.3 / 3.4 / 5.1
   * - E6
     - 330 pads and 2 steps (from E5)
     - +0.3 / +9.2
     - +1.5 / +17.4 / +2.3
     - +6.1 / +12.3, +9.8, +7.6
     - 10.2 / 8.7 / 8.2

E6 passes flat timing in both modes at SS and FF, and the flow's report of
its top meets every corner. Its flat clock report passes too (``clk_core``
insertion 597.7 ps at SS, skew 75.8 ps). A fresh build from the committed
flow (E7) gave the same lane and top DEF and netlists, byte for byte, and
the same flat figures.

Sign-off's own view of E6, from partial runs (``--only``):

.. list-table:: Sign-off of the E6 layouts, partial runs
   :header-rows: 1

   * - Level and run
     - Result
   * - lane, ``--only slack,clocks,electrical``
     - PASS: setup +38.9 ps (SS), hold +4.8 ps (FF), clocks 13 of 13,
       electrical 13 of 13
   * - top, ``--only slack``
     - PASS, 48 of 48: setup +6.1 ps (``func``, SS), hold +12.2 / +9.8 /
       +7.5 ps at SS / TT / FF, against +2.9 and +6.1 / +4.3 / +1.0 for
       run 12

Three things limit what these builds show:

* Every pad list changes the lane's Liberty views, and with them the top's
  synthesis and placement, so each build is a new top. Between builds the
  same endpoint moved by a few ps, and an endpoint that passed by 1 to 2 ps
  took a pad in one round and lost it in the next (E3 to E4, with
  ``return_data[119]``). The steps exist for such endpoints, and E6 used
  two.
* The top's bank rounds place the lane branches where the top's view of the
  bank windows is centred, whatever the clock target. With ``bank_offset``
  0 the gap between the top's registers and the lanes' came out anywhere
  from 0.3 to 10.2 ps at SS, and in E6 it is back near run 12's. The two
  views agree in E6 only because both pass, not because they share a
  reference.
* In E4 the AHB inputs missed hold in ``shift`` at FF (``scan_fab``,
  -6.2 ps). The gap at FF was 7.4 ps there, and the top's flow times these
  inputs against a top register. No build closed the gap at all three
  corners at once, which is the lane branches' tracking across corners.

The padded layouts
------------------

The flow with the pad stage is now the committed flow, and its layouts are
those of E7. The lane's whole sign-off (``signoff run
signoff/bde_lane.toml --record -j 4``) on them, with the lane-depth and
lane-service checks of runs/10 in its benches, ended in SIGNOFF PASS with
27 checks. Its figures moved a little from run 12:

.. list-table:: Lane whole sign-off, run 12 and the padded lane
   :header-rows: 1

   * - Figure
     - Run 12
     - Padded lane
   * - Setup slack, SS
     - +39.0 ps
     - +38.9 ps
   * - Hold slack, FF
     - +4.8 ps
     - +4.8 ps
   * - Cell area
     - 5,051.7 um\ :sup:`2`
     - 5,075.8 um\ :sup:`2`
   * - Power
     - 14.05 mW
     - 15.23 mW
   * - IR drop
     - 0.63%
     - 0.78%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20

Power and IR drop rose. The layout gained 330 pads, and the bench runs
behind the activity changed too, and we did not separate the two. The project's
own checks on the E7 layouts passed: the SLVT share (19.88% of 328,847
instances), the scan shift through all 80 top chains, the four-state check,
the top floorplan check and the top constraint check in both modes.

A whole run of the top on the padded layouts (``signoff run
signoff/bde.toml --record``, commit ``07b62fb``) started at 22:00 and was
stopped at 23:05 at the end of this record's session, before its timing
audits ended, so it has no verdict. The checks it had judged by then:

.. list-table:: Whole run of the padded top, stopped before the audits ended
   :header-rows: 1

   * - Check
     - Result
     - Ended at (s)
   * - lock, size, structure, design, equiv, bench, coverage, placement,
       gatesim, crossings, mutants, grid, rtl, lvs, drc
     - PASS (mutants 30 of 30 and 20 of 20 control)
     - 1,195 (drc)
   * - slack, corners
     - PASS, 48 of 48: setup +6.1 ps (``func``, SS), hold +12.2 / +9.8 /
       +7.5 ps at SS / TT / FF
     - 1,759
   * - parasitics, electrical
     - OPEN on their 'tool:' rows, as before
     - 1,758
   * - clocks, sdc, exceptions, constrained, power, ir, macros, routing,
       levels, goals
     - not judged
     - 

What follows
------------

The flat windows are set inside the lane. A lane reference moves with the
lanes, so no balance of the lanes against the top's registers can change
them (runs/14). The pad stage widens them where they are narrow, and E6
shows that both views can then pass. The E6 margins are thin (flat setup
+0.3 ps at SS, hold +1.5 ps at FF), and a rebuild that moves the top moves
them by a few ps.

Not run: the rest of the top's whole run on the padded layouts, with its
verdict, a second placement of the E6 top, and the hand-off views,
crossing report and integration notes of the padded layouts.
