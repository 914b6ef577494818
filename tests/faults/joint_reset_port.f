-f build/faults/top.f
tests/faults/joint_reset_port_tb.sv
