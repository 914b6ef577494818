Configuration change at a waiting first beat, and the rebuilt top
===================================================================

A fault report against the RTL of run 22 showed replies with status 0,
correct CRCs and another transaction's data. The cause was in the packet
parser, the mend is in ``ad30fda``, and the top was laid out again on it.
The lane's RTL and flow are unchanged. It was rebuilt from an empty build
folder, and its whole sign-off ended in SIGNOFF PASS (27 checks) with the
same figures as run 21, so its rows of ``runs/signoff.csv`` were written
again unchanged.

Fault and mend
--------------

While a buffer has no free region, a waiting first beat is checked from
its copy in the input register, and the registered result lets it in. The
check compares the header with ``KEY`` and ``TARGET_ADDR``, but the beat
was decoded two ``clk_div4`` cycles later with the values of that cycle.
When the divided domain took a new value in between (a register write, or
the reset values in a fabric reset), a packet checked as refused or
discarded was decoded as executing. It then took region 0 of an empty free
mask, which a held transaction still used, and flipped that region's taken
bit. The same held for writes and the write buffer.

The parser now keeps the values of each cycle's check and decodes a beat
let in on that check with them. A beat taken while both buffers have a
free region is decoded with the current values, as before. Nothing new
reaches ``host_in_ready``, and a packet still sees the old or the new
configuration. One sent after a configuration write completes still sees
the new one: the write holds ``ahb_hreadyout`` low until the divided
domain has the value, and a waiting beat is checked with the values of a
cycle after it was first offered.

The fault bench ``config_change_region`` fills every region of one buffer
with seven held transactions, offers an eighth packet whose key or target
matches only the new value, and moves the register write or fabric reset
over 65 ``clk_core`` offsets around the offer. It runs six cases: a read
and a write under a ``KEY`` write, a ``TARGET_ADDR`` write and a fabric
reset. Its own scoreboard matches every reply to its packet and its range
of data, and all ranges are read back after each offset.

.. list-table:: ``config_change_region``, offsets inside the window and result
   :header-rows: 1

   * - Case
     - Before the mend (seeds 1, 2, 3)
     - After the mend (seeds 1, 2, 3)
   * - read, ``KEY`` write
     - 9, 8, 7 hits, each executed while every region was held
     - 9, 10, 8 hits, none executed
   * - write, ``KEY`` write
     - 7, 8, 7
     - 9, 10, 6, none
   * - read, ``TARGET_ADDR`` write
     - 9, 8, 10
     - 10, 8, 9, none
   * - write, ``TARGET_ADDR`` write
     - 8, 10, 10
     - 10, 7, 7, none
   * - read, ``KEY`` to 0x00 in a fabric reset
     - 9, 6, 9
     - 7, 8, 7, none
   * - write, ``TARGET_ADDR`` to 0xFE in a fabric reset
     - 7, 8, 7
     - 8, 7, 8, none
   * - Result
     - FAIL, 294, 288 and 300 errors
     - PASS, about 17 s each

Before the mend each hit gave one reply carrying another range's data, for
example::

    read, KEY write at -5, held read of range 0: 140 of 181 bytes differ from range 0, first at byte 41 (04, expected cc), the bytes of range 7 from its byte 62

The other five fault benches pass, and the top's bench, coverage and
mutant checks pass on the mended RTL. The bench does not try ``KEY`` and
``TARGET_ADDR`` changed together, staging or slot-model packets, writes
without verify, divided or core resets, or other ``clk_div4`` phases of
the offer.

Top layout
----------

The first top built on the mended RTL met every flow and sign-off timing
figure that its quick sign-off run read (slack passed, setup +16.4 ps,
hold +5.4 ps), and the clock report passed at SS, TT and FF with the top's
own crossing pairs at +69.4 and -77.1 ps at SS. Flat timing failed in mode
``shift`` at FF on two endpoints inside lane 4, by 0.2 ps::

    -0.2 u_lane4/u_gearbox.held_beat[1][120]$_DFFE_PP_ -> u_lane4/u_gearbox.beat[120]$_DFFE_PP_
    -0.1 u_lane4/u_gearbox.held_beat[1][118]$_DFFE_PP_ -> u_lane4/u_gearbox.beat[118]$_DFFE_PP_

In mode ``shift`` every register is on ``scan_clk``, and the divided
trees take it at the clock muxes' test inputs straight from the divider
branch. At FF lane 4's ``clk_div2`` pin came 25 ps after its ``clk_core``
pin in ``shift`` and 54 ps after it in ``func``, so the lane's paths from
``clk_div2`` to ``clk_core`` registers had 29 ps less hold in ``shift``.
Its paths the other way then have that much more, so a delay on the test
path is safe for the lanes. The clock balance round now puts one SLVT
buffer ahead of the three test inputs (``a990e17``), and the later rounds
repair the top's own shift paths that it moves. That is the layout below.
The first layout was not signed off; its sign-off run was stopped once the
second was ready.

.. list-table:: Top, the two layouts of this run
   :header-rows: 1

   * - Figure
     - Run 22
     - First layout (``ad30fda``)
     - Final layout (``a990e17``)
   * - Setup ``func`` at SS, flow report
     - +3.4 ps
     - +16.3 ps
     - +13.7 ps
   * - Hold ``func`` at FF, flow report
     - +3.5 ps
     - +9.3 ps
     - +9.0 ps
   * - Flat ``func``: setup at SS, hold at FF
     - +3.3 / +4.7 ps
     - +2.5 / +4.6 ps
     - +1.3 / +4.3 ps
   * - Flat ``shift``: hold at SS, FF
     - +6.5 / +6.7 ps
     - +17.3 / -0.2 ps
     - +18.7 / +5.5 ps
   * - Top's own crossing pairs at SS (at most 100)
     - +107.6 / -121.8 ps
     - +69.4 / -77.1 ps
     - +65.3 / -73.3 ps
   * - Flat ``clk_core`` and ``clk_div2`` insertion at SS
     - 585.1 / 690.1 ps
     - 621.8 / 680.9 ps
     - 621.5 / 678.7 ps
   * - Cells from synthesis
     - 30,942
     - 31,017
     - 31,017

The project's other checks pass on the final layout: the clock report at
SS, TT and FF (skew in a domain at most 82.6 ps, lanes' crossing pairs
within 46.8 ps, bank-port registers within 11.6 ps of the ``clk_core``
mean, clock-pin slew 39.9 ps at TT), slvt-share (23.37% of 294,306),
scan shift, the four-state check, the top floorplan check and the top
constraints check in both modes. The flow's electrical reports still show
clock-path slews over 80 ps at SS on four clock-gate and five tree-buffer
pins, up to 99.9 ps (``clockgate$_93/CLK``).

Sign-off
--------

The lane's whole sign-off ran from an empty build folder and ended in
SIGNOFF PASS with 27 checks. The top's whole sign-off
(``signoff run signoff/bde.toml --record``) ran from 19:55 to 23:20 UTC on
the final layout and ended::

    SIGNOFF OPEN bde (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=113.06 period_ns=0.9375 setup_slack_ns=0.013765 hold_slack_ns=0.006318 ...

The two open items are the 'tool:' rows of ``signoff/pending``, tried
again in this run and failing as before. The top's rows of
``runs/signoff.csv`` were written from this run (power 160.101 to 113.062
mW, setup slack 2.9 to 13.8 ps, hold slack 1.0 to 6.3 ps, against release
1.1's rows).

Not done or not met
-------------------

* The top is SIGNOFF OPEN on its two 'tool:' rows, as in release 1.1.
  Release 1.2 is not made: no release run in a clean clone, ``make views``
  or tag.
* Thin margins on the final layout: flat ``clk_div2`` insertion at SS is
  0.4 ps above its band's floor (678.3 ps), and flat ``func`` setup at SS
  keeps 1.3 ps on the bank inputs.
* Clock-path slews over 80 ps at SS in the flow's reports (above).
* The limits of ``config_change_region`` (above) and the known miss
  ``joint_reset_port`` of run 22.
* No ECO script or metal patch of an earlier layout was dropped: every
  stage of the top flow still runs.
