rtl/common/bde_pkg.sv
rtl/lane/lane_round_robin.sv
rtl/lane/lane_gearbox.sv
rtl/lane/lane_predictor.sv
rtl/lane/lane_queue.sv
rtl/lane/lane_coherence.sv
rtl/lane/lane_bank_port.sv
rtl/lane/lane_collector.sv
rtl/lane/lane_response.sv
rtl/lane/bde_lane.sv
