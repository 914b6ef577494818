Top clock trees balanced on extracted wires
===========================================

The first routed top (runs/07) reached 684 ps of clk_core insertion
against 595, missed hold at the lane bank pins by up to 21.7 ps, setup on
the divider's enables by 5.6 ps, and hold in mode shift by up to 40.2 ps.
With the lane rebuilt for the top (runs/08), the top's clock tree stage and
its ECO rounds were reworked over eleven flow runs, each judged on the
flow's own reports and on the bank ports' four windows (input and output,
setup at SS and hold at FF).

Causes found, in the order they were met:

* The tree aligned each lane pin with the Liberty model's latest register
  (238.7 ps at SS), while the bank registers sit at 172 ps, so the lanes
  ran 61 ps early. The lane now writes its port registers' mean latency
  beside its views, and the top aligns with that.
* The top's root delays were RVT buffers, whose delay grows 2.0 to 2.2
  times from FF to SS against about 1.8 for the wire-heavy lane branches,
  so a tree aligned at SS fell apart at FF. They are SLVT now.
* The tree stage's estimated wires read the routed lane pins 75 ps and the
  top's registers 55 ps late at SS. A new ECO round (``clock_eco``)
  extracts the routed top and adds the root delay each branch still lacks.
  The new delay nets lose their wires until the round routes them, so the
  round sees those few nets without parasitics.
* The bank ports' windows stayed short by a few ps on each side after
  alignment, because the reference register of the port budgets and the
  lanes' registers sat about 600 ps down separate trees and the 5%
  derates on both added up. The top's clk_core registers and the lane pins
  now hang below one root buffer with the lanes' root delay below it, and
  the derates on that shared part cancel. Before, the tree stage's
  estimates showed the inputs' setup at -59.8 ps and the outputs' hold at
  FF at -15.3 ps. Routed with the shared root, the inputs came to -0.4 ps
  and the outputs met hold.
* The repair of the divider's half-cycle enables came from a two-corner
  session giving the divider's clock the slow latency at FF. Repair now
  skips their hold checks (a flow-only exception, sign-off times them one
  corner at a time), and the enables meet setup.
* In mode shift every register shared one clock, so the port budgets
  counted from a mean that the divided trees hold 70 ps late, and the bank
  outputs missed hold by 61 ps. The test clock below each tree's mux is
  now a generated clock, as in mode func.
* The phase flags leave the divider's early flops and need long hold
  chains, and each hold round of both modes added to them until stg_phase
  missed setup by 144 ps. A last ECO round (``flag_eco``) takes hold
  buffers out of those four paths while 5 ps of hold stays at SS and FF.

Two attempts that did not hold are part of the record. Taking the lanes'
root delay and the top registers' delay apart on the shared buffer, and
trimming the registers' own root delay after routing, both left the lanes
late by up to 39 ps (hold -37.5 ps at SS), because the round's timing of
the changed nets is off until they are routed. Both were backed out.

.. list-table:: Routed top, from the flow's reports (mode func unless noted)
   :header-rows: 1

   * - Figure
     - runs/07
     - Now, SS
     - Now, TT
     - Now, FF
   * - setup WNS, clk_core
     - -5.6 ps
     - -0.1 ps (1 lane bank pin)
     - +94.1 ps
     - +137.5 ps
   * - hold WNS, clk_core
     - -21.7 ps (FF)
     - -1.9 ps (4)
     - +0.5 ps
     - -2.5 ps (14)
   * - hold WNS, mode shift
     - -40.2 ps (SS)
     - -1.9 ps (4)
     - +0.5 ps
     - -2.5 ps (14)
   * - insertion, top's clk_core / div2 / div4 registers
     - 684 / 730 / 798 ps
     - 629.0 / 687.5 / 689.6 ps
     - 456.9 / 492.2 / 499.1 ps
     - 360.4 / 383.2 / 393.9 ps
   * - lane clk_core pins (mean, spread)
     - not reported
     - 436.3 ps, 7.4 ps
     - 319.4 ps, 2.4 ps
     - 253.6 ps, 2.5 ps
   * - skew in a domain, worst
     - 27 ps
     - 31.9 ps
     - 20.8 ps
     - 17.3 ps
   * - crossing pairs, worst
     - 77 ps
     - 66.8 ps
     - 38.2 ps
     - 24.4 ps

The insertion figures here count the top's own registers only. With the
lanes' 47,000 registers behind their pins (436.3 + 172.2 ps at SS) the
clk_core mean over the engine comes to about 609 ps, inside 595 ps plus 5%,
and the flat clock report below measures it directly. The few endpoints
still failing are lane bank inputs (``bank_mem_rdata[57]``,
``bank_mem_rdata[76]``, ``bank_cl_addr[55]``) that miss by 2.5 ps or less.

The top's own cells came to 60,263 (7,578 um\ :sup:`2`), 1.6% of them SLVT.
