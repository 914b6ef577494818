Ratline-BDE design review
=========================

This table keeps every fault that the reviews of the plan showed with a
concrete case, together with its severity, the fix now in the design and
the test or run that covers it. Rows R1 to R10 come from the first review
and rows S1 to S6 from the second. A row whose covering run has not been
made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Host write E1 to word W is picked for step *s*, and its same-word
       successor E2 is released in the same update and picked for *s* + 1.
       The design takes step *s*, so E1 retries after E2 has written, and W
       ends with E1's older data.
     - high
     - A picked entry stays valid and blocks its same-word successors until
       the registered merge outcome confirms its slot. Its dependency column
       clears on commit and is set again on a retry. The loop stays one
       cycle.
     - Bench ``+test=same_word`` (two host writes and a read to one word
       while the design takes the first slot, repeated). Lane pipeline model
       (order), whose fault run with the column cleared at the pick is
       caught. Lane unit bench (100 such sets with 40% of slots taken).
   * - R2
     - A 256-byte verified write to 0x000 is released at beat 8 and reaches
       lane 7 about 8 ``clk_div4`` cycles later. An 8-byte read of 0x0E0 in
       the next packet reaches lane 7 first and returns the old word.
     - medium
     - Each lane gets one request stream in arrival order, so a read's words
       for a lane wait behind every earlier released write's words for that
       lane.
     - Bench ``+test=basic`` and ``+test=order`` (a 256-byte write, then an
       8-byte read of its last lane in the next packet). Message model
       (order), whose fault run with the read released early is caught.
   * - R3
     - The SRAM has no write mask. When a 1 KiB read returns words 1 and 0
       of one macro row in that order, writing word 0 destroys word 1, and
       an 8-byte host write to the slot model changes half a row.
     - medium
     - Lanes return read words as aligned bank pairs, so every reply-buffer
       write is a whole row. Host writes to the slot model are
       read-modify-write in the three macro cycles of four that the window
       leaves free.
     - Bench ``+test=basic`` (8-byte slot-model write read back, 1 KiB
       read), ``+test=order`` (whole reads under design traffic) and
       ``+test=slot_model`` (8-byte writes that move a free step, then the
       window).
   * - R4
     - A verified 8-byte write to a staging address with ``addr`` mod 32 = 8
       writes a whole 32-byte row, because the request has no byte enables,
       and corrupts bytes 0 to 7 and 16 to 31.
     - medium
     - ``stg_req_be[31:0]`` marks the bytes of the command's range on the
       first and last rows.
     - Bench ``+test=basic`` and ``+test=staging`` (unaligned writes of 1, 8
       and 33 bytes, read back around them, against the staging memory
       model).
   * - R5
     - A released write has two words queued in lane 5 when ``rst_core_n``
       is asserted alone. The lane drops them, the entry's count for lane 5
       stays at 2 and the entry is never freed, so after 32 such resets
       ``host_in_ready`` stays low for good.
     - high
     - Every domain sends its reset state to its peers. The table ends each
       entry with words in the lanes with status 1 and flips its generation
       bit, late responses with the old generation are dropped, and the
       crossbar and gearbox discard the words they hold.
     - Bench ``+test=reset_core`` (writes and reads outstanding, an access
       in the first cycle after release). Message model (deadlock), whose
       fault run with no entry ended is caught.
   * - R6
     - A read holds entry 0 and lane 2 holds one of its words. ``rst_div_n``
       alone restarts the table, a new read takes entry 0, and lane 2 sends
       the old word with tag 0, so the new reply carries old data with a
       correct CRC.
     - high
     - The lane's core side flushes held responses and read entries while
       ``rst_div2_n`` is asserted. ``host_up`` and ``stg_up`` are low during
       the reset, and the host and staging memory drop outstanding responses
       and part-sent packets meanwhile.
     - Bench ``+test=reset_div`` (reads in flight to the lanes and to
       staging, a new read in the first cycle after release).
   * - R7
     - ``rst_div_n`` alone clears the divided copies of the key and logical
       address while the registers keep them, so the next correct packet is
       rejected. An AHB read of a divided-domain register during that reset
       never completes, and ``rst_fab_n`` alone after an odd number of
       toggles makes the far side see a false request.
     - high
     - Both ends of each handshake take the other side's reset and clear
       together. An access to a domain in reset ends at once with ERROR. The
       configuration is sent again after a reset of either side, and
       ``host_in_ready`` stays low until it is acknowledged.
     - Bench ``+test=reset_core``, ``+test=reset_div`` and
       ``+test=reset_fab`` (AHB traffic, then a correct packet and an AHB
       read in the first cycle after release). Infra unit bench (ERROR
       during each reset, configuration sent again).
   * - R8
     - A 256-byte write packet has its data CRC at byte 272 and 20 bytes
       after it. The CRC checks at beat 8 and the write would be released
       before the extra bytes are seen.
     - medium
     - A write is released only when the data CRC checks and ``last`` and
       ``bytes`` mark exactly the CRC byte. Otherwise it gets status 6 and
       writes nothing.
     - Bench ``+test=errors`` (one byte too many, one too few, a bad data
       CRC; memory unchanged and status checked).
   * - R9
     - With insertion targets set at TT, a 595 ps tree is about 845 ps at
       SS, and the 119 ps gap between the divided and core trees grows to
       about 170 ps, so crossing pairs sized at TT miss 100 ps at SS.
     - high
     - Insertion targets are stated at SS and reported at TT and FF. The
       skew limits (100 ps in a domain and at a crossing, 30 ps band at the
       bank ports) hold at every corner.
     - The lane's clock report (``scripts/clock_report.tcl``) and the flat
       clock report of the whole engine (``make clock-report``) at SS, TT
       and FF on the routed layouts. On the final layouts (runs/11) every
       item passes: skew at most 86.3 ps in a domain and 87.6 ps at a
       crossing pair, bank-port registers within 7.5 ps of the mean.
   * - R10
     - With the slot-model SRAMs at the centre of the spine, about 1,850
       horizontal tracks remain there for about 1,750 crossbar and staging
       wires (95%), before the SRAM power stacks take M6 tracks.
     - medium
     - The slot-model SRAMs move to the east end past the last crossbar tap.
       The window runs west with equal register stages to every lane, and
       ``WINDOW_LEAD`` reads far enough ahead to cover them.
     - Global route of the first top placement (15.3% use, overflow 2 on M6
       over one SRAM) and its picture, recorded in ``runs/``.
   * - S1
     - After ``rst_div_n`` alone a lane still holds a write word of an old
       transaction. The table has restarted, so the word's acknowledgement
       is credited to the new transaction with that tag, which can then
       reply before its own words are written.
     - high
     - While ``rst_div2_n`` is asserted the lane marks its surviving write
       entries, picked ones too, as needing no response. They still commit
       to the bank but return nothing. Read data still coming from the
       banks is discarded.
     - Bench ``+test=reset_div`` (writes in flight, new writes right after
       release). Message model (ownership), whose fault run with the lanes
       answering across the reset is caught. Lane unit bench (held writes
       commit silently).
   * - S2
     - The plan held the divider at phase zero during a joint reset, which
       stops ``clk_div2``. The lanes' divided side resets synchronously, so
       it never clears, and the core side can leave reset with stale
       entries still in the lanes.
     - high
     - The divider is cleared once at the start of a joint reset and then
       runs. The core domain's internal reset is held until the divided
       reset has reached and cleared every lane.
     - Infra unit bench (joint reset in traffic: the divided clocks keep
       running, the lanes' core reset is released after the divided one and
       in the same cycle for all lanes). Message model fault run with the
       core released early is caught.
   * - S3
     - After a core reset a cluster cannot tell when its lane takes strobes
       again. A strobe presented too early is dropped and the design's
       write is lost.
     - high
     - Each lane drives a registered ``clk_core`` output ``bank_up`` on its
       bank edge, high only when it takes strobes. The top has
       ``bank_up[7:0]``.
     - Bench ``+test=reset_core`` (the clusters start in the first cycle in
       which ``bank_up`` is high). Lane unit bench.
   * - S4
     - With a 1,000-step schedule the read-ahead runs on past step 999 and
       forecasts steps that do not exist. A bank that is free only at step
       3 is then never forecast free where step 3 really falls, and a host
       access to it waits for ever.
     - medium
     - A ``SCHED_LENGTH`` register, and the read-ahead wraps at that length,
       also inside a slot-model row when the length is not a multiple of
       four.
     - Bench ``+test=slot_model`` (a 1,000-step schedule with a bank free
       only at step 3). Slot-model unit bench (the window checked at every
       length from 1 to 48 and at 63, 65, 100, 127, 1,000 and 2,047). The
       top bench has no length that is not a multiple of four.
   * - S5
     - The top's IR analysis draws 3 mW for each SRAM but no current for the
       eight lanes, so the 2% check at the top passes on a mesh that has not
       been sized for them.
     - high
     - The top's sign-off configuration gets a ``bde_lane`` entry in
       ``[power] macro_mw``, taken from the lane's power on the workload
       run, and the mesh is sized for it.
     - Static IR check of the routed top with that entry, not run yet.
   * - S6
     - A reset synchronizer asserts its output asynchronously. Flops that
       use it directly as a synchronous reset can take the assertion in
       different cycles or go metastable, so for example a lane and the
       transaction table can disagree on the cycle in which a core reset
       began.
     - medium
     - Each reset synchronizer is followed by two ordinary flops in the same
       domain, and every synchronous reset and reset-state signal comes
       from the last one.
     - Bench ``+test=reset_core``, ``+test=reset_div`` and
       ``+test=reset_fab``. Sign-off crossing check of the reset paths, run
       on the lane; the top's waits for its routed run.

Changes after the RTL freeze
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Change
     - Reason
     - What changed
     - Covered by
   * - Clock gating (release 1.2)
     - Release 1.1's power report on the workload: the lane at 15.22 mW
       (registers 8.85, clock tree 3.76, combinational logic 2.61, leakage
       0.09), the engine at 160.0 mW, with no clock gated and 4,145 of the
       lane's 6,767 registers clocked every cycle behind a hold
       multiplexer.
     - Synthesis turns the RTL's register enables into integrated clock
       gates; the RTL text under ``rtl/`` is unchanged, so the freeze
       commit still names the RTL. Each gate's test enable is on
       ``scan_en``. The lane's tree and gates became SLVT. See *Ratline-BDE
       specification*, section Clock gating.
     - Sign-off's equiv and rtl checks (each gate proved as the enable it
       replaces), bench, gatesim, mutants and coverage of the lane on the
       gated netlists, the scan-shift check, and the power check against
       the goals of 11.5 mW a lane and 130 mW for the engine (run 21).
   * - Slot-model row in a core reset
     - Fault report against the frozen RTL: a slot-model command in flight
       during a core reset was never answered, and every later reply and
       finally the command stream waited behind it.
     - The crossbar's pending register loads a slot-model row ahead of the
       core-reset clear.
     - Fault bench ``slot_core_reset`` (87 reset points), bench
       ``+test=reset_core``, ``+test=slot_model``.
   * - Divider restart in a joint reset
     - Same report: the divider's restart gave ``clk_div2`` and ``clk_div4``
       a period of one to three ``clk_core`` cycles while the divided logic
       was live, and ``host_phase`` and ``stg_phase`` broke their periods
       while ``host_up`` and ``stg_up`` were high.
     - The flags still restart at the first edge, but each gate lets an
       edge through only a whole period after its last one, so a period is
       stretched instead. ``host_up`` and ``stg_up`` fall at the restart,
       and the parser's port register takes the joint reset too.
     - Fault bench ``divider_joint_reset`` (kit cells, every phase), infra
       bench, bench ``+test=reset_div`` (also in the lane's gate-level run
       from a random start state, which caught a first version with
       ``host_up`` late). Fault bench ``joint_reset_port`` (host port at
       every phase) is a known miss: the testbench's host sends while
       ``host_up`` is low, and at three phases a beat then moves.
   * - AHB slave in a fabric reset
     - Same report: ``ahb_hreadyout`` was low through a fabric reset, an
       access in the reset stalled the bus, and accesses just after it
       ended OKAY without being carried out.
     - The bus logic runs through the reset with ``ahb_hreadyout`` high.
       An access taken while the pin is low ends with ERROR, one taken
       after the release waits and is carried out.
     - Fault bench ``ahb_fab_reset``, infra bench, bench
       ``+test=reset_fab``.
   * - First beat and regions
     - Same report: a packet's first beat waited for a free region of both
       buffers, so a read behind seven held writes was refused.
     - A first beat waits only for the region that its packet takes,
       decided from a registered check of the waiting beat.
     - Fault bench ``first_beat_region``, bench ``+test=backpressure``.
   * - Unaligned write rate
     - Same report: 256-byte writes at offsets 1 to 16 took 9.98
       ``clk_div4`` cycles a write.
     - A write's last row is written while the next packet's first beat
       is decoded, with no port cycle lost.
     - Fault bench ``unaligned_write_rate`` (every offset, 8.97 to 8.98),
       bench ``+test=workload``.
   * - Configuration change at a waiting first beat
     - Fault report against the RTL of the row above: a first beat let in
       on its registered region check was decoded two ``clk_div4`` cycles
       later under a new ``KEY`` or ``TARGET_ADDR``. A packet checked as
       refused or discarded then executed, took a region that a held
       transaction still used, and replies carried another transaction's
       data.
     - A first beat let in on the registered check is decoded with the
       ``KEY`` and ``TARGET_ADDR`` of that check.
     - Fault bench ``config_change_region`` (a read and a write under a
       ``KEY`` write, a ``TARGET_ADDR`` write and a fabric reset, 65
       offsets each), bench ``+test=errors``, ``+test=backpressure``,
       ``+test=reset_fab``.
