Mutants, coverage and toggles
=============================

Both levels caught 25 of the 30 mutants drawn over all modules, one short
of the 26 needed. Each survivor was read for what it changes at the ports,
and the testbench got five checks of its own, all on ports and the
reference model:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - New check
   * - lane 22
     - writes held in a lane queue are lost at a divided reset
     - ``test=reset_div``: three 4-word writes held behind design writes in
       lane 0 must still land after ``rst_div_n``
   * - lane 24
     - a write's reply waits behind read pairs
     - ``test=order``: a write's reply follows its bank write within 50
       cycles (30 on the RTL, 70 with the mutant)
   * - top 3
     - the workload slows to 9.98 ``clk_div4`` cycles a write
     - ``test=workload`` fails above 9.0 (the RTL measures 8.98)
   * - top 19
     - the divider does not clear at a joint reset
     - ``test=reset_div``: both phase flags are high in the cycle after a
       joint reset
   * - top 9
     - a stale request replays into slot-model row 0
     - ``test=reset_div``: a slot-model read after a divided reset

.. list-table:: Sign-off's mutant and coverage checks, both levels' last whole runs
   :header-rows: 1

   * - Level
     - Mutants, all / control
     - Lines
     - Branches
   * - lane
     - 27 of 30 / 18 of 20
     - 100% (421)
     - 100% (142)
   * - top
     - 28 of 30 / 19 of 20
     - 99.5% (1,330 of 1,337)
     - 99.2% (589 of 594)

Survivors after the first round
-------------------------------

We repeated sign-off's mutant check on both levels (``signoff run
signoff/bde_lane.toml --only mutants`` and the same for ``bde.toml``) and
read each survivor against the ports. Only top 94 breaks a rule of
*Ratline-BDE interface* that the top testbench can see, and
``test=reset_core`` now catches it. The bench is already at its twelve
runs, so the check went into that run rather than a new one. Lanes 4 and
94 break rules that show only on the lane's own ports, and the lane port
testbench described below catches them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test or reason
   * - top 94
     - In a core reset the dispatcher drops a design entry that has sent
       no row yet and goes on with one that has, the reverse of the RTL.
     - Caught by ``test=reset_core``. Design writes hold every free step of
       lane 0 while a 1 KiB write and six one-row writes back up behind it,
       then the core domain is reset. The rows not yet taken must still be
       written and answered ("Resets", the ``rst_core_n`` row ends only
       entries with words in the lanes). With the mutant four replies are
       missing after 20,000 cycles.
   * - lane 5
     - The arrived bits of collector slot 4 clear while slot 4 is the lowest
       free slot.
     - Equivalent, proved. A free index other than 0 always names a free
       slot, and allocation clears the bits anyway.
   * - lane 19
     - The fields of collector slot 2 (pair, mask, tag, generation, row) are
       rewritten while slot 2 is the lowest free slot.
     - Equivalent, proved, for the same reason. A word that lands in a free
       slot can leave a different filler half, which "Lane ports" leaves
       open and the reply buffer never sends.
   * - lane 4
     - A write acknowledgement from queue entry 14 carries pair 0 for banks
       2 and 3.
     - Caught by the lane port testbench, ``test=acks``. The crossbar reads
       the pair bit of read data only, so no top port changes. With every
       step forecast busy, ten two-word writes to banks 2 and 3 fill all 16
       queue entries, and each acknowledgement must carry the pair of its
       write ("Lane ports"). With the mutant the ack of tag 7 comes back
       with pair 0.
   * - lane 91
     - The queue counts the entry set aside for the next word as taken, so
       it holds 15 words rather than 16.
     - Caught by the lane port testbench, ``test=acks``, described below.
       With every step forecast busy the lane must take exactly 19 one-word
       beats ("Lane ports"). With the mutant it takes 18.
   * - lane 94
     - ``spine_req_ready`` stays high during the spine side's reset.
     - Caught by the lane port testbench, at the power-on reset of every
       run. The ready also stays high in a divided reset, where "Resets"
       says that a port accepts nothing once four cycles of its clock have
       passed. The top bench does not catch it, because no beat reaches
       the lane while its spine side is in reset.
   * - top 6
     - Lane 6 moves a response into its empty offer register only in the
       last ``clk_core`` cycle of a ``clk_div2`` cycle.
     - Caught by ``test=workload``, described below. A one-word command
       on an idle engine must get its reply as late on every lane
       ("Lanes"). With the mutant a lane-6 read of bank 0 takes 17
       ``clk_div4`` cycles against 16 on lane 0, and a write of bank 1 16
       against 15.
   * - top 14
     - The reply buffer's first half always starts its lane search at lane
       4, so lanes 4 to 7 go before 0 to 3.
     - Caught by ``test=workload``, described below. The read of the
       four lanes after the lane served last must get its reply as late
       whichever lane that was ("Lanes"). With the mutant it takes 20
       ``clk_div4`` cycles after lane 0 and 17 to 19 after the others.

Lanes 5 and 19 were proved by ``tb/collector_proof.py``, which builds the
collector and a mutated copy side by side and runs a 4-step induction. The
shared outputs must match every cycle, and each taken slot must match in
its valid and arrived bits, its fields and the data halves of its mask.
The queue may allocate only a free slot, and the response path may take
only a complete one. Both proofs pass. As a check of the proof, the same
change on slot 0 fails in a bounded run of 12 steps. Slot 0 is the free
index while all eight slots are taken, so that change loses returned
words.

We run the proof with ``make collector-proof``, which writes its files to
``build/collector_proof`` and ends in ``collector proof: PASS``. The
whole target took 47.6 s while a lane sign-off run shared the machine:
13 s and 12 s for the two inductions and 20 s for the bounded run of the
check mutant, whose counterexample fails at step 10.

Lane 91 and tops 6 and 14 change only when something happens, never what
happens, and no rule of the interface held them at first. Section "Queue
depth and lane service" below states the rules that they break and checks
them.

.. list-table:: Sign-off's mutant check, all / control, before and after the new checks
   :header-rows: 1

   * - Level
     - Before
     - With ``test=reset_core``
     - With the lane port testbench
   * - lane
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
   * - top
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
     - not run (the bench is not part of the top's sign-off)

The figures with ``test=reset_core`` come from ``signoff run
signoff/bde_lane.toml --only bench,coverage,mutants`` and the same run of
``bde.toml``, both on that testbench. Coverage did not move: lane 100% of
421 lines and 142 branches, top 99.5% (1,330 of 1,337) and 99.2% (589 of
594). The twelve runs take 10.1 s together in the lane's bench and 10.2 s
in the top's, so the budget of 40 s still holds. ``test=reset_core``
passes in the simulator as well. The dispatcher lines that abandon an
entry with rows already in the lanes (lines 168 to 170) are still not
reached, as before.

Toggle coverage has a check of its own, ``make coverage-toggles``, in CI:
a Verilator build of the bench runs ``test=order``
with toggle coverage and counts the RTL bits that both rose and fell. It
measured 91.1% (34,128 of 37,470 bits) against a threshold of 90%, and
84.2% for ``test=random`` alone. It was seen to fail with the threshold set
to 95, on a missing coverage file and on a corrupted line.

Two of the new checks are bounds rather than rules: the workload now fails
above 9.0 cycles a write with 0.02 to spare, and the 50-cycle reply bound
must move if the lane's response latency changes. The bench does not test
a write held in the gearbox's request skid across a divided reset, which
that reset clears.

Lane port testbench
~~~~~~~~~~~~~~~~~~~

Lane 4 shows only on the lane's own spine port, and the lane's unit bench,
which checks that bit, reaches inside the lane. We wrote a second bench,
``tests/lane/lane_ports_tb.sv``, that drives ``bde_lane`` on its ports
alone, and added it to the lane's sign-off as an extra bench. It checks
what "Lane ports" asks of the spine:

* every write word gets exactly one acknowledgement, with a one-bit mask,
  the pair, tag and generation of its request, and only after that word
  has been written to its bank,
* every read gets exactly one beat with its pair, mask, tag, generation and
  row, and the data of every earlier write to those words,
* host writes to one word reach the bank in request order, with their own
  bytes and enables.

It also checks that each design access leaves on ``bank_mem_*`` two cycles
later with its bytes intact, that no design word is touched without a
design access, and that ``bank_up`` and the bank strobes are low in a core
reset and ``spine_req_ready`` and ``spine_rsp_valid`` in a divided reset
("Resets"). Host words lie in the lower half of each bank and the design's
in the upper half, so every bank access can be traced. The slot window is
driven freely, as a forecast that may be wrong.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=acks``
     - fills the queue with two-word writes to banks 2 and 3, then 0 and 1,
       holds acknowledgements back at the spine, and reads every word back
   * - ``test=traffic +seed=1``
     - 600 random beats over 64 words, then 300 over 4, with design
       traffic, a random window and the spine ready 70% of the time
   * - ``test=resets``
     - a core reset in traffic with the cluster still driving, then a
       divided reset with four writes and two reads held in the queue, after
       which the writes must still land and nothing may come back for them

The lane figures with the port testbench come from ``signoff run
signoff/bde_lane.toml --only bench,coverage,mutants -j 4``, which ends in
SIGNOFF PARTIAL with bench, coverage and mutants passed. Lanes 4 and 94
are caught, both in ``test=acks``. The survivors are lanes 5 and 19 (proved
equivalent above) and 91, and lane 14 is again replaced as equivalent.
Coverage stays at 100% of 421 lines and 142 branches, with the top bench
alone as well.

Note that sign-off counts an extra bench in its coverage and mutant checks
but not at a release. The same run reports 90.0% of all and of control
mutants (27 and 18) for the top bench alone, which is what binds at a
release and still clears the bars of 26 and 14. The bench check runs only
the main bench, whose twelve runs took 10.8 s in that run. The port
bench's three runs pass in the coverage check and in the mutant check's
runs with no mutant on, and take under 0.1 s together, so the 40 s budget
holds. ``make lane-port-bench`` runs the same three in the simulator, and
all pass.

The bench keeps host and design words apart, so it does not exercise the
outcome table of "Host and design on one word", which the top bench and
the lane's unit bench cover. The reset check on the spine applies the
rule of "Resets" for the top's ports to the lane's divided reset. The
bench did not run in sign-off's gate-level simulation, which was not part
of this run.

Queue depth and lane service
----------------------------

Lane 91 and tops 6 and 14 change only how many words the lane holds and
how soon a reply leaves, so we looked for rules of the design as built
that an integrator can rely on and that these mutants break. Two went
into *Ratline-BDE interface*, and both are exact on the RTL, so the
checks compare counts and reply times for equality rather than against a
bound:

* "Lane ports" gives the depth of the lane: 16 words in the request queue
  and three beats in the gearbox. With every step forecast busy the lane
  therefore takes exactly 19 one-word beats before ``spine_req_ready``
  stays low.
* A new section "Lanes", after "Ordering", says that the top serves the
  lanes alike. A one-word command on an idle engine gets its reply
  equally late on every lane, and the read-reply buffer takes waiting
  lanes in round-robin order, starting with the lane after the one served
  last.

Lane 91 is caught by a step at the start of ``test=acks`` in the lane
port testbench. It sends 23 one-word writes over the four banks with
every step forecast busy, waits 400 cycles and counts the beats taken.
The mutant loses the last free entry only after a cycle in which no word
enters. The two words of a beat enter back to back, so eleven two-word
beats fill the lane with or without it, and the check uses one-word
beats.

Tops 6 and 14 are caught by two checks at the end of ``test=workload``,
whose slot model (``PATTERN_QUARTER``) frees bank ``b`` of every lane in
the same steps. The first sends one-word reads and then writes to each
bank of each lane, one at a time on an idle engine, and compares every
reply time with lane 0's. The second reads one lane alone, holds every
bank with design writes while a 128-byte read of the four lanes after it
and one of the other four wait, frees the banks, and times the first
reply from there. All eight lanes then return their data in the same
cycle. It does this after each of the eight lanes and compares the eight
times. The bench stays at twelve runs.

The workload run on the RTL, and the runs that caught each mutant in the
mutant checks below::

  one-word replies: 15 to 18 clk_div4 cycles after the command
  reads of the four lanes after the lane served last: reply 17 clk_div4 cycles after the banks freed

  top 6:   BENCH ERROR cycle 8221: one-word read of bank 0: reply after 17 clk_div4 cycles on lane 6, 16 on lane 0
           BENCH ERROR cycle 13765: one-word write of bank 1: reply after 16 clk_div4 cycles on lane 6, 15 on lane 0
  top 14:  BENCH ERROR cycle 17365: read of the four lanes after lane 1: reply 19 clk_div4 cycles after the banks freed, 20 after lane 0
           (and five more, 17 to 19 after lanes 3 to 7)
  lane 91: ERROR cycle 471: 18 one-word beats taken with every step busy and spine_req_ready 0, expected 19 and 0

We also applied each change by hand to a copy of the RTL and ran the
same checks in the simulator. They fail there with the same figures, and
pass on the RTL in ``make bench`` and ``make lane-port-bench``. For
top 6 the copy loaded the empty offer register in the last cycle of a
``clk_div2`` cycle without the mutant's further condition on
``offer_room``.

.. list-table:: Sign-off's mutant check, all / control, with the depth and lane checks
   :header-rows: 1

   * - Level
     - Before
     - After
     - Survivors after
   * - lane
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
     - lanes 5 and 19, proved equivalent above
   * - top
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - none

Each figure comes from ``signoff run signoff/bde_lane.toml --only
bench,coverage,mutants -j 4`` or the same run of ``bde.toml``, all four
ending in SIGNOFF PARTIAL with bench, coverage and mutants passed. The
top's "before" run was made on a clean copy of the tree before these
changes. Both top runs set aside mutant 13 (an inverted address bit of
the verified-write buffer's upper macro) by rule and drew another, and
the lane runs again replaced lane 14 as equivalent. The top bench alone,
which is the lane's own bench and binds at a release, still catches 27 of
30 and 18 of 20 lane mutants (90.0% both), because lane 91 shows only on
the lane's ports.
Coverage did not move: lane 100% of 421 lines and 142 branches, top 99.5%
(1,330 of 1,337) and 99.2% (589 of 594).

The workload run grows from 7,327 to 21,243 cycles. The twelve runs took
9.9 s together in Verilator (``make bench-verilator``), within the 40 s
budget, and ``test=acks`` of the port bench 1,441 cycles.

Both lane checks compare lanes with one another, so a change that slows
every lane alike still passes them, and they run only on an idle engine
with a quarter slot model. The depth check holds words with the forecast
alone. With acknowledgements held back at the spine instead, the RTL
takes 22 one-word beats, a figure that the interface does not state and
no check uses. The depth of 19 beats must move with ``QUEUE_DEPTH``,
which the plan allows anywhere from 8 to 24. None of these checks ran in
gate-level simulation.
