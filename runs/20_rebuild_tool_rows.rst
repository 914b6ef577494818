Rebuild of release 1.1, the 'tool:' rows again, and a top placed differently
============================================================================

This record gives three things, all on a machine with an empty build
folder:

* both levels rebuilt from commit ``057ca47``, whose flow and constraints
  are those of release 1.1 (``acb7ace``), with the project's checks on
  them,
* sign-off's parasitics, electrical, slack and power checks on that top,
  to try the two 'tool:' rows of ``signoff/pending`` again under the
  command's version 1.6d,
* a trial top placed at a lower density, to see the bank windows on a top
  whose placement differs from the release one.

Every build ran at ``THREADS=8`` but the trial top, which ran at 6, and
every project check at 4. No whole sign-off run was made.

Rebuild
-------

``make THREADS=8 lane-final lane-views`` and then ``make THREADS=8
top-final`` took about 10 minutes in all. The rebuild gives the figures of
release 1.1 wherever both were read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.1)
     - Run 20 (rebuild)
   * - Top, sign-off's slack check: setup ``func`` SS / TT / FF
     - +8.3 / +95.4 / +136.1 ps
     - +8.3 / +95.4 / +136.1 ps
   * - Top, sign-off's slack check: hold ``func`` SS / TT / FF
     - +8.0 / +7.8 / +8.3 ps
     - +8.0 / +7.8 / +8.3 ps
   * - Top, wire capacitance
     - 190.8 pF
     - 190.8 pF
   * - Flat timing ``func``: setup SS, hold SS, hold FF
     - +0.5 / +7.1 / +1.8 ps
     - +0.5 / +7.1 / +1.8 ps
   * - Flat timing ``shift``: hold SS, hold FF
     - +10.3 / +0.8 ps
     - +10.3 / +0.8 ps
   * - Clock report: ``clk_core`` insertion and skew at SS
     - 611.4 / 75.0 ps
     - 611.4 / 75.0 ps
   * - Clock report: bank-port registers from the mean, SS / TT / FF
     - 7.6 / 5.2 / 4.7 ps
     - 7.6 / 5.2 / 4.7 ps
   * - Lane clock latency, bank registers' mean, SS / TT / FF
     - not recorded
     - 172.4 / 123.0 / 95.7 ps, as in run 17

``make flat-timing``, ``make clock-report`` (every item passes) and
``make scan-shift`` (all 80 chains of the top and the 8 of the lane)
pass. ``make views`` wrote every view and passed its GDS, netlist and SDC
checks, and its crossing report stopped, as it must, because it reads the
whole top sign-off's report, which this run did not make.
``doc/crossings.rst`` therefore stays that of run 19. ``make
unit-picture`` redrew ``runs/bde_units.png`` and gave the cell counts in
*Ratline-BDE plan*, section Floorplan.

The 'tool:' rows again
----------------------

``signoff run signoff/bde.toml --only parasitics,electrical,slack,power
--out build/signoff/bde_retry`` ran from 15:38 to 16:06 UTC. Both rows
fail as they did under every earlier version of the command::

    OPEN  parasitics   0 of 3 items passed, 1256 s
            fail SS: 7688 of 70678 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ...
    OPEN  electrical   12 of 13 items passed, 1256 s
            fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ...
    PASS  slack        48 of 48 items passed, 1256 s
    PASS  power        4 of 4 items passed, 1459 s
    SIGNOFF PARTIAL bde (not signed off): 2 passed; open: parasitics, electrical; not run: ...

TT and FF give the same parasitics line. The rows in ``signoff/pending``
stand as they are, and ``make top-floorplan-check`` stands in for them.

The power check gave 38.2 mW: this build had no lane sign-off report, so
the lanes were counted at nothing, and the figure is the top's own cells
(10.8 mW: clock tree 3.3, registers 4.1, logic 3.4) and the SRAMs (27.4
mW). With the eight lanes at 15.22 mW each (lane sign-off of run 19) that
is the 160.0 mW of run 19. The slack check's endpoint table gave the
bank-pin slack of each lane in *Ratline-BDE integration notes*, section
Clusters.

Lane branches across corners
----------------------------

Runs 16 and 18 found that the lanes' clock branches did not track one
another across corners. On these layouts, which are those of release 1.1,
they do: each lane clock pin lies on the same side of the eight pins'
mean at SS, TT and FF, and its offset shrinks with the corner's delay.

.. list-table:: Lane ``clk_core`` pin from the eight pins' mean, flat clock report, ps
   :header-rows: 1

   * - Build
     - Corner
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - release 1.1
     - SS (mean 426.4)
     - +3.0
     - +1.1
     - +1.0
     - -3.0
     - +4.8
     - +0.7
     - -3.9
     - -3.7
   * - release 1.1
     - FF (mean 252.7)
     - +1.9
     - +0.5
     - +0.3
     - -1.7
     - +2.4
     - +0.2
     - -1.6
     - -2.1
   * - trial
     - SS (mean 422.3)
     - 0.0
     - -1.5
     - +0.8
     - -0.1
     - +2.2
     - -2.0
     - +0.5
     - +0.2
   * - trial
     - FF (mean 247.7)
     - +0.1
     - -1.0
     - +0.2
     - +0.9
     - -0.2
     - -1.2
     - 0.0
     - +1.1

So the lane 3 input with the least setup at SS (``return_data[80]``,
+0.5 ps) sits on an early branch, which also gives it hold at FF (+3.8
ps). runs/18's reading that lane 3 and lane 4 show the branches not
tracking is wrong for these layouts: both lanes are early (lane 3) or late
(lane 4) at both corners. The tree is not built to keep this, though. Its
lane branches are not matched, and the trial below lost the order (lane 4
+2.2 ps at SS and -0.2 ps at FF) while its spread was smaller.

The top's own ``clk_core`` registers, which sign-off's budgets take as
reference, have a mean arrival after that of all ``clk_core`` registers,
which flat timing takes: by 2.7, 6.7 and 9.7 ps at SS, TT and FF here,
and 2.5, 4.4 and 6.2 ps in the trial. That gap is not closed at every
corner, as runs/15 found.

Trial: a top placed at a lower density
--------------------------------------

On branch ``trial-top-placement`` the top's global placement ran at a
target density of 0.58 instead of 0.6, with the same lane, synthesis and
floorplan. The rest of the flow ran unchanged. Every top register but 188
of 6,841 moved by more than 1 um (median 7.3 um, mean 13.9 um), and the
global route's wire length went from 1,313,290 to 1,321,044 um, with no
overflow and no routing violation left in either. The top's
own report gave setup +9.3 ps and hold +8.3 ps at SS and hold +7.1 ps at
FF in mode ``func``.

Flat timing of the trial, worst bank input of each lane (ps), against the
release layouts:

.. list-table::
   :header-rows: 1

   * - Case
     - Build
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``func`` setup, SS
     - release 1.1
     - 3.0
     - 2.5
     - 4.1
     - 0.5
     - 4.2
     - 1.9
     - 0.9
     - 1.0
   * - ``func`` setup, SS
     - trial
     - 2.2
     - 2.4
     - 4.0
     - 2.9
     - 3.8
     - 1.5
     - 3.5
     - 2.9
   * - ``func`` hold, FF
     - release 1.1
     - 2.2
     - 2.4
     - 2.1
     - 3.8
     - 1.8
     - 2.9
     - 2.8
     - 2.8
   * - ``func`` hold, FF
     - trial
     - 3.8
     - 3.7
     - 3.2
     - 2.6
     - 4.3
     - 4.1
     - 3.5
     - 2.7
   * - ``shift`` hold, FF
     - release 1.1
     - 1.2
     - 1.5
     - 1.2
     - 2.9
     - 0.8
     - 2.0
     - 1.8
     - 1.9
   * - ``shift`` hold, FF
     - trial
     - 3.2
     - 3.1
     - 2.6
     - 2.0
     - 3.7
     - 3.5
     - 2.8
     - 2.1

Every bank window holds on the trial, with more margin than on the
release layouts. Flat timing still fails, once, on a top input::

    FAIL  shift FF: setup wns 4517.8 ps (0 failing endpoints), hold wns -0.5 ps (1 failing); bank ports setup 5541.8, hold 2.0 ps; inside lanes setup 9179.2, hold 4.8 ps

The path runs from ``ahb_htrans[1]`` to ``u_registers.counter_index[1]``
on ``scan_fab``: the input is launched at the reference's 324.0 ps and
the register is clocked at 433.9 ps, and the top's hold chain on it
leaves -0.5 ps. The top's own report gives this clock +5.2 ps of hold in
mode ``shift`` at FF, because it takes one of its own registers as
reference, whose clock comes later at FF (5.7 ps on this path; the means
differ by 6.2 ps in mode ``func``). This is the class that runs/15 saw in its
build E4 (-6.2 ps). The top's shift hold round aims at 5 ps over its own
reference, which is less than the gap at FF. The clock report of the
trial passes every item.

The trial was not taken: release 1.1 keeps its layouts, and its flat
timing passes. What it shows is that a top rebuilt with a different
placement keeps the bank windows here, and that the top's own inputs in
mode ``shift`` at FF are the exposed class, by the reference gap.

What is still open
------------------

* The two 'tool:' rows, as above.
* The reference gap between the top's own ``clk_core`` registers and all
  of them, 6 to 10 ps at FF, which the shift hold round does not cover on
  every placement.
* The lanes' branches are not matched by construction. They track on the
  release layouts, not on the trial.
* The flat margins of release 1.1 are thin (+0.5 ps setup at SS, +0.8 ps
  hold at FF in mode ``shift``).
