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
*Ratline-BDE interface* that the testbench can see, and ``test=reset_core``
now catches it. The bench is already at its twelve runs, so the check went
into that run rather than a new one.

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
     - Not caught. The crossbar reads the pair bit of read data only, so no
       top port changes. Only a bench on the lane's own ports can see it.
   * - lane 91
     - The queue counts the entry set aside for the next word as taken, so
       it holds 15 words rather than 16.
     - Not caught. Capacity only. The plan accepts any depth from 8 to 24.
   * - lane 94
     - ``spine_req_ready`` stays high during the spine side's reset.
     - Not caught. The crossbar's core reset ends at the same ``clk_div2``
       edge as the lane's, or one earlier, and it raises a request one cycle
       after that, so no beat is ever sent into the reset. In one of the two
       phase alignments the first beat after a core reset is taken one
       ``clk_div2`` cycle sooner.
   * - top 6
     - Lane 6 moves a response into its empty offer register only in the
       last ``clk_core`` cycle of a ``clk_div2`` cycle.
     - Not caught. A lane-6 response waits at most one more ``clk_div2``
       cycle, and order and data stay the same.
   * - top 14
     - The reply buffer's first half always starts its lane search at lane
       4, so lanes 4 to 7 go before 0 to 3.
     - Not caught. Only the order of writes into the reply buffer changes,
       which delays replies but never reorders them.

Lanes 5 and 19 were proved by ``tb/collector_proof.py``, which builds the
collector and a mutated copy side by side and runs a 4-step induction. The
shared outputs must match every cycle, and each taken slot must match in
its valid and arrived bits, its fields and the data halves of its mask.
The queue may allocate only a free slot, and the response path may take
only a complete one. Both proofs pass. As a check of the proof, the same
change on slot 0 fails in a bounded run of 12 steps. Slot 0 is the free
index while all eight slots are taken, so that change loses returned
words.

Lanes 91 and 94 and tops 6 and 14 change only when something happens, never
what happens. Catching them would need a latency or capacity bound with
zero margin, set from the RTL and not from a rule in the interface, so we
wrote none. Lane 4 can be caught only by a bench on the lane's own ports,
which would join the lane's sign-off as an extra bench. We have not written
one, and the lane's unit bench, which checks that bit, reaches inside the
lane.

.. list-table:: Sign-off's mutant check, before and after the new check
   :header-rows: 1

   * - Level
     - Before, all / control
     - After, all / control
   * - lane
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - top
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20

The figures after the change come from ``signoff run signoff/bde_lane.toml
--only bench,coverage,mutants`` and the same run of ``bde.toml``, both on
this testbench. Coverage did not move: lane 100% of 421 lines and 142
branches, top 99.5% (1,330 of 1,337) and 99.2% (589 of 594). The twelve
runs take 10.1 s together in the lane's bench and 10.2 s in the top's, so
the budget of 40 s still holds. ``test=reset_core`` passes in the
simulator as well. The dispatcher lines that abandon an entry with rows
already in the lanes (lines 168 to 170) are still not reached, as before.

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
