# Top testbench, in the simulator and in Verilator

BENCH_DIR := build/tb
BENCH_TOP := bde_tb
BENCH_RUNS := test=basic test=errors test=same_word test=order test=staging test=slot_model \
	test=backpressure test=reset_core test=reset_div test=reset_fab test=random,seed=7 test=workload
BENCH_PERIOD_NS := 0.9375
BENCH_RTL_LISTS := rtl/lane/files.f rtl/top/engine_files.f rtl/top/infra_files.f
BENCH_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS = $(addprefix -v $(BENCH_CELL_DIR)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

.PHONY: bench bench-verilator bench-files four-state coverage-toggles

# RTL lists share files, so each is kept once, in first-seen order
$(BENCH_DIR)/files.f: $(wildcard $(BENCH_RTL_LISTS)) tb/files.f
	@mkdir -p $(BENCH_DIR)
	@cat $^ | awk 'NF && !seen[$$0]++' > $@

bench-files: $(BENCH_DIR)/files.f

bench: bench-files
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/sim_$$(echo $$run | tr '=,' '-_').log; \
	  $(SIMULATOR) -f $(BENCH_DIR)/files.f $(BENCH_CELLS) --timescale 1ns/1ps --top $(BENCH_TOP) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -a . $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; else echo "FAIL  $$run  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(wildcard tb/*.sv tb/models/*.sv rtl/*/*.sv)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f $(BENCH_CELLS) > $(BENCH_DIR)/verilator_build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/verilator_build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(BENCH_DIR)/verilator_$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -av '^- ' $$log | grep -a . | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass  $$run  $${seconds}s"; else echo "FAIL  $$run  $${seconds}s  ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

four-state: bench-files
	tools/four_state.sh

# Toggles of the RTL in one short run. Optimisation is off because the build,
# not the run, takes most of the time.
TOGGLE_DIR = $(BENCH_DIR)/toggles
TOGGLE_RUN := test=order
TOGGLE_MIN := 90

$(TOGGLE_DIR)/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(wildcard tb/*.sv tb/models/*.sv rtl/*/*.sv)
	$(VERILATOR) --binary --timing --coverage-toggle --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $(BENCH_TOP) \
	  -Mdir $(TOGGLE_DIR) -f $(BENCH_DIR)/files.f $(BENCH_CELLS) > $(BENCH_DIR)/toggles_build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/toggles_build.log; exit 1)

coverage-toggles: $(TOGGLE_DIR)/V$(BENCH_TOP)
	@rm -f $(TOGGLE_DIR)/coverage.dat
	@args="+$$(echo $(TOGGLE_RUN) | sed 's/,/ +/g')"; \
	$(TOGGLE_DIR)/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) \
	  +verilator+coverage+file+$(TOGGLE_DIR)/coverage.dat > $(TOGGLE_DIR)/run.log 2>&1; \
	if [ $$? -ne 0 ] || [ "$$(grep -av '^- ' $(TOGGLE_DIR)/run.log | grep -a . | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL  $(TOGGLE_RUN)  ($(TOGGLE_DIR)/run.log)"; exit 1; fi
	python3 tb/toggle_share.py --min $(TOGGLE_MIN) $(TOGGLE_DIR)/coverage.dat
