-f build/faults/top.f
tests/faults/unaligned_write_rate_tb.sv
