Ratline-BDE integration notes
=============================

The chip contains two Ratline-BDE blocks. Each one serves eight compute
clusters and sits between them and their memory banks, with one lane for
each cluster. The host reaches the design's memories through the block's
packet port on the west side, the block reaches the staging memory on the
east side, and software configures it over AHB-Lite. The ports, packet
formats, registers and reset outcomes are specified in *Ratline-BDE
interface*. These notes give what the chip must supply and the rules it
must keep.

Views
-----

The block is delivered as one hardened top that contains eight placed
copies of the lane. The Makefile builds every view from a clean checkout.
None of them has been built yet, and each build is recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Use
   * - GDS
     - ``bde``, lanes merged
     - chip assembly
   * - LEF abstract
     - ``bde``
     - chip floorplan and routing
   * - Liberty timing model
     - ``bde``
     - chip timing, mode ``func``
   * - netlist and SPEF
     - ``bde`` and ``bde_lane``
     - flat timing and equivalence
   * - SDC
     - ``bde`` and ``bde_lane``, modes ``func`` and ``shift``
     - budgets and clock definitions
   * - LEF and Liberty
     - ``bde_lane``
     - timing of the top with its lanes as macros
   * - crossing report
     - ``bde``, flat
     - worst slack and inter-clock skew of each clock crossing

Placement
---------

The block is 444 x 222 um. Four lanes sit on the north edge and four on the
south edge, each with its bank ports on the block's outer edge, so each
cluster must be placed against its own lane. The LEF gives the position of
each bank's pins, bank *b* belonging to lane *b*/4. Host, AHB, reset, scan and
``sched_start`` pins are on the west edge and the staging port on the east
edge. The block routes signals on M1 to M7 and its power mesh is on M8 and
M9.

Clocks
------

The chip supplies two clocks. ``clk_core`` comes from the chip PLL at
1.0667 GHz (0.9375 ns), and ``clk_fab`` is the 400 MHz fabric clock, which
may be asynchronous to it. ``clk_div2`` and ``clk_div4`` are made inside
the block and are not brought out.

Inside the block the insertion delay from the ``clk_core`` pin is 595 ps
to core-clock flops and 714 ps to divided-clock flops, at the SS corner.
These values match the clusters, so the chip's tree must reach the block's
``clk_core`` pin at the same time as it reaches the clusters' clock roots.
The bank-port budgets below assume this.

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
measured from the mean clock arrival at the port registers.

A cluster must present no strobe while its lane's ``bank_up`` is low.
``bank_up`` is a registered ``clk_core`` output, one bit a lane, and a
strobe presented in the first cycle in which it is high is taken.

``sched_start`` must be high in the ``clk_core`` cycle in which the design
presents the accesses of schedule step 0 on ``bank_cl_*``. The block then
counts steps and wraps at ``SCHED_LENGTH`` by itself, so one pulse is
enough while the schedule repeats unchanged. The slot model must describe
that same schedule, or host accesses will retry more often than needed. A
wrong forecast never costs data, because the design's access always wins.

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
so on, and ``stg_phase`` in cycles 1, 3, 5 and so on. Logic outside that runs on
``clk_core`` changes the host inputs and samples the host outputs only on
the edge at the end of a ``host_phase`` cycle. These are then four-cycle
paths, of which the chip's side may use 1.69 ns. The staging port works
the same way with ``stg_phase``, as two-cycle paths with 0.94 ns on the
chip's side. The phase is taken from the outputs, not counted from reset,
because the divider restarts at every power-on reset.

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
rail, 1% inside each lane and 2% in the top. The chip's own drop above the
mesh is not part of this budget.

The top's analysis takes each lane as a macro drawing its workload power
at its M6 pins. That figure, and the block's total, will be recorded in
``runs/`` and the README once a lane has been routed and run on the
workload.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Power each
   * - ``fakeram_256x128``
     - 6
     - 3 mW (estimate, typical-only model)
   * - ``bde_lane``
     - 8
     - not yet measured
   * - top's own logic
     - 1
     - not yet measured

Scan
----

Test holds ``scan_mode`` high. The ``clk_core`` pin then drives every flop
at up to 100 MHz, with the divider bypassed. ``scan_en`` selects shift. The
block has 80 chains on ``scan_in[79:0]`` and ``scan_out[79:0]``. Index
8\ *k* + *j* is chain *j* of lane *k*, and indices 64 to 79 are the top's
own. A chain holds at most 1,000 flops and stays inside one clock tree.
The reset synchronizers and the divider are not on any chain. Only shift
is timed in the block's constraints, and the block needs a power-on reset
after test.
