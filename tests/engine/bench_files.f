rtl/common/bde_pkg.sv
tests/engine/fakeram_256x128.sv
rtl/common/bde_sram_256x128.sv
rtl/top/bde_slot_model.sv
rtl/top/bde_round_robin.sv
rtl/top/bde_crc8.sv
rtl/top/bde_crc8_rewind.sv
rtl/top/bde_packet_parser.sv
rtl/top/bde_write_buffer.sv
rtl/top/bde_transaction_table.sv
rtl/top/bde_dispatcher.sv
rtl/top/bde_lane_crossbar.sv
rtl/top/bde_staging_port.sv
rtl/top/bde_reply_info_row.sv
rtl/top/bde_reply_buffer.sv
rtl/top/bde_reply_builder.sv
rtl/top/bde_engine.sv
tests/engine/bde_engine_tb.sv
