Bank port windows on sign-off's parasitics
==========================================

After the clock balance of runs/09, the only timing misses that the flow
reported on the routed top were at the lane bank pins, which lie on the
top's bank ports: inputs missed setup at SS by 0.1 ps and hold by up to
1.9 ps at SS and 2.5 ps at FF, in both modes. Both levels were rebuilt from a
clean checkout with eight threads (``make lane-final lane-views top-final
THREADS=8``) and gave the same figures to the tenth of a ps.

Three steps followed, each judged on a scratch report of every lane's worst
bank-pin slack (inputs and outputs; setup at SS, hold at SS and FF).

1. A bank round on the router's extraction
------------------------------------------

At SS each lane's inputs had 5.2 to 6.0 ps between setup and hold, and the
lane clock pins were 7.8 ps apart, so no one offset served every lane. At FF
six lanes missed input hold while the outputs kept 6.6 to 8.9 ps. The east
lanes (u_lane2, 3, 6 and 7) were early at SS and late at FF: their half of
the lanes' tree starts with an 8.5 ps wire that takes about as long at
both corners. Moving all lanes together changes nothing but derate losses,
because the port budgets' reference register shares the lanes' root delay.

A new ECO round, ``bank_eco``, makes two edits on the routed database, in a
session holding SS and FF:

* The root buffer of the top registers' tree becomes its SLVT twin, with one
  SLVT delay buffer ahead of it. The twin saves about 3.4 times as much
  delay at SS as at FF, the buffer adds about 1.6 times as much, so the
  reference keeps its SS latency and arrives about 4 ps later at FF.
* Every buffer of the lanes' tree that serves some lanes but not all (two
  halves, four quarters, four pairs, eight leaves, the leaves twice) is
  sized among 24 of the kit's buffers in RVT, LVT and SLVT for the widest
  least margin of its lanes' windows.

The flow then reported clk_core setup +1.5 ps and hold +2.9 / +4.1 / +1.7 ps
at SS / TT / FF. The whole sign-off of that layout (started 03:01, stopped
at 04:24 once its inputs had been rebuilt under it) found hold at the bank
inputs missed by 2.2 ps at SS and 4.0 ps at FF (121 endpoints).

2. Sign-off's parasitics and reference
--------------------------------------

Two differences between the flow's timing and sign-off's explained the gap:

* The router's extraction wrote 68,533 nets and 198.0 pF; sign-off's,
  OpenROAD's extractor with the same rules and the kit's via resistances,
  60,822 nets and 185.0 pF, with about 2.4% more on the lanes' long clock
  wires. On the router's SPEF u_lane7's clock pin arrived at 268.9 ps at
  FF, on sign-off's at 275.2 ps.
* The SDC picks the port budgets' reference as the register nearest the
  mean clock arrival, when it is read. The flow read it before the
  parasitics, sign-off after, and the two picked registers 3.2 ps apart at
  FF.

Timed on OpenROAD's extraction of the same DEF, with the SDC read again
after the SPEF, the flow's session gave sign-off's worst hold at SS
(u_lane6, -2.2 ps) and at FF (u_lane7, -4.0 ps) exactly.

Both levels' final SPEF now comes from ``flow/extract.tcl`` (OpenROAD, on
the final DEF), which writes a file identical to sign-off's. The bank round
reads that extraction of its input and reads the SDC again; a second round,
``bank_eco2``, repeats it on the first one's routed result and keeps a
change only if it gains 0.5 ps, because a resized buffer's nets are routed
again and moved a lane's windows by up to 3 ps from the estimate. The
lane's flow reports now read setup +41.3 ps and hold +4.8 ps, against
sign-off's +39.0 and +4.8 ps.

Seen this way, the earlier rounds had left the bank inputs far off: ahead
of the bank round, input hold read -6.8 to -16.8 ps at SS and -9.3 to
-12.3 ps at FF, with 16.7 ps or more of input setup at SS. The first bank
round routed 20 nets again, the second 2.

3. The divided clocks' insertion
--------------------------------

The rebuilt top missed the clock report's band for clk_div4 (674.0 ps at SS
against 678.3 to 749.7 ps): the clock round had stopped within 10 ps of its
685 ps target, at 676.9 ps, and later rounds moved it 2.9 ps earlier. The
round now aims the top's clk_div2 and clk_div4 registers at 692 ps and adds
a delay cell wherever the gap is half a cell or more (7.5 ps). They came to
691.3 and 691.5 ps in the round and 692.5 and 687.6 ps at the end.

4. A scan chain's end
---------------------

Sign-off of that layout passed every slack item but failed one crossing:
scan chain 65 ended on ``u_resets.u_fab_to_div.sync_first``, which then fed
``scan_out[65]`` beside its second stage. The stitch swaps a first stage
at a chain's end with the flop before it, and here that flop was another
first stage. Rebuilding the top with a stitch that looks further back
moved the placement, and with it the bank windows: that build missed hold
at FF by 7.2 ps at the bank inputs (see the weakness below), so it was not
taken. Instead a last ECO round, ``scan_eco`` (``flow/top/scan_tail.tcl``),
traces each top chain back from its scan output and moves the nearest flop
that is no first stage to its end. On the final top it moved
``u_registers.u_config_handshake.u_request_sync.sync_second`` behind the
first stage; its new scan input keeps 67.3 ps of hold at SS and 24.1 ps at
FF with no buffer, three nets were routed again, and no other timing moved.

Known weakness of the bank rounds
---------------------------------

The bank rounds time SS and FF in one session, so the SDC takes as its
reference the register nearest the mean at both corners together, where
sign-off, one corner a session, takes the one nearest each corner's mean.
On the final top the rounds' FF estimates came within 1 ps of the final
reports. In the rebuild with the changed stitch the two references sat
7.4 ps apart at FF, ahead of the bank round the inputs then needed about
15 ps at FF against 5 ps at SS, more than the lane tree's sizing can give,
and the result missed hold by 7.2 ps. A rebuild that moves the top's
placement can therefore leave bank-port hold misses at FF that the rounds
do not see. Timing each corner's windows against its own reference, and a
wider change of the reference branch, were tried in a scratch session and
are not in the flow.

Final top
---------

.. list-table:: Bank pins of each lane, final top, flow's timing on sign-off's parasitics, ps
   :header-rows: 1

   * - Lane
     - Inputs: setup SS / hold SS / hold FF
     - Outputs: setup SS / hold SS / hold FF
   * - u_lane0
     - +3.7 / +9.5 / +1.5
     - +43.1 / +18.8 / +6.7
   * - u_lane1
     - +3.1 / +10.0 / +1.5
     - +43.6 / +18.2 / +6.7
   * - u_lane2
     - +5.1 / +8.0 / +3.4
     - +41.6 / +20.3 / +5.1
   * - u_lane3
     - +5.2 / +7.9 / +2.1
     - +41.5 / +20.3 / +6.3
   * - u_lane4
     - +6.8 / +6.1 / +1.3
     - +39.6 / +21.9 / +6.9
   * - u_lane5
     - +4.2 / +8.8 / +1.0
     - +42.4 / +19.4 / +7.2
   * - u_lane6
     - +5.0 / +8.1 / +3.2
     - +41.7 / +20.2 / +5.3
   * - u_lane7
     - +4.7 / +8.5 / +2.8
     - +42.1 / +19.8 / +5.7

.. list-table:: Final top, flow's reports
   :header-rows: 1

   * - Figure
     - runs/09
     - Now
   * - setup WNS, clk_core, SS
     - -0.1 ps
     - +3.0 ps
   * - hold WNS, clk_core, SS / TT / FF, both modes
     - -1.9 / +0.5 / -2.5 ps
     - +6.1 / +4.3 / +1.0 ps
   * - insertion of the top's registers at SS, clk_core / div2 / div4
     - 629.0 / 687.5 / 689.6 ps
     - 609.8 / 692.5 / 687.6 ps
   * - crossing pairs, worst, SS
     - 66.8 ps
     - 87.6 ps

Sign-off of the final top
-------------------------

``signoff run signoff/bde.toml --out build/signoff/bde --record``, on the
final layout (after ``scan_eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, bench, coverage, gatesim, grid,
       rtl, mutants, lvs, drc, placement, crossings, corners, macros
     - PASS
   * - slack
     - PASS, 48 of 48 items: setup +2.9 ps (func, SS), hold +6.1 / +4.3 /
       +1.0 ps at SS / TT / FF in both modes (worst at FF,
       ``bank_mem_rdata[1337]`` into ``u_lane5``)
   * - parasitics
     - OPEN: 7,688 of 69,823 loaded nets, the bank nets, have no wire
   * - electrical
     - OPEN, 12 of 13 items: the 7,688 bank ports have no buffer
   * - sdc, exceptions, constrained
     - not judged: the run's timing audit, which these checks read, was
       still working through the top's start points when this record was
       written (about 2,100 of them after 30 minutes)
   * - power, ir, clocks, routing, levels
     - not reached before the run was stopped; runs/12 judges them on the
       same layout

The flow's own reports of the same layout agree with sign-off's slack to
0.1 ps (setup +3.0 ps, hold +6.1 / +4.3 / +1.0 ps).

Excerpt of the run's output::

    PASS  crossings    11 of 11 items passed, 1923 s
    OPEN  parasitics   0 of 3 items passed, 2111 s
            fail SS: 7688 of 69823 loaded nets have no or partial parasitics (unrouted or open?): bank_cl_addr[0], ... and 7683 more
    OPEN  electrical   12 of 13 items passed, 2113 s
            fail port_buffers: 7688 ports meet logic with no buffer or pad between: bank_cl_addr[0], ... and 7683 more
    PASS  slack        48 of 48 items passed, 2114 s
    PASS  corners      11 of 11 items passed, 2114 s
    PASS  macros       11 of 11 items passed, 2115 s
