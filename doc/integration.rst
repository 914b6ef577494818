Ratline-BDE integration notes
=============================

The chip contains two Ratline-BDE blocks. Each one serves eight compute
clusters and sits between them and their memory banks, with one lane for
each cluster. The host reaches the design's memories through the block's
packet port on the west side, the block reaches the staging memory on the
east side, and software configures it over AHB-Lite. The ports, packet
formats, registers and reset outcomes are specified in *Ratline-BDE
interface*. These notes give what the chip must supply, the rules it must
keep, and the figures of the block as built.

Every measured figure here comes from the layouts of release 1.1. Run 19
(*Release run 1.1*) built both levels from a clean checkout and ran the
sign-off of each, and run 20 (*Rebuild and the 'tool:' rows again*) built
them again from the same commit and ran the project's checks and part of
the top's sign-off on them. Each figure names its run and its source. The
lane passed its sign-off. The top's whole sign-off ended in SIGNOFF OPEN,
with every check of the design passed and two items open that the command
can't judge on this floorplan (section Known limits).

Views
-----

The block is delivered as one hardened top that contains eight placed
copies of the lane. ``make views`` copies the hand-off files, taken from
the final databases of both levels, to ``build/views/`` and lists them in
a ``MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Use
   * - GDS, with the lane's GDS and the kit's cells merged
     - ``bde``
     -
     - chip assembly
   * - GDS
     - ``bde_lane``
     -
     - the lane alone, as merged into the top
   * - LEF abstract
     - ``bde_lane``
     -
     - placement and routing of the top with its lanes as macros
   * - Liberty timing model, with the mean latency of the port registers
       beside it
     - ``bde_lane``
     - SS, TT, FF
     - timing of the top with its lanes as macros
   * - final netlist
     - ``bde`` and ``bde_lane``
     -
     - flat timing and equivalence
   * - netlist with supply pins
     - one of the final netlists, as ``MANIFEST`` names it
     -
     - LVS and power
   * - SPEF
     - ``bde`` and ``bde_lane``
     - SS, TT, FF
     - flat timing
   * - SDC
     - ``bde`` and ``bde_lane``
     - ``func`` and ``shift``
     - budgets and clock definitions
   * - crossing report
     - ``bde``, flat
     -
     - worst slack and inter-clock skew of each clock crossing

The kit has one set of extraction rules, so the SPEF files of a level
carry the same parasitics at every corner (190.8 pF
of wire at the top, top sign-off of run 19). The lane's SDC adds a source
latency and inter-clock uncertainties that time its crossings as the top
clocks it, and its Liberty views are written without them.

The kit has only a typical view of ``fakeram_256x128``, and no layout of
it. Three of the views and figures rest on that:

* the top's timing at SS and FF, where the SRAM's arcs are the typical
  ones with a 10% derate,
* the top's power and static IR drop below, which are estimates,
* the merged GDS, in which ``fakeram_256x128`` is an empty cell that the
  chip must fill with the SRAM's real layout.

The lane contains no SRAM, so its views don't depend on this model. No
LEF abstract or Liberty model of the whole block is written. The merged
GDS carries a label on every pin of the top (9,058 signal pins and the two
supplies), so the chip floorplan can take the block's outline and pins
from it.

Placement
---------

The block is 511.248 x 255.624 um. Four lanes sit on the north edge and
four on the south edge, each with its bank ports on the block's outer
edge, so each cluster must be placed against its own lane. Bank *b*
belongs to lane *b*/4.

.. list-table:: Lanes in the final top of run 20 (lower-left corner of the outline)
   :header-rows: 1

   * - Lane
     - x (um)
     - y (um)
     - Orientation
     - Bank edge
   * - ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3``
     - 23.760, 142.560, 261.360, 380.160
     - 183.534
     - R0
     - north
   * - ``u_lane4``, ``u_lane5``, ``u_lane6``, ``u_lane7``
     - 23.760, 142.560, 261.360, 380.160
     - 0
     - MX
     - south

The lanes are 106.812 x 72.090 um with channels of 11.988 um between
them. Each top bank port lies exactly on the lane pin that it is wired to,
on the same layer and with the same shape, and the two meet without a
wire. The top therefore has no cell and no wire on the 7,688 bank nets,
and the lane's own buffer and register stand behind each of them.

.. list-table:: Pins of the top, final DEF of run 20
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``bank_*``, 3,844 on each edge
     - north (lanes 0 to 3) and south (lanes 4 to 7)
     - M3 (2,200) and M5 (1,644) on each edge
   * - ``clk_core``, ``clk_fab``, resets, ``scan_*``, ``sched_start``,
       ``host_*``, ``ahb_*``
     - west
     - M4 and M6
   * - ``stg_*``
     - east
     - M4 and M6
   * - ``VDD``, ``VSS``
     - straps across the die, and stubs at the west and east edges
     - M9 straps, M8 stubs

The clock ports sit near the middle of the west edge, both on M4,
``clk_core`` at y = 128.700 um and ``clk_fab`` at y = 122.076 um (run 20).
The flow places the pins of the west and east edges, so a rebuild can move them.
The block routes signals on M2 to M7, and its supply mesh is on M8 and
M9.

.. list-table:: Pins of the lane, lane LEF of run 20 (edges as placed in R0)
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - 960 bank signals and ``bank_up``
     - north (bank edge)
     - M3 (550) and M5 (411)
   * - 334 spine signals, ``clk_core``, ``clk_div2``, ``rst_core_n``,
       ``rst_div2_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south (spine edge)
     - M3 (204) and M5 (151)
   * - ``VDD``, ``VSS``
     - 12 straps each across the lane
     - M6

The lane's obstructions cover M1 to M6 over its whole outline, so the top
routes over a lane on M7 only.

Clocks
------

The chip supplies two clocks. ``clk_core`` comes from the chip PLL at
1.0667 GHz (0.9375 ns), and ``clk_fab`` is the 400 MHz fabric clock, which
may be asynchronous to it. ``clk_div2`` and ``clk_div4`` are made inside
the block and are not brought out.

The block is built so that the insertion delay from the ``clk_core`` pin
is 595 ps to core-clock flops and 714 ps to divided-clock flops at the SS
corner, with each mean within 5%. These values match the clusters, so the
chip's tree must reach the block's ``clk_core`` pin at the same time as it
reaches the clusters' clock roots. The bank-port budgets below assume
this. The flat clock report (``make clock-report`` on the final layouts of
run 20) measures the means over all registers of each clock, lanes
included.

.. list-table:: Mean insertion from the block's clock pins, flat, run 20, ps
   :header-rows: 1

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 47,473
     - 611.4
     - 447.1
     - 354.9
   * - ``clk_div2``
     - 11,939
     - 690.6
     - 491.1
     - 379.1
   * - ``clk_div4``
     - 1,450
     - 692.0
     - 499.9
     - 393.9
   * - ``clk_fab`` (from ``clk_fab``)
     - 123
     - 645.7
     - 477.4
     - 385.9

Skew within a domain is at most 75.0 ps (``clk_core`` at SS), and the
7,688 bank-port registers are within 7.6 ps of the ``clk_core`` mean at
SS, 5.2 ps at TT and 4.7 ps at FF. The lane clock pins are reached as
follows.

.. list-table:: Arrival at the lane clock pins, flat clock report of run 20, ps
   :header-rows: 1

   * - Corner
     - ``clk_core``, eight lanes
     - ``clk_div2``, eight lanes
     - ``clk_div2`` after ``clk_core``
   * - SS
     - 422.5 to 431.2
     - 572.0 to 581.3
     - 143.3 to 158.8
   * - TT
     - 312.7 to 318.7
     - 403.9 to 409.4
     - 85.3 to 96.5
   * - FF
     - 250.6 to 255.1
     - 307.2 to 313.3
     - 52.3 to 62.1

The lane's Liberty model gives the earliest and latest register behind
each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). The
top aligns each lane pin with the mean latency of the lane's port
registers instead, which the lane writes beside its Liberty views. The
table gives both, with the Liberty values at a 20 ps input transition.

.. list-table:: Clock latency inside the lane, lane views of run 20, ps
   :header-rows: 1

   * - Corner
     - ``clk_core``, Liberty min / max
     - ``clk_core``, bank registers' mean
     - ``clk_div2``, Liberty min / max
     - ``clk_div2``, spine registers' mean
   * - SS
     - 161.8 / 250.3
     - 172.4
     - 110.8 / 127.2
     - 110.5
   * - TT
     - 116.8 / 176.2
     - 123.0
     - 79.4 / 91.9
     - 78.0
   * - FF
     - 90.6 / 134.0
     - 95.7
     - 61.2 / 71.7
     - 60.4

Note that the lane's SDC assumes ``clk_div2`` reaches its pin 123 ps after
``clk_core`` at SS and 68 ps at FF. In this top the offset is 143 to 159
ps at SS and 52 to 62 ps at FF. The lanes' gearbox crossings are closed by
the flat clock report, which times them with the real offset (worst setup
slack 32.2 ps, ``clk_div2`` to ``clk_core`` in ``u_lane6`` at SS, and worst
hold slack 32.0 ps, ``clk_core`` to ``clk_div2`` in ``u_lane3`` at FF,
run 20). A
top that reuses the lane views must check these crossings in the same
way.

Clusters
--------

Each cluster's access goes into ``bank_cl_*`` and leaves the lane on
``bank_mem_*`` exactly 2 ``clk_core`` cycles later, merged with the host's
access where one was planned. The cluster's compiler must count these 2
cycles (it allows up to 4). The lane has no read-data output toward the
cluster, so the cluster keeps taking its read data from the bank, and the
bank's read data is also wired to ``bank_mem_rdata``. It must arrive there
``BANK_READ_LATENCY`` (2) cycles after ``bank_mem_rd`` at the lane's pins.

The bank ports are registered at the lane pins. The cluster and the wiring
to it may use 610 ps of each 937.5 ps cycle on inputs and on outputs,
measured from the mean clock arrival at the port registers, with a minimum
delay of 0 ps for hold. The table gives the slack that the final top
leaves at each lane's bank pins with these budgets, as the top's sign-off
times them with the lanes' Liberty models. Note that every input margin
lies between 8.0 and 11.9 ps, and that the flat timing of both levels,
which times the lanes' own cells, leaves less: 0.5 ps of setup at SS and
1.8 ps of hold at FF (section Known limits).

.. list-table:: Slack at each lane's bank pins, top sign-off's slack check of run 20, ps
   :header-rows: 1

   * - Lane
     - Inputs: setup SS / hold SS / hold FF
     - Outputs: setup SS / hold SS / hold FF
   * - ``u_lane0``
     - +10.5 / +9.6 / +8.6
     - +89.1 / +94.1 / +44.3
   * - ``u_lane1``
     - +10.1 / +10.2 / +9.1
     - +89.7 / +93.7 / +44.1
   * - ``u_lane2``
     - +11.9 / +8.0 / +8.5
     - +87.6 / +95.5 / +44.2
   * - ``u_lane3``
     - +8.3 / +11.5 / +10.1
     - +91.1 / +91.9 / +42.6
   * - ``u_lane4``
     - +11.6 / +8.4 / +8.3
     - +88.0 / +95.2 / +44.6
   * - ``u_lane5``
     - +9.5 / +10.9 / +9.5
     - +90.4 / +93.0 / +43.7
   * - ``u_lane6``
     - +8.7 / +11.4 / +9.2
     - +91.0 / +92.4 / +43.7
   * - ``u_lane7``
     - +8.9 / +10.8 / +9.3
     - +90.4 / +92.5 / +43.3

A cluster must present no strobe while its lane's ``bank_up`` is low.
``bank_up`` is a registered ``clk_core`` output, one bit a lane, and a
strobe presented in the first cycle in which it is high is taken.

``sched_start`` must be high in the ``clk_core`` cycle in which the design
presents the accesses of schedule step 0 on ``bank_cl_*``. The block then
counts steps and wraps at ``SCHED_LENGTH`` by itself, so one pulse is
enough while the schedule repeats unchanged. The slot model must describe
that same schedule, or host accesses will retry more often than needed. A
wrong forecast never costs data, because the design's access always wins.

Port budgets
------------

Each budget is the share of the period taken outside the block, counted
from the mean arrival of that clock at the block's registers. The chip's
registers on the other side must be clocked at that time too. The minimum
delay is 0 ps on every port with a hold check.

.. list-table:: Mode ``func``, top SDC and sign-off configuration
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, in and out
   * - ``bank_cl_*``, ``bank_mem_*``, ``bank_up``
     - ``clk_core``
     - 610 ps of 937.5 ps
   * - ``sched_start``, ``host_phase``, ``stg_phase``, ``host_up``,
       ``stg_up``
     - ``clk_core``
     - 562.5 ps
   * - ``host_in_*``, ``host_out_*``
     - ``clk_div4``
     - 1,690 ps of 3,750 ps
   * - ``stg_req_*``, ``stg_rsp_*``
     - ``clk_div2``
     - 940 ps of 1,875 ps
   * - ``ahb_*``
     - ``clk_fab``
     - 1,000 ps of 2,500 ps
   * - ``rst_core_n``, ``rst_div_n``, ``rst_fab_n``
     - none
     - reach their synchronizers within 937.5, 1,875 and 2,500 ps, no hold
       check
   * - ``scan_in``, ``scan_out``
     - none
     - ``scan_in`` within 10 ns, ``scan_out`` not timed

In mode ``shift`` the other ports are timed against the 10 ns test clock
on ``clk_core``, with 4 ns outside on inputs and on outputs, and the
resets must reach their synchronizers within 10 ns.

Host and staging ports
----------------------

The host port runs on ``clk_div4`` and the staging port on ``clk_div2``.
Since neither clock is brought out, the block gives their phase on
registered ``clk_core`` outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Side
     - High
   * - ``host_phase``
     - west
     - in the ``clk_core`` cycle that ends with a ``clk_div4`` rising edge
   * - ``stg_phase``
     - east
     - in the ``clk_core`` cycle that ends with a ``clk_div2`` rising edge
   * - ``host_up``
     - west
     - when the divided domain is out of reset
   * - ``stg_up``
     - east
     - when the divided domain is out of reset

For example, if ``clk_core`` cycles are counted from 0 and ``clk_div4``
rises at the end of cycle 3, ``host_phase`` is high in cycles 3, 7, 11 and
so on, and ``stg_phase`` in cycles 1, 3, 5 and so on. Logic outside that
runs on ``clk_core`` changes the host inputs and samples the host outputs
only on the edge at the end of a ``host_phase`` cycle. These are then
four-cycle paths, of which the chip's side may use 1.69 ns. The staging
port works the same way with ``stg_phase``, as two-cycle paths with 0.94 ns
on the chip's side. The phase is taken from the outputs, not counted from
reset, because the divider restarts at every joint reset.

The budgets of these ports count from the mean of the divided clocks,
which reach their registers 79 to 81 ps after the ``clk_core`` mean at SS
(692.0 ps for ``clk_div4`` and 690.6 ps for ``clk_div2``, against 611.4
ps, flat clock report of run 20). A chip register on ``clk_core`` that is
clocked with the clusters therefore samples the block's outputs about
80 ps earlier than the budget assumes, and its launches reach the block
that much earlier.

While ``host_up`` is low the host must drop every outstanding reply and
any part-sent command packet, and while ``stg_up`` is low the staging
memory must drop every outstanding read response. When ``host_up``
rises, ``host_in_ready`` stays low until the configuration has been sent
across again, and the host then re-sends what was lost.

The staging memory must serve requests in the order they are accepted and
return read responses in request order. Writes are posted, so a write reply
can leave before the staging memory has stored the data, and read after
write holds only because of that order. ``stg_rsp_ready`` is high except
during a divided-domain reset.

Resets
------

Each reset input is active low and may be asserted and released at any
time, because the block synchronizes both edges itself. The clocks must run
while a reset is asserted, since the logic resets synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Rule for the chip
   * - ``rst_core_n``
     - ``clk_core``
     - alone only while every cluster of the block is idle, and the clusters stay idle until their ``bank_up`` is high
   * - ``rst_div_n``
     - ``clk_div2`` and ``clk_div4``
     - alone at any time, and every outstanding transaction is lost with no reply
   * - ``rst_fab_n``
     - ``clk_fab``
     - alone at any time, and the registers must be programmed again
   * - ``rst_core_n`` with ``rst_div_n``
     - both
     - power-on, asserted together

Note that assertion is aligned to the clock inside the block. A port can
therefore still take a transfer in the first few cycles after its reset
input falls, and logic outside should treat such a transfer like any other
transfer that the reset cuts off.

At power-on the divider restarts once and then keeps running, and the core
domain is released only after the divided reset has reached and cleared
every lane. The restart never shortens a divided period, but it can stretch
one, and the phase flags can show an edge that does not come in the first
few cycles (*Ratline-BDE interface*, section Resets). ``host_up`` and
``stg_up`` are low from the restart, so the host and the staging memory
must move nothing while they are low. The top re-times both resets through
the same number of registers to each lane, so all eight lanes leave reset
in the same cycle. The number of cycles from the release of ``rst_core_n``
to ``bank_up`` is not fixed, because of the joint-reset rule, and the chip
must wait for ``bank_up`` itself.

During a divided-domain reset the lanes still write the host words they
hold, but the transactions they belong to get no reply. The host must
therefore treat every write that was outstanding at the reset as written
in part. This holds for verified writes too.

Bring-up
--------

A typical start after power-on is:

#. Assert ``rst_core_n``, ``rst_div_n`` and ``rst_fab_n`` with both clocks
   running, then release them.
#. Wait for ``bank_up`` before any cluster strobe, and for ``host_up`` and
   ``stg_up`` before any host or staging traffic.
#. Write ``TARGET_ADDR``, ``KEY`` and ``SCHED_LENGTH`` over AHB where they
   differ from their reset values.
#. Load the slot model with host writes. A reset does not clear it.
#. Pulse ``sched_start`` at step 0 of the design's schedule.

Power
-----

The block's supply mesh is on M8 and M9, and the chip grid connects to it
there. Static IR drop inside the block is held to 3% of the supply on each
rail, 1% inside each lane from its M6 pins and 2% in the top from its M9
pins down to the lane and SRAM pins. The chip's own drop above the mesh is
not part of this budget.

Power is taken on the workload run of the testbench at TT in mode
``func``. The top's analysis takes each lane as a macro drawing the power
of the lane's own run at its M6 pins.

.. list-table:: Power, sign-off of both levels in run 19, and the top's power check in run 20
   :header-rows: 1

   * - Load
     - Count
     - Power
   * - ``bde_lane``
     - 8
     - 15.22 mW a lane in the lane's sign-off (121.8 mW for eight), taken
       as such by the top's analysis (run 19)
   * - ``fakeram_256x128``
     - 6
     - 27.4 mW in all (estimate),
       9.4 mW from the SRAM's typical Liberty
       view and 3 mW each from the top's sign-off configuration (run 20)
   * - top's own cells
     - 60,097
     - 10.8 mW (clock tree 3.3,
       registers 4.1, logic
       3.4; run 20)
   * - block
     -
     - 160.0 mW (estimate, run 19)

The top's power check of run 20 ran without the lane's sign-off report in
its build and so gave 38.2 mW, the top's own cells and the SRAMs only. Its
share of the top's own cells and SRAMs is the one given above.

.. list-table:: Static IR drop, sign-off of both levels in run 19
   :header-rows: 1

   * - Level
     - Worst drop
     - Budget
   * - lane, from its M6 pins
     - 0.78%
     - 1%
   * - top, from the M9 pins to the lane and SRAM pins (estimate)
     - 1.31%
     - 2%

Together the two levels take at most 2.09% of the 3% budget
(0.78% in the lane and 1.31% in the top). Run 19 recorded the worst drop
of each level only. The rail and place of each worst drop were last
recorded for the release 1.0 layouts (run 17): on ``VSS`` in the lane, and
at ``u_lane6`` on ``VSS`` in the top.

Scan
----

Test holds ``scan_mode`` high. The ``clk_core`` pin then drives every flop
at up to 100 MHz, with the divider bypassed and the ``clk_fab`` pin
unused. ``scan_en`` selects shift. The block has 80 chains on
``scan_in[79:0]`` and ``scan_out[79:0]``. Index 8\ *k* + *j* is chain *j*
of lane *k*, and indices 64 to 79 are the top's own. A chain holds at most
1,000 flops and stays inside one clock tree. The 15 flops of the divider
and the reset synchronizers are on no chain.

.. list-table:: Chains of the final netlists (run 20)
   :header-rows: 1

   * - Index
     - Clock tree
     - Flops
     - Output
   * - 8\ *k* + 0 to 8\ *k* + 5
     - lane ``clk_core``
     - 847
     - inverted
   * - 8\ *k* + 6
     - lane ``clk_core``
     - 845
     - inverted
   * - 8\ *k* + 7
     - lane ``clk_div2``
     - 840
     - true
   * - 64
     - ``clk_core``
     - 50
     - true
   * - 65 to 74
     - ``clk_div2``
     - 474
     - true
   * - 75
     - ``clk_div2``
     - 471
     - inverted
   * - 76, 77, 78
     - ``clk_div4``
     - 484, 484, 482
     - true
   * - 79
     - ``clk_fab``
     - 121
     - inverted

The kit's scan flops have an inverted output only, so a chain with an odd
number of flops gives out its input inverted. A shift goes as follows:

#. Hold ``scan_mode`` and ``scan_en`` high and the three resets high
   (released), with ``clk_core`` running at up to 100 MHz.
#. Shift for at least 847 cycles, the longest chain, with ``scan_in``
   changing after each rising edge and ``scan_out`` sampled before the next.
#. Bring ``scan_mode`` low and give the block a power-on reset before any
   functional use.

The project's scan shift simulation (``make scan-shift``) runs this on the
final netlists and passes through all 80 chains of the top and the 8 of
the lane (runs 19 and 20). Only shift is timed in the block's
constraints, and capture is not signed off.

Known limits
------------

* The top's whole sign-off of run 19 ended in SIGNOFF OPEN with 28 checks
  passed, the lock and the record of figures included. Two items can't be
  judged on this floorplan: parasitics and the electrical check's port
  buffers on the 7,688 bank nets and ports. These have no wire and no top
  cell by design, because each top bank port lies on the lane pin it is
  wired to. Run 20 ran both checks again on a rebuild of the same commit,
  and they fail in the same way: 7,688 of 70,678 loaded nets without
  parasitics at each corner, and 7,688 ports with no buffer. ``make
  top-floorplan-check`` stands in for the top's side of them, and the
  lane's own buffers at those pins pass the lane's sign-off.
* Sign-off's clocks check of run 19 passes all 28 items, with the
  registers on ``clk_core`` port paths at most 30.9 ps from the top's
  ``clk_core`` mean (the bound is 5% of the period, 46.9 ps). The
  divider's two phase flags and two enable flops sit on an early branch
  of their own (runs/15 and 16), so ``host_phase`` and ``stg_phase``
  leave well ahead of the budgets' reference, and the flow's hold chains
  on them make up the difference (runs/18, section Fix 2).
* Flat timing across both levels passes in both modes at SS and FF, with
  thin margins: 0.5 ps of setup at SS (``return_data[80]`` of lane 3) and
  0.8 ps of hold at FF in mode ``shift`` (``make flat-timing`` in runs 19
  and 20, which give the same figures).

  .. list-table:: Flat timing of both levels, runs 19 and 20, ps
     :header-rows: 1

     * - Case
       - Setup WNS
       - Hold WNS
     * - ``func``, SS
       - +0.5
       - +7.1
     * - ``func``, FF
       - +138.6
       - +1.8
     * - ``shift``, SS
       - +3,816.9
       - +10.3
     * - ``shift``, FF
       - +4,515.8
       - +0.8

* The bank-port windows were set on this placement: the lane's pad list
  was made from the slacks of the release 1.0 top (runs/18). A rebuild
  that moves the top's placement moves each lane's offset from the
  reference by up to about 2 ps, more than the margins above, and one
  such rebuild left a hold miss of 7.2 ps at FF (run 11). In run 20 a
  trial top placed at a lower density, with every top register moved
  (median 7.3 um), kept every bank window (at least 1.5 ps of setup at SS
  and 2.0 ps of hold at FF in flat timing), but missed hold by 0.5 ps at
  FF in mode ``shift`` on the input ``ahb_htrans[1]``, which the top's own
  timing met by 5.2 ps. The top times its own inputs against its own
  registers, whose mean clock arrival at FF is 6 to 10 ps after that of
  all ``clk_core`` registers, which flat timing takes. A chip that
  rebuilds the top must run ``make flat-timing`` again.
  ``return_data[80]`` has no window under the pad generator's steps: a pad
  is 23.0 ps at SS on its path, and four steps give back 20 ps at most.
* The lane clock pins are reached in the same order at SS, TT and FF in
  this top: each lane lies on the same side of the eight lanes' mean at
  every corner, and its offset at FF is about half that at SS (``u_lane4``
  +4.8 and +2.4 ps, ``u_lane6`` -3.9 and -1.6 ps, flat clock report of run
  20), so a lane's bank window moves the same way at both corners. The
  tree is not built to keep this: its lane branches are not matched, the
  spread is 8.7 ps at SS, and the matched-branch trials were not taken
  into the flow (runs/16 and 18). The trial top of run 20 lost it
  (``u_lane4`` +2.2 ps at SS and -0.2 ps at FF), with a smaller spread.
* The SRAM has a typical view and no layout, so the top's SS and FF
  timing through it, its power and its IR drop are estimates, and the
  merged GDS holds an empty SRAM cell.
* The ``clk_div2`` offset at the lane pins is up to 36 ps larger at SS in
  this top than the lane's constraints assume, and only the flat clock
  report times the lanes' crossings with the real one (section Clocks).
* Sustained 256-byte writes take 8.98 ``clk_div4`` cycles a write against
  the limit of 9.0 (lane sign-off of run 17), so the workload has little
  room.
* No LEF abstract or Liberty model of the whole block is delivered.
* Capture in test mode is not timed or signed off.
