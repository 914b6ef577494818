# bde: synthesis to GDS and sign-off

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_NETLIST := $(TOP_BUILD)/synth/bde.v

# Lane views and GDS
# The top works on copies, so that a lane run under way can't change them
# in the middle of a top run. Where the lane's files are missing, the last
# copies stay.
TOP_LANE_DIR := $(TOP_BUILD)/lane
TOP_LANE_LEF := $(TOP_LANE_DIR)/bde_lane.lef
TOP_LANE_LIB := $(TOP_LANE_DIR)/bde_lane_ss.lib
TOP_LANE_GDS := $(TOP_LANE_DIR)/bde_lane.gds
TOP_LANE_VIEWS := $(TOP_BUILD)/lane.stamp
TOP_LANE_SOURCES = $(addprefix $(LANE_BUILD)/views/,bde_lane.lef bde_lane_ss.lib bde_lane_tt.lib bde_lane_ff.lib \
	bde_lane_latency_ss.txt bde_lane_latency_tt.txt bde_lane_latency_ff.txt) $(LANE_BUILD)/final.gds
top_lane_command = mkdir -p $(TOP_LANE_DIR) && cp $(wordlist 1,7,$(TOP_LANE_SOURCES)) $(TOP_LANE_DIR)/ && \
	cp $(LANE_BUILD)/final.gds $(TOP_LANE_GDS)
$(TOP_LANE_VIEWS): FORCE
	@if ls $(TOP_LANE_SOURCES) > /dev/null 2>&1; then $(call run_stamped,$@,$(TOP_LANE_SOURCES),top_lane_command); \
	else echo "lane views or GDS missing, the copies in $(TOP_LANE_DIR) stay"; test -f $@; fi

# One file list for synthesis, in order and without repeats
TOP_RTL_LIST := $(TOP_BUILD)/files.f
TOP_RTL_PARTS := rtl/top/infra_files.f rtl/top/engine_files.f rtl/lane/files.f
$(TOP_RTL_LIST): $(TOP_RTL_PARTS)
	@mkdir -p $(@D)
	@awk '!seen[$$0]++' $^ > $@

$(TOP_NETLIST): $(TOP_RTL_LIST) $(TOP_LANE_VIEWS)

TOP_LIBS = $(ASAP7_SS_LIBS) $(ASAP7_NLDM)/fakeram_256x128.lib $(TOP_LANE_LIB)
TOP_ROUTE_THREADS ?= $(THREADS)
top_env = PLATFORM_DIR=$(TOP_PLATFORM) THREADS=$(THREADS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) BUILD=$(TOP_BUILD) \
	NETLIST=$(TOP_NETLIST) SDC_FUNC=constraints/bde.func.sdc SDC_SHIFT=constraints/bde.shift.sdc \
	LANE_LEF=$(TOP_LANE_LEF) LANE_VIEWS=$(TOP_LANE_DIR) LIB_FILES="$(strip $(TOP_LIBS))"
top_stage = mkdir -p $(TOP_BUILD)/logs && env $(top_env) $(ROUTER) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/$(1).log; false; }
top_scripts = $(addprefix flow/top/,$(1))

# floorplan: lanes, SRAMs, pins, taps, grid, scan swap
TOP_FLOORPLAN_INPUTS = $(call top_scripts,views.tcl floorplan.tcl grid.tcl scan_swap.tcl) flow/scan_gates.tcl $(TOP_NETLIST) \
	constraints/bde.func.sdc $(TOP_LANE_LEF) $(TOP_LANE_LIB) flow/top/top.mk
top_floorplan_command = $(call top_stage,floorplan)
$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_VIEWS) FORCE
	@$(call run_stamped,$(TOP_BUILD)/floorplan.stamp,$(TOP_FLOORPLAN_INPUTS),top_floorplan_command)

# global placement, scan stitch, repair, detailed placement, reports, picture
TOP_PLACE_INPUTS = $(call top_scripts,views.tcl place.tcl scan_stitch.tcl reports.tcl image.tcl) \
	constraints/bde.func.sdc $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_BUILD)/floorplan.odb
top_place_command = $(call top_stage,place) && \
	sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_BUILD)/logs/place.log > $(TOP_BUILD)/reports/congestion.txt && \
	env $(top_env) DEF=$(TOP_BUILD)/place.def IMAGE=$(TOP_BUILD)/bde_placed.png QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb FORCE
	@$(call run_stamped,$(TOP_BUILD)/place.stamp,$(TOP_PLACE_INPUTS),top_place_command)
	@sed -n '1,/^Startpoint/p' $(TOP_BUILD)/reports/place.txt | grep -v '^Startpoint'
	@tail -n 4 $(TOP_BUILD)/reports/congestion.txt

# Stages after placement
# Each reads the database of the one before and is redone when the hash of
# its scripts, constraints, lane views and that database changes.
TOP_VIEWS = $(addprefix $(TOP_LANE_DIR)/,bde_lane.lef bde_lane_ss.lib bde_lane_tt.lib bde_lane_ff.lib \
	bde_lane_latency_ss.txt)
TOP_COMMON = $(call top_scripts,views.tcl setup.tcl) flow/hold_repair.tcl flow/reroute.tcl constraints/bde.func.sdc constraints/bde.shift.sdc $(TOP_VIEWS)
define top_after_place
TOP_$(1)_INPUTS = $(call top_scripts,$(1).tcl) $(TOP_$(1)_EXTRA) $(TOP_COMMON) $(TOP_BUILD)/$(2).odb
top_$(1)_command = $(3) $$(call top_stage,$(1)) $(5)
$(TOP_BUILD)/$(4).odb: $(TOP_BUILD)/$(2).odb FORCE
	@$$(call run_stamped,$(TOP_BUILD)/$(4).stamp,$$(TOP_$(1)_INPUTS),top_$(1)_command)
endef

# clock trees, then repair of mode func at SS and FF and hold of mode shift
TOP_clock_tree_EXTRA = flow/top/clock_targets.tcl
$(eval $(call top_after_place,clock_tree,place,,clock_tree))
$(eval $(call top_after_place,tree_repair,clock_tree,export CORNERS="SS FF" &&,tree_repair))
$(eval $(call top_after_place,shift_repair,tree_repair,export CORNERS="SS FF" &&,shift_repair))

# routing, then ECO rounds on extracted wires: root delays of the clock
# trees, timing in mode func, hold in mode shift, and the flag outputs'
# hold chains, and the bank ports' windows
TOP_clock_eco_EXTRA = flow/top/eco_round.tcl flow/top/clock_balance.tcl flow/top/clock_targets.tcl
TOP_eco_EXTRA = flow/top/eco_round.tcl
TOP_eco_shift_EXTRA = flow/top/eco_round.tcl
$(eval $(call top_after_place,global_route,shift_repair,,global_route))
$(eval $(call top_after_place,detailed_route,global_route,,routed))
$(eval $(call top_after_place,clock_eco,routed,export CORNERS=SS &&,clock_eco))
$(eval $(call top_after_place,eco,clock_eco,export CORNERS="SS FF" &&,eco))
TOP_flag_eco_EXTRA = flow/top/eco_round.tcl flow/top/flag_trim.tcl
$(eval $(call top_after_place,eco_shift,eco,export CORNERS="SS FF" &&,eco_shift))
$(eval $(call top_after_place,flag_eco,eco_shift,export CORNERS="SS FF" &&,flag_eco))
# The bank round times on the open tools' extraction of its input, which
# sign-off's matches.
TOP_bank_eco_EXTRA = flow/top/eco_round.tcl flow/top/bank_windows.tcl flow/extract.tcl flow/via_resistance.tcl
top_open_extract = $(call open_extract,$(TOP_BUILD)/$(1).def,$(TOP_BUILD)/$(1).open.spef,$(TOP_BUILD)/logs/extract_$(1).log,LANE_LEF=$(TOP_LANE_LEF))
$(eval $(call top_after_place,bank_eco,flag_eco,$$(call top_open_extract,flag_eco) && export CORNERS="SS FF" &&,bank_eco))
TOP_bank_eco2_EXTRA = $(TOP_bank_eco_EXTRA)
$(eval $(call top_after_place,bank_eco2,bank_eco,$$(call top_open_extract,bank_eco) && export CORNERS="SS FF" &&,bank_eco2))
# The bank rounds move the port budgets' reference, so the flag outputs'
# hold chains are trimmed again on their result.
TOP_flag_eco2_EXTRA = $(TOP_flag_eco_EXTRA) flow/extract.tcl flow/via_resistance.tcl
$(eval $(call top_after_place,flag_eco2,bank_eco2,$$(call top_open_extract,bank_eco2) && export CORNERS="SS FF" &&,flag_eco2))

# fill, checks, final database, DEF, netlist, and the parasitics of the DEF
TOP_final_EXTRA = flow/extract.tcl flow/via_resistance.tcl
TOP_scan_eco_EXTRA = flow/top/eco_round.tcl flow/top/scan_tail.tcl flow/top/slew_fix.tcl
$(eval $(call top_after_place,scan_eco,flag_eco2,export CORNERS="SS FF" &&,scan_eco))
$(eval $(call top_after_place,final,scan_eco,,final,&& $$(call top_open_extract,final) && mv $(TOP_BUILD)/final.open.spef $(TOP_BUILD)/final.spef))

# Timing of both modes at SS, TT and FF, with the clock figures of mode
# func, and the picture of the routed top
TOP_REPORT_INPUTS = $(call top_scripts,final_report.tcl route_image.tcl) $(TOP_COMMON) $(TOP_BUILD)/final.odb \
	$(TOP_BUILD)/final.spef
top_report_command = for mode in func shift; do for corner in SS TT FF; do \
	env $(top_env) MODE=$$mode CORNERS=$$corner $(ROUTER) flow/top/final_report.tcl \
	> $(TOP_BUILD)/logs/final_report_$${mode}_$$corner.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/final_report_$${mode}_$$corner.log; exit 1; }; done; done && \
	env $(top_env) DEF=$(TOP_BUILD)/final.def IMAGE=$(TOP_BUILD)/bde_final.png QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -exit flow/top/route_image.tcl > $(TOP_BUILD)/logs/route_image.log 2>&1 && \
	magick $(TOP_BUILD)/bde_final.png -colors 32 $(TOP_BUILD)/bde_final.png
$(TOP_BUILD)/reports.stamp: $(TOP_BUILD)/final.odb FORCE
	@$(call run_stamped,$@,$(TOP_REPORT_INPUTS),top_report_command)
	@cd $(TOP_BUILD)/reports && paste final_func_ss.txt final_func_tt.txt final_func_ff.txt

# GDS: the final DEF with the kit's cells and the lane's GDS, by KLayout
TOP_GDS_INPUTS = flow/top/gds.py $(TOP_BUILD)/final.def $(TOP_LANE_LEF) $(TOP_LANE_GDS)
top_gds_command = env $(top_env) LANE_GDS=$(TOP_LANE_GDS) $${PYTHON_EXE:-python3} flow/top/gds.py \
	> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; false; }
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb FORCE
	@$(call run_stamped,$(TOP_BUILD)/gds.stamp,$(TOP_GDS_INPUTS),top_gds_command)

# sign-off of the routed top
TOP_SIGNOFF ?= build/signoff/bde
top-signoff: $(TOP_BUILD)/reports.stamp $(TOP_BUILD)/final.gds
	signoff run signoff/bde.toml --out $(TOP_SIGNOFF) $(SIGNOFF_ARGS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-signoff
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/shift_repair.odb
top-route: $(TOP_BUILD)/routed.odb
top-final: $(TOP_BUILD)/reports.stamp $(TOP_BUILD)/final.gds
