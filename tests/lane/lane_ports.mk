# Lane port testbench and the collector proof

LANE_PORT_DIR := build/lane_ports
LANE_PORT_TOP := lane_ports_tb
# the runs of the lane sign-off's extra bench
LANE_PORT_RUNS := test=acks test=traffic,seed=1 test=resets
LANE_PORT_PERIOD_NS := 0.9375
COLLECTOR_PROOF_DIR := build/collector_proof

.PHONY: lane-port-bench collector-proof

lane-port-bench:
	@mkdir -p $(LANE_PORT_DIR)
	@failed=0; \
	for run in $(LANE_PORT_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(LANE_PORT_DIR)/sim_$$(echo $$run | tr '=,' '-_').log; \
	  $(SIMULATOR) -f rtl/lane/files.f tests/lane/lane_ports_tb.sv --timescale 1ns/1ps --top $(LANE_PORT_TOP) \
	    $$args +period_ns=$(LANE_PORT_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -a . $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; else echo "FAIL  $$run  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

collector-proof:
	@mkdir -p $(COLLECTOR_PROOF_DIR)
	python3 tb/collector_proof.py --out $(COLLECTOR_PROOF_DIR)
