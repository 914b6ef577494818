rtl/common/bde_pkg.sv
rtl/common/bde_reset_sync.sv
rtl/common/bde_clock_divider.sv
rtl/common/bde_sram_256x128.sv
rtl/top/bde_slot_model.sv
tests/infra/fakeram_256x128.sv
tests/infra/slot_model_tb.sv
