rtl/common/bde_pkg.sv
rtl/common/bde_sync.sv
rtl/common/bde_reset_sync.sv
rtl/common/bde_handshake.sv
rtl/common/bde_clock_mux.sv
rtl/common/bde_clock_divider.sv
rtl/top/bde_clocks.sv
rtl/top/bde_resets.sv
rtl/top/bde_registers.sv
tests/faults/ahb_fab_reset_tb.sv
