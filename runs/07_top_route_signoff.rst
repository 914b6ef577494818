Top to GDS and its first sign-off run
=====================================

The top was resynthesized on the smaller RTL (32,482 cells) and taken
through the clock trees, hold repair, routing, a timing ECO and the GDS
merge with the routed lane in about 11 minutes of flow time. Global routing
first showed 59 to 117 edges over capacity beside lane 0's clock pins, all
with free tracks left; with the layer adjustments at 0 it had no overflow,
and detailed routing and the ECO ended with no violation.

.. list-table:: Clock trees from the top's own reports
   :header-rows: 1

   * - Corner
     - Insertion core / div2 / div4 / fab (ps)
     - Skew in a domain (ps)
     - Crossing pairs (ps)
   * - SS
     - 684 / 730 / 798 / 691
     - 15 / 27 / 17 / 2
     - 48 (core, div2), 77 (div2, div4)
   * - TT
     - 480 / 508 / 552 / 479
     - 11 / 21 / 14 / 1
     - 52 or less
   * - FF
     - 363 / 383 / 410 / 354
     - 9 / 17 / 12 / 1
     - 36 or less

Skew meets 100 ps everywhere (finding R9). Insertion does not: the lane's
Liberty gives 338 ps of ``clk_core`` latency inside the lane, which leaves
257 ps for the top, and the far lane pin is at least 330 ps from the west
port. The tree script therefore moves every target later by the shortfall,
so that lanes and top stay aligned. Taking the lane's root delay buffers
out (about 160 ps) would let the top reach 595 and 714 ps.

.. list-table:: After routing, sign-off's extraction
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - -5.6 ps (2 divider enables)
     - met
     - met
   * - func hold
     - -15.5 ps (2,274 lane bank pins)
     - -15.6 ps (4,038)
     - -21.7 ps (4,862)
   * - shift hold
     - -40.2 ps (832)
     - -27.7 ps (3,868)
     - -21.9 ps (4,900)

The bank ports lie on their lane pins at the die edge, so there is no room
and no wire for a top buffer, and the input and output hold windows of the
lane's bank registers add up below zero at the top. The lane must widen
them (delay on its bank inputs); the lane clocks were set 60 ps late to
split the miss in the meantime. The divider enables missed setup behind
hold buffers that the two-corner repair put on their half-cycle paths, and
mode ``shift`` is not yet repaired by the ECO.

The top's own cells came to 57,183 after placement and routing (7,271
um\ :sup:`2`, 3,698 of them hold buffers) and 3.1% SLVT. The run passed
lock, size, structure, equiv, rtl, placement, lvs and corners. power and
ir could not run, because the bench then reached inside the design to
watch the spine (removed afterwards), and the bank nets have no wire for
``parasitics`` and no port buffer for ``electrical``. The run had not
reported clocks, sdc, constrained, exceptions, macros, grid, routing or drc
when the session's runs were stopped. Every miss is in ``signoff/pending``.
The top's own static drop estimate, with top cells at 10% toggle, 3 mW per
SRAM and without the lanes' power, was 1.15% on VDD and 1.01% on VSS.
