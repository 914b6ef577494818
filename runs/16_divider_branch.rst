The divider's flops off the clock root
======================================

The top's last whole run (runs/15) failed one rule of its clocks check: the
registers on ``clk_core`` port paths must lie within 5% of the period
(46.9 ps) of the mean arrival over every ``clk_core`` register of the top.
The divider's nine flops sat at the clock root, 49 to 80 ps at SS, and
pulled that mean to 528 ps, while ``host_up``, ``stg_up`` and the
``sched_start`` register sat near 610 ps, 84.6 ps away. This record gives
the fix, the trial builds behind it, what the fix did to flat timing
across both levels, and a trial of matched lane branches that was not
taken into the flow. Every build here is the committed lane with the top
rebuilt from its clock tree stage onwards, at ``THREADS=8``.

Which flops must be early
-------------------------

Of the nine, only the two falling-edge enable flops have a reason to be
early. Each divided clock is ``clk_core`` through an AND gate, and its
enable must change while the gate's ``clk_core`` is low: from the enable
flop's falling edge to the gate's next rising edge there is half a period
(468.75 ps), less the flop's clock-to-output (113 ps at SS for the x1
flop), the uncertainty (28.1 ps) and the derates. The reset stages, the
counter and the phase flags have no such bound. The RTL stays as it is:
the change is in which branch of the tree clocks each flop
(``flow/top/clock_tree.tcl``).

Trial A: the enables alone, midway
----------------------------------

The counter, the reset stages and the phase flags went onto the register
tree (618 ps at the tree stage), and the two enable flops onto a branch of
their own, aimed midway between the gates' ``clk_core`` and the register
tree (331 ps). The half cycle from phase flag to enable then had to hold
the register tree's whole lead over the gates, and the final report at SS
missed both ends of it::

    div2_enable -> u_div2_gate   clock gating setup   -30.3 ps
    div4_enable -> u_div4_gate   clock gating setup   -26.7 ps
    div2_phase  -> div2_enable   setup                 -7.1 ps

With x1 flops and derates of 5% on a 330 ps branch, no single place for
the branch meets both: the enable's clock must be early for the gate and
late for the flag.

Trial B: phase flags and enables together (the flow now)
--------------------------------------------------------

The phase flags join the enables on one branch, aimed 190 ps after the
gates' ``clk_core`` (``phase_delay`` in ``flow/top/clock_targets.tcl``;
230 ps at the tree stage). The flags take the counter from the register
tree a cycle later, and the enables take the flags half a cycle later, on
one branch. Five flops (two reset stages, the joint-reset flag and the
counter's two bits) are now ordinary registers on the register tree. The
offset listing in ``signoff/bde.toml`` names the two phase flags only,
since ``stg_phase`` and ``host_phase`` leave from them.

The flow's report of the final top, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, clk_core
     - Hold WNS, clk_core
     - Gating setup, div2 / div4 gate
     - Gating hold
   * - SS
     - +6.1 ps
     - +7.6 ps
     - +41.9 / +43.7 ps
     - +317.8 ps
   * - TT
     - +94.4 ps
     - +8.1 ps
     - +157.2 / +158.7 ps
     - +225.5 ps
   * - FF
     - +136.5 ps
     - +5.8 ps
     - +223.9 / +225.3 ps
     - not read

The flag outputs leave the phase flags about 400 ps ahead of the port
budgets' reference at SS (203 against about 608 ps), against 550 ps
before, so their hold chains are shorter. After the flag round,
``stg_phase`` kept 10.3 ps of setup at SS and ``host_phase`` 29.2 ps.

Sign-off's slack check of this top (``signoff run --only clocks,slack``)
passes 48 of 48 items. The project's probe of the same layouts measures
what the clocks rule measures, the mean arrival over every ``clk_core``
register of the top, midway between early and late:

.. list-table:: Top clk_core registers, mode func, trial build B
   :header-rows: 1

   * - Corner
     - Mean of the 61 registers
     - host_up, stg_up, sched_start register
     - Phase flags / enables
     - Farthest port register from the mean
   * - SS
     - 590.0 ps
     - 608.3, 607.7, 609.0 ps
     - 202.9 / 273.2 ps
     - 19.0 ps (at most 46.9)
   * - TT
     - 432.4 ps
     - 445.8, 449.3, 445.8 ps
     - 146.4 / 201.2 ps
     - 16.9 ps
   * - FF
     - 344.7 ps
     - 355.4, 360.6, 354.8 ps
     - 116.1 / 161.4 ps
     - 15.9 ps

Against runs/15 (84.6, 61.8 and 49.5 ps) the port registers moved 65 ps
nearer the mean at SS. The pending row for this rule is removed.

The clocks check of the same run, which waits for the timing audit,
ended after 6,994 s. The port-register rule passed, and one other item
failed::

    fail slew/func/TT: 70.141 ps (at most 60), u_clocks.u_divider.div4_enable$_DFF_N_/CLK; 2 of 6847 pins over

The inverter ahead of the two enable flops is not one of the divider's
named cells, so it was not moved to the clock port with them, and the
placer had left it 110 um away. Its two long wires slowed the enable flops'
clock. The project's clock report had passed this layout because it set
the divider's flops apart before it judged slew.

Build D: the inverter beside the enable flops (the flow now)
------------------------------------------------------------

The tree stage now places the inverter with the divider's flops, and the
clock report judges the rising and falling slew at every register clock
pin before it sets the divider's flops apart. On build B that report now
fails at 70.2 ps. On build D it passes, with the worst clock pin at TT an
SRAM's (48.6 ps). The flow's report of D gives setup +7.3 ps at SS and hold
+7.5 / +7.4 / +6.2 ps at SS / TT / FF.

Flat timing on builds B and D
-----------------------------

The rebuilt top moved the flat view's bank windows by a few ps. On build
B, ``make flat-timing`` misses in two of its four cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Setup WNS
     - Hold WNS
   * - func SS
     - -2.1 ps (10 endpoints)
     - +6.6 ps
   * - func FF
     - +137.9 ps
     - +1.3 ps
   * - shift SS
     - +3590.2 ps
     - +8.3 ps
   * - shift FF
     - +4483.3 ps
     - -0.7 ps (4 endpoints)

Every miss is a ``return_data`` input of the bank port in lane 3 or lane 7,
the east column. Their worst ``bank_mem_rdata`` inputs, lane by lane
(ps):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup, func SS
     - +0.3
     - +1.0
     - +1.6
     - -1.8
     - +2.0
     - -0.1
     - +0.9
     - -2.1
   * - hold, func FF
     - +3.6
     - +3.0
     - +2.4
     - +1.3
     - +3.9
     - +3.5
     - +2.7
     - +1.5
   * - hold, shift FF
     - +1.7
     - +1.1
     - +0.5
     - -0.7
     - +2.0
     - +1.6
     - +0.8
     - -0.4

Lanes 3 and 7 are the worst at both ends: early at SS and late at FF, the
east lanes' tracking across corners that runs/11 found. In the flat clock
report their clock pins arrive at 421.5 and 422.1 ps at SS (the others
423.4 to 427.8) and at 249.8 and 250.3 ps at FF (the others 247.5 to
249.5). A move of one lane clock can't fix both ends. Run on these
slacks, ``make bank-pads`` found no pad or step that fits six endpoints
(for example ``return_data[186]``: hold 11.2 ps at FF, setup -1.9 ps at SS,
one pad), because a step gives 1.3 ps of hold for 5 ps of setup, and its
list was not taken. On build D the misses moved again: ``func`` at SS
misses setup by 1.5 ps on three ``return_data`` inputs of lane 2 (hold
+7.2 ps), ``func`` at FF keeps hold +1.6 ps, and ``shift`` passes at SS and
FF (hold +15.2 and +1.8 ps). Lane 2 then has 2.9 ps of hold at FF, so its
window is 1.4 ps wide across the two corners, and a delay of its clock
by about 2 ps at SS would close both sides. The flat clock report of B
passes: ``clk_core`` skew 76.0 ps and insertion 610.4 ps at SS, 7,688 bank-port
registers within 8.5 ps of the mean, every crossing within 100 ps.

Matched lane branches (trial, not in the flow)
----------------------------------------------

A trial of the flow (branch ``trial-lane-trees``) built both lane clocks by hand, in place of
the tree builder: a trunk to the middle of the four lane columns, one
buffer at the middle of each half, one by each column and from there the
column's two pins across the spine, all BUFx12f with matched wires, clear
of the SRAMs. The bank rounds' per-lane buffer sizing was taken out.

.. list-table::
   :header-rows: 1

   * - Build
     - Lane clk_core pin spread, SS / TT / FF
     - Flat func SS setup / func FF hold / shift FF hold
     - clk_core insertion at SS
   * - B (tree builder, flow)
     - 6.3 / not read / 2.8 ps
     - -2.1 / +1.3 / -0.7 ps
     - 610.4 ps
   * - C1 (hand tree)
     - 10.2 / 9.2 / 8.5 ps
     - -7.9 / -4.6 / -5.2 ps
     - 637.4 ps (band 565.2 to 624.8)
   * - C2 (C1, tree nets at twice the spacing)
     - 5.2 / 4.2 / 3.6 ps
     - -5.5 / -2.7 / -2.3 ps
     - 637.7 ps

In C1 the two legs of the middle buffer's net were equal in length
(118.8 um of M6 each) but most of their capacitance came from neighbours
(25 of 42 fF), and the east half arrived 5.4 ps after the west half at
that net alone, 9.5 ps at the lane pins. Twice the spacing halved the
spread, and the four lanes of each half then track within 1 ps at every
corner, but the east half still arrives 4.5 ps late at SS and 3 ps late
at FF. The hand tree is also longer than the tree builder's, and its
clk_div2 branch moved every target 8 to 10 ps later, which puts
``clk_core`` insertion over its band. Neither build was taken into the
flow, and the lane branches' tracking stays open.
