Five RTL mends after the freeze, and the rebuilt top
====================================================

A fault report against the frozen RTL named five faults. Each is mended
where it arose and has a bench of its own in ``tests/faults`` that failed
on the RTL before the mend (run on a copy of the old file, swapped in by a
file list) and passes after it. Only top RTL changed, so the lane's
layout is byte for byte that of run 21. The top was laid out again.

Faults and mends
----------------

Slot-model row in a core reset (``bde_lane_crossbar.sv``, f5ecfe8). The
pending register's core-reset clear stood ahead of its load and looked at
the destination of what the register held last, so a slot-model row taken
in a core reset after a lane beat was never loaded and its command never
replied. The load now comes first.

Divider restart in a joint reset (``bde_clock_divider.sv``,
``bde_resets.sv``, ``bde_packet_parser.sv``; d5d662c, c560616). The
counter was cleared at the first ``clk_core`` edge of a joint reset, which
gave the live divided logic periods of one to three ``clk_core`` cycles.
The locked testbench requires the flags to restart on that edge, so they
still do, but each gate enable now lets a rising edge through only a whole
period after the last one (two more falling-edge history flops for
``clk_div4``). ``host_up`` and ``stg_up`` fall on the restart edge and the
parser's port register takes the joint reset too.

AHB slave in a fabric reset (``bde_registers.sv``, d5d662c). The bus
logic now runs through the reset with ``ahb_hreadyout`` high. An access
taken while the pin is low ends with the two-cycle ERROR, decided from the
synchronizer's output two edges later; one taken after the release waits
and is carried out.

First beat and regions (``bde_packet_parser.sv``, efc5c67). A first beat
waits only for the region its packet takes, from a registered check of the
waiting beat, so ``host_in_data`` stays off ``host_in_ready``.

Unaligned write rate (same file and commit). A write's last row, when it
is complete only after the packet, is written while the next first beat is
decoded, and the port no longer loses a cycle.

.. list-table:: Fault benches, before and after the mends
   :header-rows: 1

   * - Bench
     - Before
     - After
   * - ``slot_core_reset``
     - 16 of 87 reset points lost their reply (``3 replies missing after
       4000 cycles``)
     - every reply in order with its status; 1.5 s
   * - ``divider_joint_reset``
     - ``clk_div2 rose 1000 ps after its previous edge``, 34 errors
     - no short period at any phase, 13 joint resets
   * - ``ahb_fab_reset``
     - ``hreadyout 0 hresp 0, with no transfer, rst_fab_n 0``, 141 errors
     - pass, 200 checks
   * - ``first_beat_region``
     - ``staging read behind held writes not taken within 64 clk_div4
       cycles``
     - taken 4 cycles after it is queued
   * - ``unaligned_write_rate``
     - 9.98 ``clk_div4`` cycles a write at offsets 1 to 16
     - 8.97 to 8.98 at every offset 0 to 31

The locked testbench's twelve runs pass in the simulator and in Verilator
on c560616, ``reset_div`` on seeds 1 to 10, and all twelve runs in
Verilator from a random start state with five seeds each. The infra bench
and the four-state check pass.

A first version of the divider mend left ``host_up`` to fall with the
divided reset. The lane sign-off's gate-level run of the testbench, from a
random start state, caught it on ``reset_div`` seed 2 (``reply has 14
bytes, expected 8``): ``host_phase`` showed a held-back edge while
``host_up`` was high and the host took a reply beat twice. c560616 lowers
``host_up`` at the restart.

A sixth bench, ``joint_reset_port`` (af9192f), asserts joint resets at
every ``clk_div4`` phase and is a known miss, outside ``make test``. The
flags pass it, but at three of the four phases the testbench's host agent
starts a packet while ``host_up`` is low and ``host_in_ready``, a
``clk_div4`` register, is still open at the next divided edge, so a beat
moves and a reply is lost. The interface now requires the host to hold
``host_in_valid`` low while ``host_up`` is low.

Top layout
----------

Two flow changes came with the rebuild. The clock balance round makes a
BUFx4f or BUFx6f tree buffer whose loads see more than 72 ps at SS a
BUFx12f, and the last ECO round gives each driver of a data net over
195 ps the next drive strength (691b00b). On the run 21 RTL these took
the top's own crossing pairs from -119.0 to -87.4 ps and cleared the two
data pins over 200 ps, with slack unchanged.

The mended RTL's first layout then missed the bank windows at sign-off:
setup -3.3 ps at SS and hold -4.6 ps at FF on the lanes' bank inputs (898
endpoints), from a sign-off run on c560616 that was stopped after its
timing checks. Each lane's input window (setup at SS plus hold at FF) was
-4 to +4 ps before the bank round, too narrow to centre. The bank round now
makes the top registers' tree buffers of levels 0 to 3 SLVT, with SLVT
delay ahead of the root to keep their SS mean (2b5767e), which widened
each window by about 23 ps.

.. list-table:: Top, final flow reports and project checks of 2b5767e
   :header-rows: 1

   * - Figure
     - Run 21
     - This run
   * - Setup WNS ``func``, SS (flow report)
     - +6.8 ps
     - +3.4 ps
   * - Hold WNS ``func``, FF (flow report)
     - +6.8 ps
     - +3.5 ps
   * - Flat timing ``func``: setup at SS, hold at FF
     - +3.2 / +4.1 ps
     - +3.3 / +4.7 ps
   * - Flat timing ``shift``: hold at SS, FF
     - +21.6 / +6.4 ps
     - +6.5 / +6.7 ps
   * - Flat ``clk_core`` insertion at SS (565.2 to 624.8)
     - 608.9 ps
     - 585.1 ps
   * - Top's own crossing pairs at SS (at most 100)
     - -119.0 ps (clk_div2 to clk_core)
     - +107.6 ps (clk_core to clk_div2, 12 pairs), -121.8 ps (clk_div2 to
       clk_core, 14 pairs)
   * - Bank-port registers from the clk_core mean, SS
     - 11.7 ps
     - 13.2 ps
   * - SLVT share (at most 32%)
     - 23.35%
     - 23.26%

Scan shift passes, and the flow's electrical reports show no data pin over
200 ps. Their clock-path slews at four clock-gate and two tree-buffer pins
(up to 98.0 ps at SS against 80) are not judged by sign-off's electrical
check, which passed on the stopped run's layout but for its 'tool:' row.

Not done or not met
-------------------

* The top's own crossing pairs miss 100 ps in both directions at SS
  (above); the lanes' pairs pass.
* ``joint_reset_port`` (above).
* Margins at the bank inputs are thin: +3.3 ps of setup at SS and +4.7 ps
  of hold at FF, flat.
* No ECO script or metal patch of an earlier layout was dropped: every
  stage of the top flow still runs.

Release attempt
---------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``af9192f``
(the design and flow of ``2b5767e``) beside the working tree, with an empty
build folder and eight threads, from 12:19 UTC. The lane's whole sign-off
ended in SIGNOFF PASS (27 checks, its rows of ``runs/signoff.csv`` written
again with the same values). The top's whole sign-off was stopped at
14:40 UTC while it waited for its two timing audits, so clocks, ir, goals
and record were not judged; by then it had passed lock, size, structure, equiv, design, bench, coverage, gatesim,
placement, grid, mutants, rtl, lvs, crossings, macros, drc, power and
corners. Electrical and parasitics fail only on their 'tool:' rows. Slack
fails on one endpoint::

    fail hold/func/FF: -7.7e-05 ns (at least 0), bank_mem_rdata[37] to u_lane0/bank_mem_rdata[37]; 1 of 21100 endpoints miss
    fail hold/shift/FF: -7.7e-05 ns (at least 0), bank_mem_rdata[37] to u_lane0/bank_mem_rdata[37]; 1 of 28254 endpoints miss

Setup at SS is +3.6 ps there. The flow's own final report on the same
layout read +3.5 ps of hold at FF, so sign-off reads this input about 3.6
ps tighter. Release 1.2 is therefore not made. The power check passed; its
instance table gives the top's own cells 9.30 mW and the SRAMs' Liberty
9.42 mW, which with 3 mW for each SRAM and 9.59 mW for each lane sums to
about 113.4 mW for the engine (our sum; sign-off's own figure is written
only at the end of its run).
