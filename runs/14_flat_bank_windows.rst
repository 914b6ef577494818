Bank windows in flat timing
===========================

Flat timing of the run-12 layouts (``make flat-timing``) misses hold at the
bank inputs by 6.5 ps at SS and 7.8 ps at FF in mode ``func`` (3.6 and
7.6 ps in ``shift``), where the top's sign-off meets them. We tried three
changes on copies of both builds, each judged by flat timing of a full
rebuild, and one more with the top held still. None of them closes the windows, and the
committed flow is unchanged. This record gives what we measured and what
it means for the next attempt.

What sets the windows
---------------------

Flat timing now also writes each bank path's slack
(``build/scripts/flat_<mode>_<corner>_bank.tsv``), so every bank input
endpoint of every lane can be read at SS and FF together:

.. list-table:: Bank input endpoints of the run-12 layouts, flat, mode func
   :header-rows: 1

   * - Endpoints
     - Count
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``return_data``
     - 2,048
     - +8.5
     - -0.9
     - -7.8
   * - ``design_wdata``
     - 2,048
     - +32.6
     - -5.8
     - -5.7
   * - ``design_addr``
     - 448
     - +41.7
     - -6.5
     - -5.5
   * - ``design_be``, ``design_wr``, ``design_rd``
     - 320
     - +31.2
     - -2.6
     - -6.2

Three things follow from these figures and the paths behind them.

* The reference of the flat view is a lane register. Of the 47,468
  ``clk_core`` registers, 47,416 are in the lanes, so the register nearest
  the mean arrival lies in a lane, and moving all lanes against the top's
  own registers does not move the flat windows. The 13 ps between the
  top's registers and the lanes' (609.8 and 596.8 ps at SS) moves only
  sign-off's view, which takes its reference among the top's 52 registers.
* Both ends of a bank path sit some 600 ps down the clock trees, and with a
  reference pin there is no common path to credit. At SS the reference's
  late arrival and the bank register's early arrival differ by 95 ps on a
  typical path (642.9 against 547.5 ps), at FF by 51 ps. Inside the lane's
  own sign-off, with 190 ps of tree, the same derates take about a fifth of
  that, so the lane's flow pads the bank inputs for a much wider window
  than the top leaves.
* The windows differ endpoint by endpoint, because the paths differ. Every
  endpoint that misses hold has 29.3 ps or more of setup at SS, and setup
  at SS plus hold at FF is at least 18.5 ps on every endpoint. A pad on the
  missing endpoints alone would close them. A margin for all bank inputs
  does not, because it also pads the ``return_data`` paths (a port buffer,
  an RVT AO32 and up to four SLVT buffers), whose delay grows about 2.6
  times from FF to SS.

What we tried
-------------

.. list-table:: Flat timing and sign-off's view after each change, mode func
   :header-rows: 1

   * - Build
     - Flat setup SS
     - Flat hold SS / FF
     - Sign-off view, bank inputs (setup SS, hold SS / FF)
     - Top minus lanes at SS
   * - run 12
     - +8.5
     - -6.5 / -7.8 (1,161 endpoints at FF)
     - +3.1 / +6.1 / +1.0
     - +13.0 ps
   * - A: input hold margin 32 ps, lanes aligned with the top
     - -18.2 (1,273 endpoints)
     - +14.7 / +2.1
     - +2.0 / +2.0 / +9.1
     - -11.7 ps
   * - C: 280 pads on 276 endpoints, lanes 6 ps closer
     - -2.6 (6)
     - -4.4 / -5.4 (176)
     - +0.4 / +1.5 / -0.6
     - +13.1 ps
   * - D: the lane of C in the run-12 top, bank rounds repeated
     - -3.0 (8)
     - -4.7 / -5.0 (166)
     - +0.1 / +1.4 / +0.7
     - not measured

* A. The lane's bank inputs took 32 ps of hold margin in place of 20, and
  the top's clock targets clocked the lanes' bank registers with the top's
  own (``bank_offset`` 0 in place of -12). The lane's flow padded every
  bank input, so the whole flat window moved by about 25 ps at SS towards
  hold. The lanes also came out 11.7 ps late, since the flow's balance
  stops within 10 ps of its target and judges the lanes by their pins and
  the lane's latency file, which reads some ps off the flat arrival.
* B. The lane's repair stages derated the lane's own clock paths by the
  whole latency over the lane's share (0.835 and 1.165), to see the bank
  windows as flat timing does. That derates every path inside the lane as
  well: hold repair inserted 5,801 buffers and stopped at its buffer limit,
  and with the bank margins taken out of the same session the bank outputs
  missed the lane's own hold by 15.8 ps. We stopped before the top.
* C. The routed lane of run 12 took one SLVT BUFx2 (four endpoints two) at
  each bank input endpoint whose worst flat hold over the eight copies was
  under 2 ps, where setup at SS allowed it, and the top was rebuilt with
  ``bank_offset`` -6. A pad added a median 8.8 ps of hold at FF and took
  19.2 ps of setup at SS, but endpoints with no pad moved by up to 13.5 ps
  at FF between the two builds, because the lane's ECO routed 1,875 nets
  again and the top's placement and bank rounds started afresh. Flat hold
  at FF improved from -7.8 to -5.4 ps, setup at SS went to -2.6 ps, and the
  gap between the top and the lanes did not move (the balance again
  stopped within its 10 ps).

* D. To tell the pads from the top's rebuild, the padded lane of C went
  into a copy of the run-12 top, and only the top's bank rounds, scan round
  and final stage were repeated (by hand, outside the flow), so that the
  placement and the trees stayed. The pads moved their endpoints as in C
  (a median of +8.7 ps of hold at FF and -19.5 ps of setup at SS), and each
  lane's unpadded endpoints moved by a median of 2.7 ps or less. Some
  unpadded endpoints still moved by up to 12.5 ps at FF. Those come from
  the lane's ECO itself, which after the pads repaired hold again (393
  buffers) and routed 1,875 nets again. The flow's own report of this top
  read setup -0.8 ps at SS and hold -0.6 ps at TT, so sign-off's view lost
  its margin as well.

Next attempt
------------

The windows can be closed endpoint by endpoint, but only with the top held
still while the lane changes, and with a lane ECO that touches nothing but
the padded nets. A round would pad or trim each bank input endpoint of the
routed lane from the flat slacks of the current top, with no other repair,
then take the new lane views into the routed top and repeat only the top's
bank rounds, so that the lane pins keep their trees. For a clean rebuild to
give the same result, the top's stages up to the bank rounds must be built
from the lane's views before the pads, and the bank rounds from the views
after them. The top's balance must
also align the lanes' bank registers with the top's own registers to a few
ps, judged on the flat clock report rather than on the lane pins, for
sign-off's view and the flat view to agree. Neither step is in the flow
yet, and the lanes' branches are still sized per build by the bank rounds
rather than built alike.

Not run: the whole sign-off of builds A, C and D, and flat timing of build B.
