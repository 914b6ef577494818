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
places eight times. We plan on about 24,000 instances a lane and 17,000 of
the top's own, 209,000 in all, and six ``fakeram_256x128`` SRAMs. What is
seen at the ports and registers, packet formats, outcomes and resets
included, is given in *Ratline-BDE interface*, and a testbench is written
from that document. This one explains how the block is built and why.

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
  divider is cleared once at the start of this joint reset and then keeps
  running, because the lanes' divided side resets synchronously and needs
  ``clk_div2`` edges. The core domain's internal reset is held until the
  divided reset has reached and cleared every lane.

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

Lane
~~~~

The lane outline comes from the planned size. 24,000 instances at about
0.13 um\ :sup:`2` give 3,100 um\ :sup:`2` of cells, and at the starting
utilization of 58% that is 5,400 um\ :sup:`2`. With the 3:2 ratio this is
a 90 x 60 um lane, and the 90 um edge faces the cluster. The outline is
reset from the first synthesis and rounded to the row and site grid.

The bank edge carries 961 pins (960 bank signals and ``bank_up``). They are
placed on M3 and M5 at the die boundary, about 480 on each layer. That is
a pitch of about 0.19 um on each layer, or five M3 tracks and four M5
tracks. The port registers sit in the rows right behind them. The 334 spine
signals go on the opposite edge.

Top
~~~

The top is 444 x 222 um (2:1). Four lanes are placed on the north edge in
R0 with their bank pins up, and four on the south edge in MX with their
bank pins down. With 12 um channels the lane row is 4 x 90 + 3 x 12 =
396 um, which leaves 24 um at each end. The spine between the two rows is
222 - 2 x 60 = 102 um high, which fits the 84 um tall SRAMs upright with
18 um to spare.

The four host-side SRAMs sit at the west end beside the parser and reply
builder. The two slot-model SRAMs sit at the east end of the spine, past
the last crossbar tap, where only the staging buses run past them. At the
centre they would leave about 1,850 horizontal tracks for about 1,750
crossbar and staging wires. The window runs west along the spine with the
same number of register stages to each lane, and ``WINDOW_LEAD`` covers
them. The staging port logic sits in the east margin, and the crossbar has
a register stage at each lane.

The top's own cells are about 17,000 x 0.13 = 2,210 um\ :sup:`2`
(estimate), which is about 5% of the 45,288 um\ :sup:`2` spine. The six
SRAMs add 6 x 16.72 x 84 = 8,427 um\ :sup:`2`. Taken over all the area
outside the lanes (55,368 um\ :sup:`2`), cells and SRAMs fill about 19%.
The spine's size is set by the 2:1 outline and the SRAM height, not by the
top's logic, and we leave it at that rather than pad it.

Lanes route M1 to M6 and the top M1 to M7. M8 and M9 carry power.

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
its first synthesis with about 11,000 flops, mostly on ``clk_div2``, so it
has 16 chains. That gives 8 x 8 + 16 = 80 chains, on ``scan_in[79:0]`` and
``scan_out[79:0]``, with lane *k* chain *j* at index 8\ *k* + *j* and the
top's chains at 64 to 79. The chains are stitched by the layout flow, and
the RTL ties the scan outputs low. ``scan_en`` gets a buffer tree.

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
None of the figures in this document has been measured yet.
