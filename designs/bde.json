{
  "top": "bde",
  "files": [
    "rtl/common/bde_pkg.sv",
    "rtl/lane/lane_round_robin.sv",
    "rtl/lane/lane_gearbox.sv",
    "rtl/lane/lane_predictor.sv",
    "rtl/lane/lane_queue.sv",
    "rtl/lane/lane_coherence.sv",
    "rtl/lane/lane_bank_port.sv",
    "rtl/lane/lane_collector.sv",
    "rtl/lane/lane_response.sv",
    "rtl/lane/bde_lane.sv",
    "rtl/common/bde_sync.sv",
    "rtl/common/bde_reset_sync.sv",
    "rtl/common/bde_handshake.sv",
    "rtl/common/bde_clock_mux.sv",
    "rtl/common/bde_clock_divider.sv",
    "rtl/common/bde_sram_256x128.sv",
    "rtl/top/bde_clocks.sv",
    "rtl/top/bde_resets.sv",
    "rtl/top/bde_registers.sv",
    "rtl/top/bde_slot_model.sv",
    "rtl/top/bde.sv",
    "rtl/top/bde_round_robin.sv",
    "rtl/top/bde_crc8.sv",
    "rtl/top/bde_crc8_rewind.sv",
    "rtl/top/bde_packet_parser.sv",
    "rtl/top/bde_write_buffer.sv",
    "rtl/top/bde_transaction_table.sv",
    "rtl/top/bde_dispatcher.sv",
    "rtl/top/bde_lane_crossbar.sv",
    "rtl/top/bde_staging_port.sv",
    "rtl/top/bde_reply_info_row.sv",
    "rtl/top/bde_reply_buffer.sv",
    "rtl/top/bde_reply_builder.sv",
    "rtl/top/bde_engine.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bde_tb",
    "files": [
      "tb/bde_ref_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/bde_bank_model.sv",
      "tb/bde_staging_model.sv",
      "tb/bde_host_agent.sv",
      "tb/bde_ahb_master.sv",
      "tb/bde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=errors",
      "+test=same_word",
      "+test=order",
      "+test=staging",
      "+test=slot_model",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_div",
      "+test=reset_fab",
      "+test=random +seed=7",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeram_256x128",
    "bde_lane"
  ],
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/bde.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_div4_cycles_per_write",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "tb/bde_ref_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
