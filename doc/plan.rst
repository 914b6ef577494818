Ratline-BDE specification
=========================

Ratline-BDE is the design-memory backdoor engine of the emulator compute
chip. While an emulated design runs, the host loads, dumps and patches the
design's memories through it, using the bank slots that the compiled
schedule leaves idle. The host sends remote memory access (RMAP) command
packets to the top, which checks them, keeps a table of open transactions
and spreads the word accesses over eight lanes. Each lane sits between one
compute cluster and its four memory banks. It queues the host's word
accesses and issues each one in a step in which the schedule leaves its
bank free. The design's access always wins the bank. With two engines on
the chip, each of the sixteen clusters has one lane.

The block is built in ASAP7 at a 1.0667 GHz core clock. It is a top
(``bde``) and one hardened lane partition (``bde_lane``), which the top
places eight times. We planned on about 24,000 instances a lane and 17,000
of the top's own, 209,000 in all, and six ``fakeram_256x128`` SRAMs.
Synthesis gives 24,204 cells a lane and 32,691 of the top's own, about
226,000 in all, and section Floorplan explains why the top came out
larger. What is seen at the ports and registers, packet formats, outcomes
and resets included, is given in *Ratline-BDE interface*, and a testbench
is written from that document. This one explains how the block is built
and why.

Clocks
------

``clk_core`` comes from the chip PLL at one eighth of the staging LPDDR5X
rate (8,533 MT/s / 8 = 1.0667 GHz). A divider in the top makes
``clk_div2`` and ``clk_div4`` from it, with rising edges aligned.
``clk_fab`` is the asynchronous fabric clock of the register port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Used in
   * - ``clk_core``
     - port, chip PLL
     - 0.9375 ns
     - 28.1 ps / 8 ps
     - lanes (queue, predictor, coherence, bank ports), schedule counter, divider
   * - ``clk_div2``
     - divider, edges on ``clk_core`` edges
     - 1.875 ns
     - 56.3 ps / 8 ps
     - crossbar, buffers, transaction table, slot model, staging port, lane gearbox
   * - ``clk_div4``
     - divider, rising edges on ``clk_div2`` rising edges
     - 3.75 ns
     - 112.5 ps / 8 ps
     - packet parser, reply builder, host port, counters
   * - ``clk_fab``
     - port, asynchronous
     - 2.5 ns
     - 75 ps / 8 ps
     - AHB-Lite registers
   * - ``scan_clk``
     - ``clk_core`` port in mode ``shift``
     - 10 ns
     - 300 ps / 8 ps
     - every scan flop

Setup uncertainty is 3% of the period and hold uncertainty is 8 ps. Setup
is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Because their edges are aligned, crossings between ``clk_core``,
``clk_div2`` and ``clk_div4`` are timed as synchronous paths at the faster
clock's period. The ``clk_fab`` crossings go
through handshake synchronizers behind a wrapper. They are constrained with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``,
because the two ends have no phase relation and only the wire delay between
them matters.

The lanes get ``clk_core`` and ``clk_div2`` as pins. The lane's gearbox
needs no synchronizer. It finds the phase of ``clk_div2`` with a toggle
flop on ``clk_div2`` that is sampled on ``clk_core``.

Modes
-----

There are two modes. In ``func`` the divider runs and ``scan_mode`` is
low. In ``shift`` ``scan_mode`` is held high, and clock muxes behind a
wrapper put the ``clk_core`` port onto the ``clk_div2``, ``clk_div4`` and
``clk_fab`` trees. One test clock then drives all flops at 100 MHz with
the divider bypassed. Capture is not a sign-off mode.

Resets
------

Each clock domain has a reset input of its own: ``rst_core_n`` for
``clk_core``, ``rst_div_n`` for ``clk_div2`` and ``clk_div4`` (one divider,
one domain) and ``rst_fab_n`` for ``clk_fab``. Each reset goes through a
synchronizer wrapper in its domain (asynchronous assert, synchronous
release) and then through two ordinary flops in the same domain. All
synchronous resets and reset-state signals are taken from the last of
these flops. Assertion is then aligned to the clock as well as release. The
logic behind uses synchronous resets, because the ASAP7 scan flops have no
reset pin.

The top re-times the core and divided resets through the same number of
registers to each lane (``rst_core_n`` and ``rst_div2_n`` at the lane).
All eight lanes then leave reset in the same cycle.

A reset of one domain drops that domain's state, and its ports refuse
transfers until it ends. A domain can't tell a peer in reset from a peer
that is only applying backpressure. Each domain therefore sends its reset
state to its peers as a separate signal, re-timed into ``clk_div2`` and
``clk_core`` or synchronized into ``clk_fab``. On a peer's reset a domain
discards what it holds for that peer. The main cases are these.

* A core reset empties the lane queues. The transaction table ends each
  entry that has words in the lanes with status 1 and flips the entry's
  generation bit. Late responses carrying the old generation are then
  dropped. The crossbar and gearbox discard the words they hold. The lanes
  drop cluster strobes during a core reset, and it is therefore legal only
  while the clusters are idle. Each lane raises ``bank_up`` when it takes
  strobes again.
* A divided reset drops all transactions with no reply. The table's
  generation bits restart with it and can't protect the new
  transactions. Instead, while ``rst_div2_n`` is asserted, each lane flushes
  its held responses and read entries, discards read data still coming
  from the banks, and marks its surviving write entries (picked ones too)
  as needing no response. They still commit to the bank but return
  nothing. ``host_up`` and ``stg_up`` are low for the whole reset.
* A fabric reset returns the registers to their reset values. Both ends of
  each handshake take the other side's reset through a synchronizer and
  clear together. After a reset of either side the configuration is sent
  across again, and ``host_in_ready`` stays low until that transfer is
  acknowledged. An AHB access to a domain in reset ends at once with an
  ERROR response.
* At power-on ``rst_core_n`` and ``rst_div_n`` are asserted together. The
  divider's counter and phase flags restart once at the start of this joint
  reset and then keep running, because the lanes' divided side resets
  synchronously and needs ``clk_div2`` edges. The divided logic is still
  live at that point, so a divided edge is let through only a whole period
  after the last one. Right after the restart one edge of each clock can be
  held back, which stretches that period. ``host_up`` and ``stg_up`` fall
  at once because the flags run ahead for those cycles, and the parser's
  port register closes on the same edge. The core domain's internal reset
  is held until the divided reset has reached and cleared every lane.

The outcome seen at the ports for each reset alone is in *Ratline-BDE
interface*, section Resets.

Data flow
---------

We follow a 256-byte verified write to design memory at address 0. The
packet arrives on the host port at ``clk_div4``, 32 bytes a beat. The
packet parser checks the header CRC, the target logical address and the
key, allocates a transaction table entry and a buffer region, and writes
the data, realigned to the address, into the verified-write buffer at
``clk_div2``. When the data CRC checks and the packet ends exactly at the
CRC byte, the table releases the write. The crossbar reads the buffer and
sends each 32-byte row to its lane as two request beats of 128 bits, one
for each bank pair. The lane's gearbox moves the words into ``clk_core``,
the request queue holds them, and the slot predictor picks a free step on
each word's bank. The bank-port merge then drives the word onto the bank.
Each written word returns an acknowledgement through the gearbox and the
crossbar, and when the last one is in, the reply builder sends the write
reply.

A read takes the same path to the lanes. Its words return as aligned bank
pairs and are written into the read-reply buffer as whole rows, and the
reply builder streams the reply from there with its data CRC.

``addr[39:38]`` selects the space: design memory, slot model, staging
memory, or none. Design memory is interleaved so that 256 consecutive bytes
touch each of the 32 banks once (byte ``addr[2:0]``, bank
``addr[4:3]``, lane ``addr[7:5]``, word index ``addr[21:8]``).

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - packet parser
     - ``clk_div4``
     - byte-packed 32-byte beats, header fields, header and data CRC-8, key and logical address checks, status rules
   * - verified-write buffer
     - ``clk_div2``
     - two SRAMs used as 256 rows of 256 bits, seven regions of 36 rows, written in whole rows, write and read in alternate cycles
   * - transaction table
     - ``clk_div2``
     - 32 entries in arrival order, TID, reply fields, word counts for each lane, generation bit, status
   * - lane crossbar
     - ``clk_div2``
     - request and response buses to the eight lanes, registered at both ends, one request stream a lane in arrival order
   * - read-reply buffer
     - ``clk_div2``
     - two SRAMs as 256 rows of 256 bits, seven regions of 36 rows, written only in whole 128-bit macro rows
   * - reply builder
     - ``clk_div4``
     - reply header, status, data and CRC-8, replies in arrival order
   * - staging-memory port
     - ``clk_div2``
     - 32-byte rows with byte enables, posted writes, read responses in order
   * - slot model and window
     - ``clk_div2``, counter on ``clk_core``
     - two SRAMs (2,048 steps by 32 banks), read ahead of the schedule step, occupancy window to each lane
   * - registers
     - ``clk_fab``
     - AHB-Lite slave, configuration, status, counters, handshakes to the divided domain
   * - clocks and resets
     - ``clk_core``
     - divider, clock muxes, reset synchronizers, all behind wrappers

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - spine gearbox
     - ``clk_div2`` and ``clk_core``
     - request beats in, response beats out as aligned bank pairs, window bits across, phase-known synchronous transfer
   * - host request queue
     - ``clk_core``
     - ``QUEUE_DEPTH`` entries of one word each, age and same-word dependency matrices
   * - slot predictor
     - ``clk_core``
     - 16-step by 4-bank window, picks the oldest issuable entry for each bank a few cycles ahead of its step
   * - coherence check
     - ``clk_core``
     - same-word host and design accesses in one cycle, merge and forwarding
   * - bank-port merge
     - ``clk_core``
     - input registers at the pins, merge, output registers at the pins, latency 2 cycles

A beat with both words of a pair becomes two queue entries. When the
design touches a bank in the step that the lane picked for a host word,
the coherence check applies the outcome table in *Ratline-BDE interface*,
section Host and design on one word. In short, two writes of the same
word merge with the design's bytes winning, two reads of the same word
share one read, a full-word design write forwards its data to a host read
of that word, and any other collision sends the host word back to the
queue to retry.

The lane has one loop that must close in a single ``clk_core`` cycle. The
queue select reads registered ready bits and age rows, the slot pick
chooses an entry, and the pending-write update writes those bits back. A
picked entry stays valid and keeps blocking its same-word successors until
the registered merge outcome confirms its slot. Its dependency column is
cleared only on that commit and is set again on a retry. Without this
rule a younger write to the same word could reach the bank before an older
one that lost its slot.

Memories
--------

The six SRAMs are ``fakeram_256x128`` macros from the ASAP7 platform, each
behind the ``bde_sram_256x128`` wrapper. All of them run on ``clk_div2``.

.. list-table::
   :header-rows: 1

   * - Use
     - Macros
     - Organisation
   * - verified-write buffer
     - 2
     - 256 rows of 256 bits (8 KiB), a 32-byte row across both macros
   * - read-reply buffer
     - 2
     - 256 rows of 256 bits, bank pair 0 in macro 0 and pair 1 in macro 1
   * - slot model
     - 2
     - 512 rows of 128 bits (65,536 bits, 2,048 steps by 32 banks), four steps a row, even rows in macro 0 and odd rows in macro 1

The macro has no write mask, and each write replaces a whole 128-bit row.
This is why the lanes return read words as aligned bank pairs (a partner
word that the read did not ask for comes back as filler), and why host
writes to the slot model are read-modify-write. The window uses one read in
four cycles of each slot-model macro, and host accesses use the other
three.

The kit has a typical view of the macro only. The constraints give it a
10% derate, and the figures below that rest on it are marked as
estimates.

Ports
-----

All ports, with their widths and meanings, are listed in *Ratline-BDE
interface*. This summary gives the sides and budgets that the floorplan and
constraints use. A budget is the share of the period taken outside the
block, measured from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Side
     - Outside budget
   * - ``bank_cl_*``, ``bank_mem_*``, ``bank_up``
     - ``clk_core``
     - lane outer edge (north or south at the top)
     - 0.61 ns in and out (65%)
   * - ``host_in_*``, ``host_out_*``
     - ``clk_div4``
     - west
     - 1.69 ns (45%)
   * - ``stg_req_*``, ``stg_rsp_*``
     - ``clk_div2``
     - east
     - 0.94 ns (50%)
   * - ``ahb_*``
     - ``clk_fab``
     - west
     - 1.0 ns (40%)
   * - ``sched_start``, ``host_phase``, ``host_up``
     - ``clk_core``
     - west
     - project's own
   * - ``rst_core_n``, ``rst_div_n``, ``rst_fab_n``
     - asynchronous
     - west
     - none
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``scan_clk``
     - west
     - project's own
   * - ``stg_phase``, ``stg_up``
     - ``clk_core``
     - east
     - project's own

Each bank has 240 pins (a 14-bit address, 64-bit data, 8 byte enables and
two strobes in each direction, and 64 bits of read data). A lane has 960
bank pins and the top 7,680. The lane's inner-edge pins start with
``spine_`` and carry ``clk_div2`` data.

Design decisions
----------------

The first plan left some choices open. They are now fixed in *Ratline-BDE
interface* and ``bde_pkg``, for these reasons.

Seven buffer regions of 36 rows
   A transfer of 1,024 bytes that starts at the last byte of a row spans
   33 rows of 32 bytes. Seven such regions fit in the 256 rows of each
   buffer and eight do not. The rows are divided evenly between the seven
   (7 x 36 = 252 rows, four unused). A region is held from the header
   until the entry is freed, and fixed regions keep the buffer free of
   fragmentation.

Replies in arrival order
   The table is a ring that is allocated and freed in order. The reply
   builder then needs no arbitration, and the host sees replies in command
   order. The cost is that a slow transaction (for example a staging read
   held by ``stg_req_ready``) delays the replies behind it.

A length limit of 1,024 for all commands
   RMAP gives the verify buffer a separate overrun status (9). Reads and
   unverified writes pass through the same 1 KiB regions, and we give them
   the same limit and answer a longer command with status 10.

Posted staging writes
   The staging port has responses for reads only. A write row is complete
   when it is accepted. Read after write still holds, provided that the
   staging memory serves requests in the order it accepts them, which
   *Ratline-BDE integration notes* require.

``WINDOW_LEAD`` in ``bde_pkg``
   The lane's window is positional. It receives two steps of occupancy
   each ``clk_div2`` cycle and no step index. The slot model and the lane
   must therefore agree exactly on how far ahead the bits are, and
   ``WINDOW_LEAD`` (20) fixes that in one place. In the ``clk_div2`` cycle
   that begins with ``clk_core`` cycle *c*, the window bits carry steps
   *s(c)* + 20 and *s(c)* + 21, taken modulo ``SCHED_LENGTH``, where *s(c)*
   is the schedule step of cycle *c* at the pins. The 20 steps leave room
   for the lane's 16-step window and for the register stages between the
   slot model at the east end and each lane's window, which are the same
   for all lanes. Two steps arrive every ``clk_div2`` cycle, so the window
   keeps pace with the schedule.

``bank_up``
   After a core reset a cluster has no way to know when its lane takes
   strobes again, and the release is not a fixed number of cycles after
   the pin because of the joint-reset rule. Each lane drives a registered
   ``bank_up`` on its bank edge, and the top brings the eight out as
   ``bank_up[7:0]``.

``SCHED_LENGTH``
   A schedule shorter than 2,048 steps must wrap the read-ahead at its
   length, or the window carries steps that do not exist. The register
   holds 1 to 2,048 and other values are taken as 2,048. The wrap can fall
   inside a slot-model row, because the length need not be a multiple of
   four.

Floorplan
---------

The sizes and places below are those of the final layouts of release 1.1
as run 20 (*Rebuild and the 'tool:' rows again*) built them, read from
the final DEF of each level.
A rebuild that changes the top's clock trees keeps the outline and the
macro places, but it can move the top's own cells and change their count.

Lane
~~~~

The plan started from 24,000 instances at about 0.13 um\ :sup:`2`, which
at the starting utilization of 58% and a 3:2 ratio gave a 90 x 60 um lane.
The floorplan now sizes the lane from the synthesized netlist. Synthesis
gives 24,204 cells and 3,739.4 um\ :sup:`2` (0.154 um\ :sup:`2` a cell),
and the scan swap, which replaces each flop by its larger scan twin, brings
this to 4,232.7 um\ :sup:`2`. Divided by 0.58 and fitted at 3:2 to the
site and row grid, that is a core of 104.652 x 69.930 um (259 rows, 7,318
um\ :sup:`2`). With 1.08 um on each side the die is 106.812 x 72.090 um
(7,700 um\ :sup:`2`), and the 106.812 um edge faces the cluster. The core
starts at 57.8%, and the routed lane's 5,075.3 um\ :sup:`2` of cells,
taps and fill aside, fill 69% of it (lane sign-off of run 19).

The bank edge carries 961 pins (960 bank signals and ``bank_up``) at the
die boundary. Of these, 550 are on M3, mostly 0.216 um (six tracks)
apart, and 411 on M5, 0.192 or 0.240 um (four or five tracks) apart, with
gaps at the M5 straps. The port registers sit in the rows right behind them. The
opposite edge carries the 334 spine signals, both clocks, both resets and
the 17 scan pins, 355 pins in all on M3 and M5.

Top
~~~

The die follows from the lane outline. Four lanes sit in a row with 12 um
channels between them and 24 um at each end, so the die is 4 x 106.812 + 3
x 12 + 2 x 24 = 511.248 um wide. Its height is the larger of half the width
and two lanes plus a 102 um spine, which holds the 84 um SRAMs upright with
9 um above and below. Half the width is larger, so the die is 511.248 x
255.624 um (130,687 um\ :sup:`2`, 2:1) and the spine is 255.624 - 2 x
72.090 = 111.444 um high. The plan's 90 x 60 um lane gave 444 x 222 um by
the same rules.

Lanes 0 to 3 are placed on the north edge in R0 with their bank pins up,
and lanes 4 to 7 on the south edge in MX with their bank pins down, from
west to east. Macros are placed on a 0.432 um grid, the least common
multiple of the site width and the M3, M4 and M5 pitches, which rounds the
lane pitch down to 118.800 um. The channels are therefore 11.988 um wide,
and the lane rows leave 23.760 um at the west end and 24.276 um at the east
end.

.. list-table:: Lanes, lower-left corner of the placed outline
   :header-rows: 1

   * - Lanes
     - x (um)
     - y (um)
     - Orientation
     - Bank edge
   * - ``u_lane0`` to ``u_lane3``
     - 23.760, 142.560, 261.360, 380.160
     - 183.534
     - R0
     - north
   * - ``u_lane4`` to ``u_lane7``
     - 23.760, 142.560, 261.360, 380.160
     - 0
     - MX
     - south

The four host-side SRAMs sit at the west end beside the parser and reply
builder. The two slot-model SRAMs sit at the east end of the spine, past
the last crossbar tap, where only the staging buses run past them. At the
centre they would leave about 1,850 horizontal tracks for about 1,750
crossbar and staging wires. Every SRAM stands upright at y = 86.400 um,
14.310 um above the south lane row and 13.134 um below the north one, with
its pins facing west and at least 18.272 um in front of it for its
registers and hold buffers. The west group starts 35.856 um in, so that the
parser and the reply builder fit in front of it. The east pair ends
8.096 um short of the east edge, so that the staging pins there keep a way
into the spine on M2 and M4.

.. list-table:: SRAMs, lower-left corner, all in R0
   :header-rows: 1

   * - Instance (below ``u_engine``)
     - Unit
     - x (um)
   * - ``u_reply_buffer.g_macro[0].u_sram.u_macro``
     - read-reply buffer
     - 35.856
   * - ``u_reply_buffer.g_macro[1].u_sram.u_macro``
     - read-reply buffer
     - 70.848
   * - ``u_write_buffer.u_sram_high.u_macro``
     - verified-write buffer
     - 105.840
   * - ``u_write_buffer.u_sram_low.u_macro``
     - verified-write buffer
     - 140.832
   * - ``u_slot_model.u_sram_even.u_macro``
     - slot model
     - 451.440
   * - ``u_slot_model.u_sram_odd.u_macro``
     - slot model
     - 486.432

The window runs west along the spine with the same number of register
stages to each lane, and ``WINDOW_LEAD`` covers them. The crossbar has a
register stage at each lane. As placed, the reply builder and the register
block sit at the west edge in front of the SRAMs, the parser and the write
buffer's logic around the west SRAMs, the transaction table just east of
them, the read-reply buffer's logic by the north lanes near the middle, the
crossbar along both lane rows, and the staging port and the slot model in
the east half. The picture, which ``make unit-picture``
draws from the final DEF, shows each unit's cells in its own colour.

.. image:: ../runs/bde_units.png
   :alt: Placed top with the lanes, the SRAMs and the top's cells by unit

Lanes route M1 to M6 and the top M1 to M7, and M8 and M9 carry power. As
built, the signal wires use M2 to M6 in the lane and M2 to M7 in the top.

Size of the top's own logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We planned on 17,000 instances of the top's own logic, about 2,210
um\ :sup:`2` at 0.13 um\ :sup:`2` each. Synthesis of the frozen RTL gives
32,691 cells (4,596.4 um\ :sup:`2`), placement and its repair make them
60,699, and the final layout has 60,097 standard cells (7,529.2
um\ :sup:`2`), besides the 8 lanes, the 6 SRAMs, 12,831 taps and end caps
and 1,561,366 fill cells. The table counts them by unit, with the taps and
fill after the total. A register belongs to the unit in its name. The
synthesized gates have no hierarchical names, so each gate or buffer is
counted with the unit that most of the cells it drives belong to, or
failing that most of its drivers, which puts logic with the registers it
feeds. Added buffers and the clock tree are counted by the names the
layout flow gives them.

.. list-table:: Top's own cells by unit, final top of run 20 (``make unit-picture``)
   :header-rows: 1

   * - Unit
     - Cells after synthesis
     - Cells, final
     - Registers
     - Area, final (um\ :sup:`2`)
   * - ``u_engine.u_parser``
     - 3,210
     - 3,221
     - 724
     - 528.9
   * - ``u_engine.u_table``
     - 3,462
     - 3,449
     - 547
     - 477.1
   * - ``u_engine.u_dispatcher``
     - 954
     - 954
     - 235
     - 158.2
   * - ``u_engine.u_write_buffer``
     - 1,573
     - 1,570
     - 0
     - 180.2
   * - ``u_engine.u_crossbar``
     - 10,193
     - 10,192
     - 2,830
     - 1,696.6
   * - ``u_engine.u_slot_model``
     - 3,793
     - 3,786
     - 905
     - 623.3
   * - ``u_engine.u_staging``
     - 1,476
     - 1,482
     - 652
     - 306.9
   * - ``u_engine.u_reply_buffer``
     - 1,809
     - 1,815
     - 8
     - 231.4
   * - ``u_engine.u_reply_builder``
     - 5,117
     - 5,112
     - 642
     - 740.8
   * - ``u_engine``, outside the units above
     - 5
     - 5
     - 2
     - 0.9
   * - ``u_registers``
     - 936
     - 937
     - 228
     - 145.9
   * - ``u_resets``
     - 127
     - 118
     - 65
     - 26.4
   * - ``u_clocks``
     - 36
     - 38
     - 9
     - 6.2
   * - repair buffers
     - 0
     - 20,606
     - 0
     - 1,753.7
   * - hold buffers
     - 0
     - 5,338
     - 0
     - 452.5
   * - clock tree
     - 0
     - 658
     - 0
     - 132.3
   * - port buffers
     - 0
     - 816
     - 0
     - 67.7
   * - all
     - 32,691
     - 60,097
     - 6,847
     - 7,529.2
   * - taps and end caps
     - 0
     - 12,831
     - 0
     - 374.2
   * - fill
     - 0
     - 1,561,366
     - 0
     - 45,201.4

The logic itself is nearly twice the estimate. The size round of run 5
(*Top's own logic: size round*) took the first synthesis from 51,515 cells
down to about 32,600 and named what remains. The crossbar registers every
lane bus at both ends of the spine, about 2,600 flops, and is 10,193 cells,
nearly a third of the top. Each of the 6,847 registers also brings an
inverter, because the kit's flops have an inverted output only, and
synthesis uses 7,469 of the smallest inverter. The estimate counted none
of the cells that the layout adds. There are 27,418 of them after
routing, most of them repair buffers on the long spine buses (20,606).
The 5,338 hold buffers come from hold repair in both modes at SS and FF.
The logic itself ends 12 cells smaller than synthesis left it. The
average cell is 0.125 um\ :sup:`2`, close to the 0.13 assumed, so the area
grows with the count.

The top's own cells take 13% of the 56,975 um\ :sup:`2` spine. With the
six SRAMs (8,427 um\ :sup:`2`) they fill 23% of the 69,087
um\ :sup:`2` outside the lanes. The spine's size is still set by the 2:1
outline and the SRAM height, not by the top's logic, and we leave it at
that rather than pad it.

Bank-port budget
----------------

The cluster launches late from its instruction memory and samples early,
so it takes 610 ps of the 937.5 ps cycle on each side of the lane. Inside
the lane each bank-port signal meets one register at the pin. The table
gives what is left for the wire between pin and register, the register's
setup or clock-to-output time, and the register clock's offset from the
mean arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Setup uncertainty
     - Left inside
   * - pin to input register
     - 937.5 ps
     - 610 ps
     - 28.1 ps
     - 299.4 ps
   * - input register, merge, output register
     - 937.5 ps
     - 0
     - 28.1 ps
     - 909.4 ps
   * - output register to pin
     - 937.5 ps
     - 610 ps
     - 28.1 ps
     - 299.4 ps

At each pin, 610 + 28.1 + 299.4 = 937.5 ps. The port registers' clock
must stay within 30 ps of the mean arrival at every corner, which leaves
about 270 ps for wire and register, before the 5% OCV derate. The merge
has a whole cycle between its two registers. An access goes from
``bank_cl_*`` to ``bank_mem_*`` in 2 cycles, against the 4 that the
cluster's compiler allows.

Hold needs a window of its own. The bank ports lie on the lane pins at the
die edge, so the top can't add delay on a bank net, and the reference
register for the top's port budgets sits about 600 ps down a different
tree from the lane's port registers. The 5% derates over both trees cost
about 35 ps more setup at SS and 15 to 25 ps more hold at FF than inside the
lane alone. The lane therefore times its bank inputs with a hold budget of
-20 ps and its outputs with -37 ps instead of 0, and its hold repair adds
the delay. Each picosecond of hold margin at FF costs about 1.9 ps of setup
at SS, so the window is narrow on both sides, and the split between inputs
and outputs follows the top's own timing.

Clock trees
-----------

Insertion delay is measured from the ``clk_core`` port at the SS sign-off
corner. It is 595 ps to ``clk_core`` flops and 714 ps to divided-clock
flops, including the divider's delay, with the mean of each within 5%.
These match the clusters. A natural ASAP7 tree is about 300 ps, and the
rest is added as delay at the root. Skew within each domain is at most 100
ps at all corners, and the bank-port registers are held within 30 ps of the
mean. The top balances each lane clock pin with the mean latency of the
lane's port registers behind it, which the lane writes beside its Liberty
views, because the Liberty model gives only the earliest and latest
register. The top's root delays are SLVT buffers, whose delay scales from
SS to FF about as much as the lane's trees do, so that lanes and top stay
aligned at FF too. The tree stage times its root delays on estimated
wires, which read the routed lane pins about 75 ps and the top's registers
about 55 ps late at SS, so a first ECO round on the routed and extracted
top measures each branch again and adds the root delay that it still
lacks.

The divided clocks sit 714 - 595 = 119 ps later than ``clk_core``, which is
more than the 100 ps allowed between the two ends of a crossing. The
crossing registers are therefore placed on separate branches. The
core-side crossing flops are clocked late in their domain's band and the
divided-side ones early, so that each crossing pair is within 100 ps. For
example, core-side crossing flops at 640 ps and divided-side ones at
670 ps leave 30 ps between them and stay within 50 ps of their
domain's mean.

The targets are stated at SS because the gap scales with the tree. A tree
built to 595 ps at TT is about 845 ps at SS (a BUFx4f is 43.6 ps at SS
against 30.7 ps at TT), and the 119 ps gap grows to about 170 ps, so
crossing pairs sized at TT would miss 100 ps at SS. Insertion and skew are
also reported at TT and FF. The project's scripts report insertion,
skew, and each crossing's worst slack and inter-clock skew, at both levels
and flat.

The divider makes each divided clock by gating ``clk_core`` with an AND
gate, whose enable flop changes on the falling edge. Its reset stages,
joint-reset flag and two counter bits are ordinary ``clk_core`` registers
on the register tree. Its two phase flags and four falling-edge flops (the
two enables and two flops of ``clk_div4`` history, which hold an enable low
within a period of the last edge) sit on a branch of their own, aimed 190 ps after the AND gates at SS
(``phase_delay`` in ``flow/top/clock_targets.tcl``). An enable must change
while its gate's ``clk_core`` is low. From the enable flop's falling edge
to the gate's next rising edge there is half a period (468.75 ps), less the
flop's clock-to-output (113 ps at SS), the uncertainty and the derates. On
the register tree, some 600 ps down, the enables would miss that by about
300 ps. The phase flags share their branch because the enables take the
flags half a cycle later, and no branch between the gates and the register
tree served both ends of that half cycle in a trial build (runs/16). The
flags take the counter from the register tree a cycle later, with hundreds
of ps to spare. The port budgets count from the mean arrival over every
``clk_core`` register of the top, and the six early flops pull that mean
by about a third of what the divider's nine flops did when all of them
sat at the clock root.

Clock gating
------------

Release 1.1 gated no clock. Its sign-off measured the lane at 15.22 mW on
the bench's workload (registers 8.85, clock tree 3.76, combinational logic
2.61, leakage 0.09 of that) and the engine at 160.0 mW. Of the lane's 6,767
registers, 4,145 were enable registers: a flop clocked every cycle behind a
multiplexer that feeds back its own value. At the top, 5,771 of about 6,850
were. Release 1.2 gates them.

**Where the gates come from.** Synthesis turns each set of enable registers
that share an enable into an integrated clock gate of the kit
(``ICGx2_ASAP7_75t_R``; ``_SL`` in the lane, see below), at most 16 bits a
gate, and drops their multiplexers. The RTL text is unchanged: its enables
are the gates' enables, so the equivalence checks of the netlists against
the RTL and against each other prove each gate as the enable it replaces,
and no cycle can change. Synthesis leaves a set ungated where its enable is
late or untimed or the set is too small to pay (lane: 352 and 30 bits).
The queue select, slot pick and pending-write update loop is among the late
ones and keeps its multiplexers.

**What is not gated, on purpose.** The registers at the lane's bank and
spine ports (``design_*``, ``bank_mem_*``, ``return_data``, the gearbox's
``input_beat``, ``window_bits`` and ``spine_*``) and the top's staging
request registers (``stg_req_*``, ``request_*``) stay on the free-running
tree. Their clock arrival then rests on the same cells as in release 1.1,
and the bank-port windows and the bank-register offsets don't depend on a
gate's delay. The staging request registers also spread over 200 um, too
far for one gate.

**Enable activity on the workload.** ``scripts/gating_report.py`` follows
each register's clock back to a gate and reads the gate's output toggle
rate from the activity that the power check of sign-off annotated, as a
share of its clock's cycles. For the lane of run 21
(``make gating-report``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable registers
     - Gated
     - Gates
     - Open, mean over gated bits
     - Open, most of one gate
   * - request queue
     - 2,669
     - 1,584
     - 1,568
     - 112
     - 6.25%
     - 82.9%
   * - collector
     - 1,184
     - 1,168
     - 1,160
     - 80
     - 0.05%
     - 0.21%
   * - bank-port merge
     - 1,549
     - 512
     - 512
     - 32
     - below 0.01%
     - below 0.01%
   * - gearbox
     - 1,029
     - 683
     - 179
     - 12
     - 1.03%
     - 1.03%
   * - response
     - 198
     - 198
     - 196
     - 15
     - 13.8%
     - 100%
   * - predictor, coherence, resets
     - 138
     - 0
     - 0
     - 0
     - 
     - 
   * - lane
     - 6,767
     - 4,145
     - 3,615
     - 251
     - 3.53%
     - 100%

The bank-port merge's forwarding registers (512) load only on a full-word
design write beside a host read of that word, which the workload has almost
never. The gearbox's 504 ungated enable bits are its spine-port registers.
The response gates that are open every cycle hold the offer's valid flags,
which the workload keeps busy.

At the top, 197 gates serve 3,004 of the 5,771 enable registers, open
13.9% of cycles on the mean (run 21): the crossbar's request side (1,611
of 1,622 bits, open 3.0%), the slot model (661 of 670, 10.7%), the parser
(256 of 441, 15.2%), the dispatcher (132 of 133, 4.0%) and part of the
register block (88 of 213). The transaction table's 256 gated bits are
open 99.5% of cycles and gain nothing. Synthesis left the crossbar's
eight response sides (146 enable bits each), the reply builder (607) and
the staging port (392) with their multiplexers: their enables are late or
untimed, or, for the staging request registers, excepted.

**Test enable.** Each gate's test enable is joined to ``scan_en`` by the
layout's scan step, so every gated flop takes its clock in mode ``shift``
and the chains keep their flops and lengths (the lane's 6,767 flops on its
eight chains as before). Synthesis ties the pin low, and the scan step
moves it.

**Gates in the clock trees.** In the lane the gates are sinks of the
register tree, and the tree builder hangs a branch of its own under each
gate and balances it against the free flops. That branch's root buffer
made the RVT tree's mean insertion at SS 226 ps, against 195 ps ungated,
more than the top's clk_core target leaves room for (the top can't bring
its branches to the lane pins any sooner). The lane tree and its gates are
therefore SLVT: mean insertion 136 ps at SS, and since every cell on a lane
clock path is of one flavour, gated and free flops scale alike from SS to
FF. With RVT gates in an SLVT tree the free bank registers came 11 ps early
at SS and 8 ps late at FF against the mean, which closed the bank windows.
At the top, 197 gates (ICGx4 in layout) drive their flops directly as
sinks of the register trees. The 15 whose flops spread over more than 50
um (the crossbar's buses to the lanes, the dispatcher) get a tree of their
own, which the tree builder does not balance; each such gate takes its
clock from one level higher up the register tree at a time until its flops
are within 15 ps of their clock's mean (46 moves in run 21).

The clock targets of the flat engine stand (``make clock-report``, run 21)
but one: clk_core insertion 608.9 ps at SS (565 to 625), clk_div2 696.1 ps
and clk_div4 692.2 ps (678 to 750), every domain's skew within 100 ps at
SS, TT and FF, and the 7,688 bank-port registers within 11.7, 8.1 and 6.7
ps of the clk_core mean at SS, TT and FF. The top's own clk_div2 to
clk_core crossing pairs (14) reach -119.0 ps at SS, over the 100 ps
allowed. The top's clk_core target moved from 617 to 607 ps so that the
flat mean stays in its band, since the lanes' gated and crossing flops come
after their port registers; the wider gap to the divided target is what
these pairs miss by. Aiming only the top's own registers at 617 ps passed
them but lifted the flat mean to 632 ps. This is open.

**Enable timing.** Each gate's enable is timed as a clock-gating check,
which sign-off's slack check includes. The worst enable path of the lane
runs from ``u_gearbox.div_reset_core`` to a gate's enable with 261.8 ps to
spare at SS (run 21, mode func): a gate sits 88 ps into the tree and needs
its enable 43.5 ps ahead of its clock. The one-cycle queue loop keeps its
multiplexers; its worst endpoint has 76.1 ps at SS against 89.0 ps in
release 1.1 (same SDC), so it lost 13 ps to the new tree, and is still the
lane's margin of record.

**Transition and fanout limits.** Both modes of both levels set
``set_max_transition`` 200 ps on data, 80 ps on clock paths, and
``set_max_fanout`` 32, and sign-off checks them. The ungated release 1.1
lane reached 226 ps and a fanout of 43 at SS; Liberty's own limit (320 ps)
had let that pass. The layouts are repaired to them.

Power
-----

The lane has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
The top has an M8 and M9 mesh that steps down to the lane M6 pins and the
SRAM M4 pins, and its signals route up to M7.

Static IR drop is limited to 3% per rail. The drops of the two levels add,
so the budget is split into 1% inside the lane, measured from its M6 pins,
and 2% in the top, from the mesh down to the lane and SRAM pins. Each SRAM
is taken at 3 mW (estimate, typical-only model). In the top's analysis
each lane is a macro that draws its workload power at its M6 pins. The
top's sign-off configuration therefore gets a ``bde_lane`` entry in
``[power] macro_mw`` beside the SRAM entry, taken from the lane's power on
the workload run, and the mesh is sized for eight of them.

Scan
----

All flops are scan flops except the reset synchronizers and the divider.
A chain stays inside one clock tree and holds at most 1,000 flops. Each
lane has 8 chains for up to 8,000 flops. The top's own logic came out of
its first synthesis with about 10,000 flops (9,919 in run 5), mostly on
``clk_div2``, so it has 16 chains. That gives 8 x 8 + 16 = 80 chains, on
``scan_in[79:0]`` and ``scan_out[79:0]``, with lane *k* chain *j* at index
8\ *k* + *j* and the top's chains at 64 to 79. The chains are stitched by
the layout flow, and the RTL ties the scan outputs low. ``scan_en`` gets a
buffer tree.

As built, each lane's 6,767 flops are all on its chains, seven on
``clk_core`` (845 to 847 flops) and one on ``clk_div2`` (840). The top has
6,847 registers, and the 15 of the divider and the reset synchronizers are
on no chain. Its other 6,832 make one chain on ``clk_core`` (50 flops),
eleven on ``clk_div2`` (471 to 474), three on ``clk_div4`` (482 to 484)
and one on ``clk_fab`` (121), from the stitch of the final layouts of run
17.

Throughput
----------

The throughput target is set by 256-byte verified writes spread over the
lanes. Such a packet is 16 header bytes, 256 data bytes and one CRC byte,
273 bytes or 9 beats. At line rate one write completes every 9
``clk_div4`` cycles, which is 36 ``clk_core`` cycles. The stages keep up
as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work for one write
     - Time available
   * - packet parser
     - 9 beats, one a ``clk_div4`` cycle
     - 9 ``clk_div4`` cycles
   * - verified-write buffer
     - 8 or 9 rows written and read, one each a ``clk_div4`` cycle
     - 9 ``clk_div4`` cycles
   * - crossbar
     - 16 beats (17 when unaligned), one a ``clk_div2`` cycle, 32 or 34 ``clk_core`` cycles
     - 36 ``clk_core`` cycles
   * - each lane
     - 4 words, one for each bank, with each bank free one step in four, 4 to 8 ``clk_core`` cycles
     - 36 ``clk_core`` cycles
   * - buffer regions
     - a region held from header to free, seven regions
     - 7 x 36 = 252 ``clk_core`` cycles from header to free

The parser and the buffer run exactly at line rate and the crossbar
nearly so, while a lane needs at most 8 of its 36 cycles. A write may hold
its region for up to 252 ``clk_core`` cycles (about 236 ns) from its header
until its entry is freed before the seven regions slow the stream. The
table's 32 entries are not a limit here.

The queue depth, ``QUEUE_DEPTH``, is
planned at 16 entries a lane (four writes' worth of words), and anything
from 8 to 24 is accepted. It is set at the first full synthesis to the
value that comes nearest 24,000 instances a lane.

The workload run of the testbench sends at least 64 back-to-back 256-byte
writes with each bank free one step in four, and prints
``FIGURE div4_cycles_per_write N``, measured between the first and the
last completion. The specification's limit is 9.0.

Verification
------------

This specification, *Ratline-BDE interface* and a reference model come
before the RTL. A self-checking top-level testbench is written from the
interface document by someone other than the RTL's author, and runs in the
simulator and in Verilator. Its runs cover normal traffic in each space,
the same-word outcomes, errors, backpressure, each reset alone in
mid-traffic with an access in the first cycle after it ends, and the
workload. Each finding of the design review has a test or run against it,
listed in *Ratline-BDE design review*.

Two Murphi models run under ``make model``, outside CI. The message model
holds the host, the transaction table, the lanes, retries and the resets,
and checks ownership, data, order and deadlock. The lane pipeline model
follows the queue, select, slot pick, update and coherence check cycle by
cycle, with only the stalls and bypasses stated above. Each counterexample
becomes a directed test.

The project's scripts cover a scan shift simulation through all
chains, a four-state simulation in which no control output is unknown after
reset, flat timing across the two levels, the clock report above, and a
check of the placed design against the floorplan and scan targets. The
rest is judged by the sign-off command with the specification's limits.

Figures measured on the built design, such as cell counts, slack, skew,
power and IR drop, are recorded in ``runs/`` and summarized in the README.
In this document only the cell counts and the sizes and places of
sections Floorplan and Scan are measured, on the final layouts of run 20
and their synthesis. Every other figure is a target or an estimate.
