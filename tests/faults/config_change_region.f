-f build/faults/top.f
tests/faults/config_change_region_tb.sv
