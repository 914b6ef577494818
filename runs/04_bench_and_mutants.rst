Testbench on RTL, and the first mutant run
==========================================

The sign-off bench check built the top testbench in Verilator and ran its
twelve runs on the RTL: all passed in 155 s, and the workload run gave
``bench_div4_cycles_per_write`` = 8.98 (goal at most 9.0). The same runs
pass in the simulator, where the workload reads 9.00.

::

   PASS  bench        16 of 16 items passed, 155 s
   figures: bench_div4_cycles_per_write=8.98

The first mutant run stopped before drawing a mutant. With no mutant on,
every run failed on the RTL as the mutant check reads it (flattened through
Yosys), while the same runs pass on the RTL itself:

::

   error run: with no mutant on, run test=basic of bde_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL: 88 errors, after: BENCH ERROR
   cycle 3526: read of 1 bytes (packet 5): reply byte 13 is 00, expected dd

The data CRC byte of read replies is zero in the flattened design. Both CRC
modules give the right matrices when read alone, so the cause lies in how
the flattened design is simulated, not in the CRC arithmetic. The
investigation is recorded with its fix once it is found. Until then the
mutant check stays open.

The cause was one statement of the reply builder,
``output_data[8*crc_position[4:0] +: 8] = crc_value``. Flattened, it becomes
a select with a negative offset (``crc_value[-offset +: 256]``), which the
standard fills from the in-range bits and which the simulator evaluates that
way. Verilator 5.046 ignores the negative offset and always takes the byte
at bit 0, so the CRC byte landed right only when it fell at byte 0 of a
beat. Its only sign was an ignored ``SELRANGE`` warning. The statement is
now a loop over the 32 byte positions, and the flattened design passes all
twelve runs with the same reply stream as before.

.. list-table::
   :header-rows: 1

   * - Design, twelve runs in the mutant check's build
     - Result
   * - flattened, before
     - all fail, 8 to 105 errors each, every one a CRC byte read as 00
   * - flattened, select rewritten by hand
     - all pass
   * - RTL with the loop, flattened
     - all pass, no ``SELRANGE`` warning
