Clock gating of both levels (toward release 1.2)
================================================

This record gives the first build of both levels with clock gates, on the
way to release 1.2. It is not a release run: the tree was modified while it
ran, and the top had no whole sign-off run.

Why the RTL's registers are gated after the freeze
---------------------------------------------------

Release 1.1's sign-off (``runs/19``) measured the lane at 15.22 mW on the
bench's workload and the engine at 160.0 mW, with no clock gated. 4,145 of
the lane's 6,767 registers were enable registers, each clocked every cycle
behind a multiplexer that feeds back its own value. That report is the
reason for the change (*Ratline-BDE design review*, section Changes after
the RTL freeze). The change is in synthesis: it turns the RTL's enables
into the kit's integrated clock gates. No file under ``rtl/`` changed, so
the RTL freeze commit still names the RTL.

What was built
--------------

Both levels were rebuilt from synthesis with ``THREADS=8`` in an empty
build folder, the lane first and the top on the new lane views, then the
lane's bank pads were worked out again from empty in three rounds of
``make flat-timing`` and ``make bank-pads``. Each round took about 12
minutes (lane about 1 minute, top 7 to 9). The steps on the way, each
judged by the flow's reports, the project's clock report and flat timing:

.. list-table::
   :header-rows: 1

   * - Step
     - Seen
     - Taken
   * - Gates of up to 32 bits, RVT lane tree
     - lane mean insertion 253 ps at SS (195 ungated): each gate's branch
       carries a root buffer and a leaf level; the top then missed its
       clk_core insertion band (650 ps, band 565 to 625)
     - no
   * - Up to 16 bits a gate
     - 226 ps; lane clock edges of 88 ps at crossing flops behind a gate
     - yes; crossing delay chains drive 12 flops at most
   * - A tree only on the lane's root nets
     - 224 ps, and 2,866 pins over the transition limit
     - no
   * - SLVT lane tree with RVT gates
     - 153 ps, but free bank registers 11 ps early at SS and 8 ps late at
       FF against the mean, which closed the bank windows (flat hold -13
       ps at FF)
     - no
   * - SLVT lane tree and SLVT gates
     - 136 ps; gated and free flops scale alike
     - yes
   * - Top gates listed as tree nets
     - every gated branch late, clk_div2 skew 184 ps at SS
     - no
   * - Top gates as sinks, ICGx4; the widest (15) on trees of their own,
       moved up the register tree
     - clk_div2 skew 80 ps at SS, clock-pin slew within the limit
     - yes
   * - clk_core target 617, 612 or 607 ps
     - flat insertion 627, 627 and 608 ps
     - 607
   * - Top's own clk_core registers at 617 ps, lanes at 607
     - crossing items pass, but flat insertion 632 ps
     - no

Gating
------

``make gating-report`` on the lane (sign-off's activity of this run):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable registers
     - Gated
     - Gates
     - Open, mean over gated bits
   * - request queue
     - 2,669
     - 1,584
     - 1,568
     - 112
     - 6.25%
   * - collector
     - 1,184
     - 1,168
     - 1,160
     - 80
     - 0.05%
   * - bank-port merge
     - 1,549
     - 512
     - 512
     - 32
     - below 0.01%
   * - gearbox
     - 1,029
     - 683
     - 179
     - 12
     - 1.03%
   * - response
     - 198
     - 198
     - 196
     - 15
     - 13.8%
   * - lane
     - 6,767
     - 4,145
     - 3,615
     - 251
     - 3.53%

At the top (the activity of the top's checks below), 197 gates serve 3,004
of the 5,771 enable registers, open 13.9% of cycles on the mean. The
crossbar's request side (1,611 of 1,622 bits, 102 gates, open 3.0%), the
slot model (661 of 670, open 10.7%), the parser (256 of 441, 15.2%), the
dispatcher (132 of 133, 4.0%) and the register block (88 of 213) are gated.
The transaction table's 256 gated bits are open 99.5% of cycles and gain
nothing. Synthesis left the crossbar's eight response sides (146 enable
bits each), the reply builder (607) and the staging port (392) ungated,
with their enables late or untimed or, for the staging request registers,
excepted.

Lane
----

The lane's whole sign-off run, with ``--record``, ends in::

    SIGNOFF PASS bde_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records; the run before it
(same layout) failed only the record, on the figures that the gating moved.
The goal of at most 11.5 mW passes.

.. list-table:: Lane, release 1.1 (run 19) and gated (run 21)
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 21
   * - Power on the workload
     - 15.22 mW
     - 9.59 mW (-37%)
   * - registers / clock tree / combinational / leakage
     - 8.85 / 3.76 / 2.61 / 0.09 mW
     - 4.51 / 2.27 / 2.81 / 0.11 mW
   * - Clock gates added, hold multiplexers removed
     - 0, 0
     - 251, 3,615 (one a gated bit)
   * - Cells from synthesis, cell area
     - 24,204, 5,075.8 um\ :sup:`2`
     - 19,483, 4,750.0 um\ :sup:`2`
   * - Die (the floorplan sizes the core at 58% of the netlist's area)
     - 106.812 x 72.090 um, 7,700 um\ :sup:`2`
     - 102.276 x 68.850 um, 7,042 um\ :sup:`2`
   * - Setup WNS, SS / hold WNS, FF (``func``)
     - +38.6 / +4.8 ps
     - +56.4 / +4.8 ps
   * - Static IR drop
     - 0.78%
     - 0.31%
   * - Worst clock-gating check (enable) at SS
     - none
     - +261.8 ps
   * - Queue loop, worst endpoint at SS (same SDC)
     - +89.0 ps
     - +76.1 ps

The lane's bench, coverage, mutants (90% by the bench alone, as before:
the two survivors, 5 and 19 on ``u_collector.slot_alloc``, are the ones
that ``runs/10`` proved equivalent), gatesim, equiv and rtl all pass on the gated netlists. The
throughput figure stays 8.98 ``clk_div4`` cycles a write.

Top
---

The top was judged by ``signoff run signoff/bde.toml --only
slack,electrical,clocks,power,goals,equiv``, not by a whole run. The clocks
check waits for the two timing audits, which took over two hours in run
19, so the run was stopped after the checks below had ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21
   * - equiv
     - pass, 6 of 6
   * - slack
     - pass, 48 of 48: ``func`` setup +6.9 / +93.9 / +134.5 ps and hold
       +18.6 / +12.2 / +6.9 ps at SS / TT / FF; ``shift`` hold +18.6 /
       +12.2 / +6.5 ps (release 1.1: setup +8.3 ps, hold +8.0 ps at worst)
   * - electrical
     - fail: two data pins over the new 200 ps transition limit at SS,
       ``rebuffer37717/A`` at 207.2 ps and ``_36295_/Y`` at 204.3 ps, and
       the 'tool:' row ``port_buffers`` as before
   * - power, goals
     - not ended on this build (stopped, see above). On the build just
       before the last two layout fixes (the shift-mode design repair and
       the SRAM clock leaves), the same two checks passed: power 4 of 4,
       goals 2 of 2, so the engine's power is at most 130 mW. That run was
       stopped as well before its report was written, so its figure was not
       read
   * - clocks, and every other check
     - not run

.. list-table:: Engine power on the workload, release 1.1 (run 19) and gated (run 21)
   :header-rows: 1

   * - Part
     - Run 19
     - Run 21
   * - Eight lanes (each lane's own sign-off)
     - 121.8 mW (15.22 each)
     - 76.7 mW (9.59 each)
   * - Six SRAMs (Liberty, typical only, and 3 mW added each)
     - 27.4 mW
     - 27.4 mW
   * - Top's own cells
     - 10.8 mW
     - 9.0 mW
   * - Engine
     - 160.0 mW (sign-off's figure)
     - about 113 mW (our sum of the parts, not sign-off's figure)

The run 21 column adds the lanes' own run to the per-instance table that
the power check wrote (``power/instances.tsv``: 18.4 mW for the top's own
cells and the SRAMs' Liberty power) and sign-off's 3 mW for each SRAM, on
the build just before the last two layout fixes.

A first build of the gated top failed the same electrical check on 230
pins at SS, all on ``scan_en``'s tree, and on the SRAM clock leaves; the
shift repair now runs ``repair_design`` and the SRAM leaves are BUFx6f.
A design repair in the top's ECO round took those two pins away but broke
clk_div2 setup by 85 ps and was not taken.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: ``func`` setup +3.2 ps and hold +17.4 ps at SS, setup +133.8
       ps and hold +4.1 ps at FF; ``shift`` hold +21.6 ps at SS and +6.4 ps
       at FF
   * - ``make clock-report``
     - fails on one item: the top's own clk_div2 to clk_core crossing
       pairs (14) reach -119.0 ps at SS (at most 100). Everything else
       passes: clk_core insertion 608.9 ps at SS (565 to 625), clk_div2
       696.1 and clk_div4 692.2 ps (678 to 750), skews at most 82.6 ps,
       bank-port registers within 11.7 / 8.1 / 6.7 ps of the clk_core
       mean at SS / TT / FF
   * - ``make slvt-share``
     - pass: 23.35% of 294,883 instances (at most 32%)
   * - ``make scan-shift four-state``
     - pass: the lane's 8 chains (845 to 847 and 840 flops, as before) and
       the top's 80
   * - CI (``.ci/run`` on a clean clone, empty HOME)
     - pass, 307 s on a clean clone of ``4d42a21``

Open
----

* The whole top sign-off, the release run from a clean checkout, the views
  and the crossing report, the integration notes and the tag ``v1.2``.
* The top's own clk_div2 to clk_core crossing pairs at -119 ps (above).
  The clk_core target of 607 ps keeps the flat insertion in its band, and
  the gap to the divided target (685 ps) is what these pairs miss by;
  aiming the top's own registers at 617 ps alone passed them but moved
  the flat mean to 632 ps.
* The top's transition limit: two data pins at 204 and 207 ps against 200
  at SS.
* The queue loop lost 13 ps of margin to the new tree (+76.1 ps).
* The lane's die shrank with its netlist (7,042 against 7,700
  um\ :sup:`2`), and the top's with it (493.104 x 246.552 um against
  511.248 x 255.624); the integration notes still give release 1.1's.
* The top's branches to the eight lanes are not built matched by
  construction, and the reference gap of release 1.1 is not measured on
  this build.

Pictures
--------

``21_bde_lane_final.png`` and ``21_bde_final.png`` are the final pictures
of the gated lane and top, written by the flow's picture steps of this
run.
