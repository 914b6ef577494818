# Synthesis and equivalence rules

THREADS ?= 4

# Runs the command in variable $(3) unless the hash of the files $(2)
# equals the one kept in stamp $(1) from the last good run.
run_stamped = h=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$h" = "$$(cat $(1) 2>/dev/null)" ]; then echo "$(notdir $(1)): inputs unchanged"; \
	else rm -f $(1) && $($(3)) && echo $$h > $(1); fi

# Source files of a file list, for the stamps
list_sources = $(shell grep -v '^\s*[-+#/]' $(1) 2>/dev/null)

ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# lane, flat
LANE_BUILD ?= build/bde_lane
LANE_RTL_LIST ?= rtl/lane/files.f
LANE_SYNTH_SDC ?= constraints/bde_lane.func.sdc
LANE_SYNTH_INPUTS = tools/synthesis.tcl $(LANE_RTL_LIST) $(call list_sources,$(LANE_RTL_LIST)) $(LANE_SYNTH_SDC)
lane_synth_command = mkdir -p $(LANE_BUILD)/logs && \
	THREADS=$(THREADS) $(SYNTHESIS) tools/synthesis.tcl bde_lane $(LANE_RTL_LIST) $(LANE_SYNTH_SDC) $(LANE_BUILD)/synth \
	> $(LANE_BUILD)/logs/synth.log 2>&1 && cp $(LANE_BUILD)/synth/bde_lane.v $(LANE_BUILD)/synth.v \
	|| { tail -20 $(LANE_BUILD)/logs/synth.log; false; }

$(LANE_BUILD)/synth/bde_lane.v: FORCE
	@$(call run_stamped,$(LANE_BUILD)/synth.stamp,$(LANE_SYNTH_INPUTS),lane_synth_command)
	@grep -E '^(cells|registers|area|worst slack)' $(LANE_BUILD)/synth/results.txt

# top, with the lane as a black box read through its timing model
TOP_BUILD ?= build/bde
TOP_RTL_LIST ?= rtl/top/files.f
TOP_SYNTH_SDC ?= constraints/bde.func.sdc
TOP_LANE_LIB ?= $(LANE_BUILD)/views/bde_lane_ss.lib
TOP_SYNTH_INPUTS = tools/synthesis.tcl $(TOP_RTL_LIST) $(call list_sources,$(TOP_RTL_LIST)) $(TOP_SYNTH_SDC) $(wildcard $(TOP_LANE_LIB))
top_synth_command = mkdir -p $(TOP_BUILD)/logs && \
	THREADS=$(THREADS) $(SYNTHESIS) tools/synthesis.tcl bde $(TOP_RTL_LIST) $(TOP_SYNTH_SDC) $(TOP_BUILD)/synth $(TOP_LANE_LIB) \
	> $(TOP_BUILD)/logs/synth.log 2>&1 && cp $(TOP_BUILD)/synth/bde.v $(TOP_BUILD)/synth.v \
	|| { tail -20 $(TOP_BUILD)/logs/synth.log; false; }

$(TOP_BUILD)/synth/bde.v: FORCE
	@$(call run_stamped,$(TOP_BUILD)/synth.stamp,$(TOP_SYNTH_INPUTS),top_synth_command)
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/synth/results.txt

# Lane equivalence: the netlist after global placement and scan stitching
# against the RTL, with scan_en held low. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down, and the scan outputs come off both sides.
LANE_EQUIV_INPUTS = $(LANE_RTL_LIST) $(call list_sources,$(LANE_RTL_LIST)) $(LANE_BUILD)/global_place.v $(LANE_BUILD)/synth.stamp
lane_equiv_command = dir=$$(readlink -f $(LANE_BUILD))/equiv && rm -rf $$dir && mkdir -p $$dir/in && \
	$(SYNTHESIS) ref --top bde_lane --remove-port scan_out -o $$dir/in/ref.v -f $(LANE_RTL_LIST) > $$dir/ref.log 2>&1 && \
	perl -0pe 's/^\s*output \[7:0\] scan_out;/ wire [7:0] scan_out;/m; s/(module bde_lane \([^;]*?)\s*\bscan_out,/$$1/s; s/,\s*scan_out\)/)/s' \
		$(LANE_BUILD)/global_place.v > $$dir/in/net.v && \
	cp -r $(LANE_BUILD)/synth/stages $$dir/in/stages && \
	printf '%s\n' 'input_paths: [in/ref.v, in/net.v]' 'verilog_design1_top: bde_lane' 'verilog_design2_top: bde_lane' \
		'liberty_files: [$(subst $(space),$(comma) ,$(strip $(ASAP7_SS_LIBS)))]' \
		'mode: replace' 'golden_x: free' 'coarse_cells: true' 'clock: [clk_core, clk_div2]' 'control_rule: off' \
		'constants: {scan_en: 0}' 'hints: [in/stages]' 'threads: $(THREADS)' 'budget_wall_s: 1800' 'report_json: report.json' \
		> $$dir/job.yaml && \
	(cd $$dir && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1) && grep Verdict $$dir/equiv.log || \
	{ tail -20 $$dir/equiv.log; false; }
comma := ,
empty :=
space := $(empty) $(empty)

$(LANE_BUILD)/equiv.stamp: $(LANE_BUILD)/global_place.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/equiv.stamp,$(LANE_EQUIV_INPUTS),lane_equiv_command)

.PHONY: FORCE
FORCE:

# layout steps with the router's own commands
include tools/layout.mk
