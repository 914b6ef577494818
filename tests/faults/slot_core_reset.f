-f build/faults/top.f
tests/faults/slot_core_reset_tb.sv
