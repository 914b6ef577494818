# Benches of the faults mended after the RTL freeze

FAULT_DIR := build/faults
FAULT_BENCHES := slot_core_reset divider_joint_reset ahb_fab_reset first_beat_region unaligned_write_rate config_change_region
# Known misses, run by hand (make fault-bench-NAME) and outside make test
FAULT_MISSES := joint_reset_port
FAULT_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FAULT_CELLS = $(addprefix -v $(FAULT_CELL_DIR)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: fault-bench $(addprefix fault-bench-,$(FAULT_BENCHES) $(FAULT_MISSES))

fault-bench: $(addprefix fault-bench-,$(FAULT_BENCHES))

# The top-level benches start their lists with -f build/faults/top.f: the RTL
# lists, each file once, the testbench's models and the shared harness.
$(FAULT_DIR)/top.f: $(BENCH_RTL_LISTS) tb/files.f
	@mkdir -p $(FAULT_DIR)
	@{ cat $(BENCH_RTL_LISTS) | awk 'NF && !seen[$$0]++'; grep -v bde_tb.sv tb/files.f; \
	  echo tests/faults/bde_fault_top.sv; } > $@

$(addprefix fault-bench-,$(FAULT_BENCHES) $(FAULT_MISSES)): fault-bench-%: $(FAULT_DIR)/top.f
	@log=$(FAULT_DIR)/$*.log; \
	$(SIMULATOR) -f tests/faults/$*.f $(FAULT_CELLS) --timescale 1ns/1ps --top $*_tb --seed 1 > $$log 2>&1; \
	if [ $$? -eq 0 ] && grep -q "^$*: PASS$$" $$log; then \
	  echo "pass  $*"; else echo "FAIL  $*  ($$log)"; exit 1; fi
