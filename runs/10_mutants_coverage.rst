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

The survivors that remain:

* Lane 4 changes only the pair bit of a write acknowledgement, which the
  top's crossbar does not use, so no top port changes. The lane's unit
  bench checks that bit but reaches inside the lane, so it can't serve as
  a sign-off bench as it stands.
* Lanes 5 and 19 differ only while a collector slot is free, and a free
  slot's bits are rewritten when it is taken. They are equivalent by
  reading, and the proof ran out of frames.
* Top 6 delays one lane-6 response by a ``clk_div2`` cycle, and top 14
  changes which lane gets the reply buffer first. Order and data stay the
  same, so only a latency bound could catch them.
* The control draw's survivors (lane 91 and 94, top 94) were not analysed.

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
