-f build/faults/top.f
tests/faults/first_beat_region_tb.sv
