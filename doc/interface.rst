Ratline-BDE interface
=====================

Ratline-BDE takes remote memory access (RMAP) command packets from the host
on a 256-bit stream, carries out the reads and writes they ask for on the
emulated design's memory banks, the slot model or the staging memory, and
returns reply packets on a second stream. This document gives what can be
seen at the ports and registers of the top (``bde``) and of the lane
partition (``bde_lane``). It is written so that a testbench can be built
from it alone.

All signals are active high unless the name ends in ``_n``. Every vector is
little-endian (bit 0 is the least significant bit). Byte 0 of a 256-bit beat
is ``data[7:0]``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - (clock)
     - west
     - 1.0667 GHz core clock; also the scan clock in mode ``shift``
   * - ``clk_fab``
     - in
     - 1
     - (clock)
     - west
     - 400 MHz fabric clock, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - reset of the clk_core domain
   * - ``rst_div_n``
     - in
     - 1
     - async
     - west
     - reset of the clk_div2 and clk_div4 domain
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - west
     - reset of the clk_fab domain
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - high in mode ``shift``: ``clk_core`` drives every flop
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - shift enable
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - in, out
     - 80
     - scan_clk
     - west
     - chains 0 to 63 are lane ``k`` chain ``j`` at index ``8k+j``; 64 to 79 are the top's own
   * - ``host_in_data[255:0]``
     - in
     - 256
     - clk_div4
     - west
     - command packet bytes
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1, 1
     - clk_div4
     - west
     - a beat moves when both are high
   * - ``host_in_last``
     - in
     - 1
     - clk_div4
     - west
     - last beat of a packet
   * - ``host_in_bytes[5:0]``
     - in
     - 6
     - clk_div4
     - west
     - bytes in the beat, 1 to 32; must be 32 unless ``host_in_last``
   * - ``host_out_data[255:0]``, ``host_out_valid``, ``host_out_ready``, ``host_out_last``, ``host_out_bytes[5:0]``
     - out, out, in, out, out
     -
     - clk_div4
     - west
     - reply packets, with the same rules
   * - ``stg_req_data[255:0]``
     - out
     - 256
     - clk_div2
     - east
     - write data of one 32-byte row
   * - ``stg_req_be[31:0]``
     - out
     - 32
     - clk_div2
     - east
     - byte enables of a write
   * - ``stg_req_addr[32:0]``
     - out
     - 33
     - clk_div2
     - east
     - row address (byte address bits 37 to 5)
   * - ``stg_req_write``, ``stg_req_valid``, ``stg_req_ready``
     - out, out, in
     - 1
     - clk_div2
     - east
     - one request a transfer
   * - ``stg_rsp_data[255:0]``, ``stg_rsp_valid``, ``stg_rsp_ready``
     - in, in, out
     -
     - clk_div2
     - east
     - one response for each read request, in request order
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk_fab
     - west
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk_fab
     - west
     - AHB-Lite slave outputs
   * - ``sched_start``
     - in
     - 1
     - clk_core
     - west
     - the cycle in which it is high is schedule step 0
   * - ``host_phase``
     - out
     - 1
     - clk_core
     - west
     - high in the clk_core cycle that ends with a clk_div4 rising edge
   * - ``stg_phase``
     - out
     - 1
     - clk_core
     - east
     - high in the clk_core cycle that ends with a clk_div2 rising edge
   * - ``host_up``, ``stg_up``
     - out
     - 1
     - clk_core
     - west, east
     - low while the divided domain is in reset, and from the first edge of a joint reset
   * - ``bank_up[7:0]``
     - out
     - 8
     - clk_core
     - lane edge
     - lane ``k`` accepts cluster strobes; the clusters stay idle while it is low
   * - ``bank_cl_addr[447:0]``, ``bank_cl_wdata[2047:0]``, ``bank_cl_be[255:0]``, ``bank_cl_rd[31:0]``, ``bank_cl_wr[31:0]``
     - in
     - 14, 64, 8, 1, 1 a bank
     - clk_core
     - lane edge
     - the cluster's access to bank ``b`` (lane ``b/4``, bank ``b%4``)
   * - ``bank_mem_addr[447:0]``, ``bank_mem_wdata[2047:0]``, ``bank_mem_be[255:0]``, ``bank_mem_rd[31:0]``, ``bank_mem_wr[31:0]``
     - out
     - 14, 64, 8, 1, 1 a bank
     - clk_core
     - lane edge
     - the merged access to bank ``b``
   * - ``bank_mem_rdata[2047:0]``
     - in
     - 64 a bank
     - clk_core
     - lane edge
     - read data, ``BANK_READ_LATENCY`` (2) cycles after ``bank_mem_rd``

Once ``host_out_valid`` or ``stg_req_valid`` is high, it and its beat stay
unchanged until the beat moves. The host must do the same on the command
stream: once ``host_in_valid`` is high, it and ``host_in_data``,
``host_in_last`` and ``host_in_bytes`` stay unchanged until the beat is
taken.

The cluster takes its read data straight from the bank. The same bank
output is wired to ``bank_mem_rdata``, from which the lane takes the data of
host reads.

Bank ``b`` uses bits ``[14b+13:14b]`` of the address buses, ``[64b+63:64b]``
of the data buses, ``[8b+7:8b]`` of the byte enables and bit ``b`` of the
strobes. A strobe and its address, data and enables are valid in the same
cycle. ``bank_cl_rd`` and ``bank_cl_wr`` are never high together.

Lane ports
----------

The lane has the same bank ports for its four banks (``bank_cl_addr[55:0]``
and so on, ``bank_up``), and these others:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_div2``
     - in
     - 1
     - (clock)
     - core clock and the divided clock, rising edges aligned
   * - ``rst_core_n``, ``rst_div2_n``
     - in
     - 1
     - clk_core, clk_div2
     - synchronous resets, already re-timed by the top
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     -
     - scan_clk
     - lane chains
   * - ``spine_req_valid``, ``spine_req_ready``
     - in, out
     - 1
     - clk_div2
     - one request beat moves when both are high
   * - ``spine_req_write``
     - in
     - 1
     - clk_div2
     - write (1) or read (0)
   * - ``spine_req_pair``
     - in
     - 1
     - clk_div2
     - banks 0 and 1 (0) or banks 2 and 3 (1)
   * - ``spine_req_index[13:0]``
     - in
     - 14
     - clk_div2
     - word index in the bank
   * - ``spine_req_mask[1:0]``
     - in
     - 2
     - clk_div2
     - which of the two words (bit 0: the even bank) belong to the request; never 0
   * - ``spine_req_be[15:0]``, ``spine_req_data[127:0]``
     - in
     -
     - clk_div2
     - write byte enables and data, even bank in the low half
   * - ``spine_req_tag[4:0]``, ``spine_req_gen``
     - in
     -
     - clk_div2
     - transaction table entry and its generation
   * - ``spine_req_row[7:0]``
     - in
     - 8
     - clk_div2
     - reply buffer row of a read; returned unchanged
   * - ``spine_rsp_valid``, ``spine_rsp_ready``
     - out, in
     - 1
     - clk_div2
     - one response beat moves when both are high
   * - ``spine_rsp_write``
     - out
     - 1
     - clk_div2
     - write acknowledgement (1) or read data (0)
   * - ``spine_rsp_pair``, ``spine_rsp_mask[1:0]``, ``spine_rsp_tag[4:0]``, ``spine_rsp_gen``
     - out
     -
     - clk_div2
     - as in the request; the mask gives the words acknowledged or returned
   * - ``spine_rsp_row[7:0]``
     - out
     - 8
     - clk_div2
     - the request's row in a read response, 0 in a write acknowledgement
   * - ``spine_rsp_data[127:0]``
     - out
     - 128
     - clk_div2
     - read data of the pair; a word outside the mask is filler
   * - ``spine_win_occ[7:0]``
     - in
     - 8
     - clk_div2
     - design occupancy of the lane's four banks in two consecutive future steps; bit *i* is bank *i* in the earlier step, bit *i*\ +4 bank *i* in the later step

A read request returns exactly one response beat, with the request's mask,
once every word in it has been read. A write request returns one
acknowledgement for each word (mask with one bit set) when that word has
been written to the bank. The lane never reorders two accesses to one word.
Accesses to different words may complete in any order. While
``spine_rsp_ready`` is low a response beat may be withdrawn or replaced;
each response still moves exactly once.

The lane's request queue holds 16 words, and its gearbox holds up to three
more request beats ahead of the queue. Outside a reset, a word leaves the
queue only once it has been written or read. A read beat also holds one of
``QUEUE_DEPTH``/2 read slots until its data is sent. With every step
forecast busy and no design access, the lane therefore takes exactly 19
one-word write beats, or 11 read beats, after which ``spine_req_ready``
stays low.

Address map
-----------

The 40-bit RMAP address is the extended address (bits 39 to 32) followed by
the 32-bit address. Bits 39 and 38 select the space.

.. list-table::
   :header-rows: 1

   * - ``addr[39:38]``
     - Space
     - Layout
   * - 00
     - design memory
     - byte ``addr[2:0]``, bank ``addr[4:3]``, lane ``addr[7:5]``, word index ``addr[21:8]``; ``addr[37:22]`` must be zero
   * - 01
     - slot model
     - 8 KiB at ``addr[12:0]``; ``addr[37:13]`` must be zero
   * - 10
     - staging memory
     - byte address ``addr[37:0]``, 32-byte rows
   * - 11
     - none
     - every command gets status 10

With this interleave, 256 consecutive bytes touch every bank of every lane
once. A command's whole range, ``addr`` to ``addr + length - 1``, must lie
inside its space, otherwise it gets status 10.

The slot model holds one bit for each of 2,048 schedule steps and 32 banks.
Step ``s`` of bank ``b`` (``b = 4 * lane + bank``) is bit ``b % 8`` of byte
``4s + b/8``. A one means that the design may use that bank in that step, so
the lanes don't plan a host access there. The model is cleared to zero only
by writes, so the host must load it before starting traffic that depends on
it.

Command packets
---------------

A packet is a run of beats ending with ``host_in_last``. The engine
implements the RMAP write and read commands with no reply address
(reply address length 0), which gives a 16-byte header, as in "RMAP
Protocol", SpaceWire Working Group, November 2004, slides "Long Direct Write
Command" and "Direct Reply".

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - target logical address, must equal register ``TARGET_ADDR``
   * - 1
     - protocol identifier, 0x01
   * - 2
     - instruction: bits 7:6 packet type (01 command), bit 5 write, bit 4 verify, bit 3 reply, bit 2 increment, bits 1:0 reply address length
   * - 3
     - key, must equal register ``KEY``
   * - 4
     - initiator logical address
   * - 5, 6
     - transaction ID, most significant byte first
   * - 7
     - extended address, ``addr[39:32]``
   * - 8 to 11
     - ``addr[31:0]``, most significant byte first
   * - 12 to 14
     - data length in bytes, most significant byte first
   * - 15
     - header CRC over bytes 0 to 14
   * - 16 to 16+N-1
     - write data (writes only), byte ``i`` goes to ``addr + i``
   * - 16+N
     - data CRC over the data bytes (writes only)

A write packet ends exactly at its data CRC byte, and a read packet at its
header CRC byte.

The CRC is the RMAP CRC-8 with polynomial x^8 + x^2 + x + 1, bits taken
least significant first. Starting from ``crc = 0``, each byte ``d`` is
folded in as ``crc ^= d`` and then eight times
``crc = (crc & 1) ? (crc >> 1) ^ 0xE0 : crc >> 1``. A field's CRC byte is
the value after its last byte. Example: the CRC of the single byte 0x01 is
0x91, and of the bytes 0x01 0x02 it is 0x8E.

Checks and status codes
~~~~~~~~~~~~~~~~~~~~~~~

A packet is discarded, with no reply and no effect except a counter, when it
ends before its header CRC, when the header CRC is wrong, when byte 0 is not
``TARGET_ADDR``, when byte 1 is not 0x01, when the packet type is not 01, or
when the reply address length is not 0. ``DISCARDS`` counts all of these,
``HEADER_CRC_ERRORS`` only the wrong CRCs.

Every other packet becomes a transaction and gets the first status that
applies, in this order:

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - When
   * - 3
     - invalid key
     - byte 3 differs from ``KEY``
   * - 2
     - unsupported command
     - increment bit clear, or a read with the verify bit set (read-modify-write)
   * - 9
     - verify buffer overrun
     - verified write with length 0 or over 1,024
   * - 10
     - command not authorised
     - any other command with length 0 or over 1,024; space 11; range outside its space
   * - 5
     - early end of packet
     - write packet ends before its data CRC byte
   * - 6
     - too much data
     - packet continues past its data CRC byte (write) or header CRC byte (read)
   * - 4
     - invalid data CRC
     - write data CRC wrong
   * - 1
     - general error
     - the transaction was ended by a reset of the clk_core domain
   * - 0
     - success
     -

A verified write (verify bit set) writes nothing unless its status is 0. An
unverified write writes its ``length`` data bytes when its status is 0, 4 or
6, and nothing for any other status. The exception is status 1: a write
ended by a core-domain reset may have written any subset of its words. A read with a nonzero status reads
nothing. A command with status 3, 2, 9 or 10 is not executed, but the rest
of its packet is still taken in.

Replies
~~~~~~~

A reply is sent only when the command's reply bit is set. Replies leave in
the order in which their commands arrived, each once its command is
complete: a write when every byte has been written to its bank, the slot
model or accepted by the staging port; a read when all of its data is in the
reply buffer. A command refused with status 2, 3, 9 or 10 is complete at
its header, so its reply may leave before the rest of its packet has been
taken in.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write reply
     - Read reply
   * - 0
     - initiator logical address
     - initiator logical address
   * - 1
     - 0x01
     - 0x01
   * - 2
     - instruction, packet type 00, other bits as sent
     - instruction, packet type 00, other bits as sent
   * - 3
     - status
     - status
   * - 4
     - ``TARGET_ADDR`` as it is when the reply is built
     - ``TARGET_ADDR`` as it is when the reply is built
   * - 5, 6
     - transaction ID
     - transaction ID
   * - 7
     - CRC over bytes 0 to 6
     - 0
   * - 8 to 10
     -
     - data length N (0 when status is not 0)
   * - 11
     -
     - CRC over bytes 0 to 10
   * - 12 to 12+N
     -
     - N data bytes and their CRC; absent when N is 0

Capacity and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

The transaction table has 32 entries, used in arrival order and freed in
the same order once the reply (or, with no reply, the completion) has gone.
The verified-write buffer and the read-reply buffer are each divided into
seven regions of 36 rows of 32 bytes, enough for 1,024 bytes at any
alignment. A write or read of the design memory, the slot model or the
staging memory that executes (status 0 at its header) takes one region of
its own buffer from its header until its entry is freed. A packet that is
discarded or refused at its header (status 2, 3, 9 or 10) takes none.
``host_in_ready`` stays low at a packet's first beat until an entry and the
region that the packet takes, if any, are free, and may also drop within a
packet while the buffer is being written. While both buffers have a free
region, a first beat is taken at once. Otherwise it can be taken from the
second ``clk_div4`` cycle after it is first offered, and its header is then
checked with the ``KEY`` and ``TARGET_ADDR`` that the divided domain held
one ``clk_div4`` cycle before it was taken. Nothing is lost or reordered by
this backpressure. ``host_out_ready`` low holds the reply stream and, once
the table is full, the command stream. ``stg_req_ready`` low holds all
released transactions behind the staging request, and a full lane queue
holds every later transaction.

Ordering
~~~~~~~~

Transactions are released to the lanes, the staging port and the slot
model in arrival order: a write when its packet has been checked, a read at
once. Each lane receives one request stream in that order. A read's words
for a lane therefore never pass an earlier write's words for that lane, and
a read of a word returns the value of every earlier write to that word, so
read after write across packets behaves as in program order. Writes and
reads of the staging memory and the slot model keep arrival order too.

Lanes
~~~~~

The eight lanes are identical and the top serves them alike. When the slot
model frees a bank in the same steps in every lane, a one-word write or
read sent to an idle engine gets its reply the same number of ``clk_div4``
cycles after its last beat, whichever lane holds the word.

Read data from the lanes is written into the read-reply buffer at most one
lane a ``clk_div2`` cycle for each bank pair. Lanes that wait together take
their turns in round-robin order, starting with the lane after the one
served last. For example, after a read of lane 7 alone, data of all eight
lanes that arrives in the same cycle is written in the order of lanes 0 to
7. A read of lanes 0 to 3 then has its reply within one ``clk_div4`` cycle
of a read of lanes 4 to 7 after a read of lane 3 alone.

Host and design on one word
---------------------------

Each host word access waits in its lane's request queue until the slot
predictor finds a step in which the slot model marks its bank free. The
design's own access always takes the bank in its step. When the design
touches the bank in the step that the lane picked, the outcome is:

.. list-table::
   :header-rows: 1

   * - Design access
     - Host access
     - Outcome
   * - write, same word
     - write
     - one merged write; the design's enabled bytes win, the host's fill the rest; the host word completes
   * - read, same word
     - read
     - one read; both get the data; the host word completes
   * - full-word write (``be`` 0xFF), same word
     - read
     - the design's write goes out; the host gets the design's data; the host word completes
   * - partial write, same word
     - read
     - the design's write goes out; the host word retries in a later step
   * - read, same word
     - write
     - the design's read goes out; the host word retries
   * - any, other word
     - any
     - the design's access goes out; the host word retries
   * - none
     - any
     - the host access goes out alone

Two host accesses to one word always reach the bank in queue order, even
when the first loses its step and retries. Host accesses to different words
of one lane can reach their banks in any order.

Schedule and slot window
------------------------

The clk_core cycle in which ``sched_start`` is high is step 0, and the step
advances by one each cycle, wrapping from ``SCHED_LENGTH - 1`` to 0. After a
core-domain reset the step counts from 0 until the first ``sched_start``. The
design's access of step ``s`` is presented on ``bank_cl_*`` in step ``s``.
The top reads the slot model ahead of the step and sends each lane the
occupancy of its banks for the coming steps. The window is only a forecast:
because the design always wins, a wrong forecast costs a retry but never
data. After ``sched_start``, or a write to ``SCHED_LENGTH`` or to the slot
model, the forecast may be wrong for up to 32 steps.

A host access to a bank that the slot model marks busy in every step never
completes and holds its entry and region until a reset, so the host must
give every bank that it accesses a free step.

Staging memory port
-------------------

Each staging transaction is cut into 32-byte rows. A write row carries its
data aligned to the row (byte ``i`` of the row at ``stg_req_data[8i+7:8i]``)
and ``stg_req_be`` marks the bytes of the command's range, so partial rows
at either end write only those bytes. A read row has ``stg_req_write`` low
and its response returns the whole row. Writes are posted: a write row is
complete when it is accepted. The staging memory must apply requests in the order
it accepts them and return read responses in that order, so a read after a
posted write to the same row sees the write. ``stg_rsp_ready`` is high
except while the divided domain is in reset.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. Only 32-bit accesses
(``ahb_hsize`` = 2) are legal. An access with another size, to an address
not listed, or to a register whose domain is in reset ends with a two-cycle
ERROR response. A write to ``ID`` or ``STATUS`` is ignored and ends OKAY.
Counters saturate at 0xFFFF and clear when written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0x000
     - ``ID``
     - R
     - 0x52424445
     - clk_fab
     - identification
   * - 0x004
     - ``TARGET_ADDR``
     - RW
     - 0xFE
     - clk_fab
     - bits 7:0, the engine's logical address
   * - 0x008
     - ``KEY``
     - RW
     - 0x00
     - clk_fab
     - bits 7:0, the key that commands must carry
   * - 0x00C
     - ``SCHED_LENGTH``
     - RW
     - 0x800
     - clk_fab
     - bits 11:0, schedule length in steps, 1 to 2,048; other values are taken as 2,048, and reads return the value written
   * - 0x010
     - ``STATUS``
     - R
     - 0
     - clk_fab
     - bit 0 core domain in reset, bit 1 divided domain in reset, bit 2 configuration transfer pending
   * - 0x014
     - ``HEADER_CRC_ERRORS``
     - R, write clears
     - 0
     - divided
     - packets with a wrong header CRC
   * - 0x018
     - ``DISCARDS``
     - R, write clears
     - 0
     - divided
     - packets discarded
   * - 0x01C
     - ``COMMANDS``
     - R, write clears
     - 0
     - divided
     - transactions accepted
   * - 0x020
     - ``ERROR_REPLIES``
     - R, write clears
     - 0
     - divided
     - transactions ended with a nonzero status

A write to ``TARGET_ADDR``, ``KEY`` or ``SCHED_LENGTH`` holds
``ahb_hreadyout`` low until the divided domain has taken the new value, so
that a packet sent after the write completes sees it. During a
divided-domain reset such a write ends at once, and the value is sent
across when the reset ends. A read or clear of a counter waits for the
divided domain in the same way.

The AHB slave keeps ``ahb_hreadyout`` high through a fabric reset, except
while it answers an access. An access whose address phase is taken while
``rst_fab_n`` is low gets three wait states and then the two-cycle ERROR
response. One taken after ``rst_fab_n``
rises gets wait states until the ``clk_fab`` domain is out of reset and is
then carried out, and one taken within a cycle of the rise may end with
ERROR instead. A transfer whose data phase is still open when the reset
takes effect ends with the two-cycle ERROR.

Resets
------

Each reset input asserts asynchronously and is released inside the engine
through a synchronizer in its own domain and two more registers. Each reset
input must be held low for at least eight cycles of its domain's slowest
port clock (``clk_core``, ``clk_div4``, ``clk_fab``). A port stops accepting
transfers within four cycles of its own clock after its domain's reset input
falls (six ``clk_core`` cycles for the bank ports and ``bank_up``).
``host_phase`` and ``stg_phase`` are valid in every cycle, also in a
core-domain reset alone, and can move only in a joint reset. While a
domain is in reset its ports accept nothing: ``host_in_ready`` and
``host_out_valid`` are low in a divided-domain reset, ``stg_req_valid`` and
``stg_rsp_ready`` too, the AHB slave answers ERROR for that domain, and in
a core-domain reset ``bank_up`` is low, ``bank_mem_rd`` and ``bank_mem_wr``
are low, and the lanes ignore ``bank_cl_*``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_core_n``
     - the lanes drop every queued host access and every held response; the transaction table ends each entry that has words in the lanes with status 1 and flips its generation bit, so that late responses are dropped; replies of those entries are still sent in order; every other entry, slot-model and staging commands among them, completes as usual, also one offered during the reset; ``bank_up`` goes high when the lanes accept strobes again, and the clusters must be idle until then
   * - ``rst_div_n``
     - every transaction in the table, the buffers, the crossbar and the staging port is dropped with no reply; the lanes still write the host words they hold but return nothing for them and drop held read data; ``host_up`` and ``stg_up`` are low until the domain is out of reset, and the host and staging memory drop outstanding responses and any part-sent packet while they are low; configuration is sent across again, and ``host_in_ready`` stays low until that is done
   * - ``rst_fab_n``
     - registers return to their reset values, which are then sent to the divided domain; until that is done ``host_in_ready`` is low
   * - ``rst_core_n`` with ``rst_div_n``
     - power-on: both domains start clean, the divided clocks keep running, and the core domain is released only after the divided reset has cleared every lane; at the first ``clk_core`` edge with both low, whichever fell first, the divider restarts, so ``host_phase`` and ``stg_phase`` are both high in the next cycle and keep their periods from there; one rising edge of each divided clock can be held back at the restart, which stretches that period to at most three ``clk_core`` cycles for ``clk_div2`` and seven for ``clk_div4``, and for up to five cycles a flag can show an edge that does not come; ``host_up`` and ``stg_up`` fall on the restart edge, and ``host_in_ready`` with them where that edge is a ``clk_div4`` edge, so the flags keep their periods whenever both are high; the host must hold ``host_in_valid`` low while ``host_up`` is low, because at the other three phases ``host_in_ready`` falls only at the next ``clk_div4`` edge

In a core-domain reset, an entry with words in the lanes is every released
entry with a word not yet acknowledged, words still held in the crossbar
included. The crossbar and the lanes' spine side discard every request word
and response they hold as soon as they see the core reset, because the
generation bit alone would let a response held across two core resets match
again. In a divided-domain reset the lanes mark every word they hold as
giving no response. A dropped write can still reach its bank after the
reset, but always before any later access to its word, and a write ended
with status 1 is never written after its reply.

After each reset ends, an access in the first cycle in which the port shows
ready (``host_in_ready``, ``bank_up``) is taken, and an AHB access
presented after ``rst_fab_n`` rises is carried out.
