# Unit benches of the clocks, resets, registers and slot model

INFRA_DIR := build/infra_rtl
INFRA_BENCHES := slot_model infra
INFRA_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
INFRA_CELLS = $(addprefix -v $(INFRA_CELL_DIR)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: infra-bench

infra-bench:
	@mkdir -p $(INFRA_DIR)
	@failed=0; \
	for bench in $(INFRA_BENCHES); do \
	  log=$(INFRA_DIR)/$$bench.log; \
	  $(SIMULATOR) -f tests/infra/$$bench.f $(INFRA_CELLS) --top $${bench}_tb --seed 1 > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q "^$$bench: PASS$$" $$log; then \
	    echo "pass  $$bench"; else echo "FAIL  $$bench  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed
