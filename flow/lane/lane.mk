# Lane flow

LANE_SDC ?= constraints/bde_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/bde_lane.shift.sdc
LANE_NETLIST = $(LANE_BUILD)/synth/bde_lane.v
LANE_UTILIZATION ?= 0.58
LANE_ASPECT ?= 1.5
LANE_MARGIN ?= 1.08
LANE_CHAIN_LENGTH ?= 1000
ROUTE_THREADS ?= $(THREADS)
export LANE_BUILD LANE_SDC LANE_NETLIST LANE_UTILIZATION LANE_ASPECT LANE_MARGIN LANE_CHAIN_LENGTH THREADS ROUTE_THREADS

lane_scripts = $(addprefix flow/lane/,$(1))
lane_stage = mkdir -p $(LANE_BUILD)/logs && \
	$(ROUTER) flow/lane/$(1).tcl > $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/logs/$(1).log; false; }
lane_image = LANE_IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/lane/image.tcl \
	> $(LANE_BUILD)/logs/image_$(1).log 2>&1 && \
	magick $(LANE_BUILD)/bde_lane_$(1).png -colors 16 $(LANE_BUILD)/bde_lane_$(1).png

# floorplan, pins, taps, grid, scan swap
LANE_FLOORPLAN_INPUTS = $(call lane_scripts,floorplan.tcl setup.tcl taps.tcl power.tcl pins.tcl scan_swap.tcl) flow/scan_gates.tcl \
	$(LANE_NETLIST) $(LANE_SDC) flow/lane/lane.mk
lane_floorplan_command = $(call lane_stage,floorplan)
$(LANE_BUILD)/floorplan.odb: $(LANE_NETLIST) FORCE
	@$(call run_stamped,$(LANE_BUILD)/floorplan.stamp,$(LANE_FLOORPLAN_INPUTS),lane_floorplan_command)

# global placement and scan stitching
LANE_GLOBAL_INPUTS = $(call lane_scripts,global_place.tcl setup.tcl scan_stitch.tcl) $(LANE_SDC) $(LANE_BUILD)/floorplan.odb
lane_global_command = $(call lane_stage,global_place)
$(LANE_BUILD)/global_place.odb: $(LANE_BUILD)/floorplan.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/global_place.stamp,$(LANE_GLOBAL_INPUTS),lane_global_command)

# constraints, supplies and macros after global placement
# Any warning while the constraints are read or checked fails the run.
LANE_CHECK_INPUTS = $(call lane_scripts,checks.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/global_place.odb
lane_check_command = $(call lane_stage,checks) && \
	sed -n '/^checks: constraints begin/,/^checks: constraints end/p' $(LANE_BUILD)/logs/checks.log \
		| grep -i -E 'warning|error' > $(LANE_BUILD)/logs/constraints.txt; \
	if [ -s $(LANE_BUILD)/logs/constraints.txt ]; then cat $(LANE_BUILD)/logs/constraints.txt; false; fi
$(LANE_BUILD)/checks.stamp: $(LANE_BUILD)/global_place.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/checks.stamp,$(LANE_CHECK_INPUTS),lane_check_command)

# floorplan and scan targets
lane_targets_command = $(VIEWER) -no_init -exit scripts/check_floorplan.tcl > $(LANE_BUILD)/logs/check_floorplan.log 2>&1 \
	&& grep '^floorplan' $(LANE_BUILD)/logs/check_floorplan.log || { tail -20 $(LANE_BUILD)/logs/check_floorplan.log; false; }
LANE_TARGET_INPUTS = scripts/check_floorplan.tcl flow/lane/lane.mk $(LANE_BUILD)/floorplan.def $(LANE_BUILD)/global_place.def
$(LANE_BUILD)/targets.stamp: $(LANE_BUILD)/global_place.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/targets.stamp,$(LANE_TARGET_INPUTS),lane_targets_command)

# repair, detailed placement, reports and picture
LANE_PLACE_INPUTS = $(call lane_scripts,place.tcl setup.tcl repair.tcl detail_place.tcl report.tcl) $(LANE_SDC) \
	$(LANE_BUILD)/global_place.odb
lane_place_command = $(call lane_stage,place) && \
	$(call lane_image,placed)
$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/global_place.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/place.stamp,$(LANE_PLACE_INPUTS),lane_place_command)
	@cat $(LANE_BUILD)/reports/placed.txt

# clock tree and crossing branches
LANE_TREE_INPUTS = $(call lane_scripts,clock_tree.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/placed.odb
lane_tree_command = $(call lane_stage,clock_tree)
$(LANE_BUILD)/clock_tree.odb: $(LANE_BUILD)/placed.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/clock_tree.stamp,$(LANE_TREE_INPUTS),lane_tree_command)

# repair after the tree, mode func at SS and FF
LANE_TREE_REPAIR_INPUTS = $(call lane_scripts,tree_repair.tcl setup.tcl) flow/hold_repair.tcl $(LANE_SDC) $(LANE_BUILD)/clock_tree.odb
lane_tree_repair_command = export CORNERS="SS FF" && $(call lane_stage,tree_repair)
$(LANE_BUILD)/tree_repair.odb: $(LANE_BUILD)/clock_tree.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/tree_repair.stamp,$(LANE_TREE_REPAIR_INPUTS),lane_tree_repair_command)

# hold repair of mode shift at SS and FF
LANE_SCAN_REPAIR_INPUTS = $(call lane_scripts,scan_repair.tcl setup.tcl) flow/hold_repair.tcl $(LANE_SHIFT_SDC) $(LANE_BUILD)/tree_repair.odb
lane_scan_repair_command = export CORNERS="SS FF" && $(call lane_stage,scan_repair)
$(LANE_BUILD)/scan_repair.odb: $(LANE_BUILD)/tree_repair.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/scan_repair.stamp,$(LANE_SCAN_REPAIR_INPUTS),lane_scan_repair_command)

# global and detailed routing
LANE_GLOBAL_ROUTE_INPUTS = $(call lane_scripts,global_route.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/scan_repair.odb
lane_global_route_command = $(call lane_stage,global_route)
$(LANE_BUILD)/global_route.odb: $(LANE_BUILD)/scan_repair.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/global_route.stamp,$(LANE_GLOBAL_ROUTE_INPUTS),lane_global_route_command)

LANE_ROUTE_INPUTS = $(call lane_scripts,detailed_route.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/global_route.odb
lane_route_command = $(call lane_stage,detailed_route)
$(LANE_BUILD)/routed.odb: $(LANE_BUILD)/global_route.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/routed.stamp,$(LANE_ROUTE_INPUTS),lane_route_command)

# timing ECO on extracted wires, mode func at SS and FF
LANE_ECO_INPUTS = $(call lane_scripts,eco.tcl setup.tcl) flow/hold_repair.tcl flow/reroute.tcl $(LANE_SDC) $(LANE_BUILD)/routed.odb
lane_eco_command = export CORNERS="SS FF" && $(call lane_stage,eco)
$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/routed.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/eco.stamp,$(LANE_ECO_INPUTS),lane_eco_command)

# bank input pads from flat timing of the engine
# The pad list is generated by scripts/bank_pads.py (make bank-pads).
LANE_BANK_PADS ?= flow/lane/bank_pads.txt
LANE_PADS_INPUTS = $(call lane_scripts,bank_pads.tcl setup.tcl) flow/reroute.tcl $(LANE_SDC) $(LANE_BANK_PADS) $(LANE_BUILD)/eco.odb
lane_pads_command = export LANE_BANK_PADS=$(LANE_BANK_PADS) && $(call lane_stage,bank_pads)
$(LANE_BUILD)/pads.odb: $(LANE_BUILD)/eco.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/pads.stamp,$(LANE_PADS_INPUTS),lane_pads_command)

# fill, checks, final database, and the parasitics of its DEF
LANE_FINAL_INPUTS = $(call lane_scripts,final.tcl setup.tcl) flow/extract.tcl flow/via_resistance.tcl $(LANE_BUILD)/pads.odb
lane_final_command = $(call lane_stage,final) && \
	$(call open_extract,$(LANE_BUILD)/final.def,$(LANE_BUILD)/final.spef,$(LANE_BUILD)/logs/extract.log)
$(LANE_BUILD)/final.odb: $(LANE_BUILD)/pads.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/final.stamp,$(LANE_FINAL_INPUTS),lane_final_command)

# Timing of both modes at every corner, the clock report and the picture.
# The SDC already carries the top's clk_div2 offset as source latency, so
# the clock report adds none, and its clk_div2 figures include the offset.
LANE_DIV2_PIN_DELAY ?= 0
export LANE_DIV2_PIN_DELAY
LANE_REPORT_INPUTS = $(call lane_scripts,final_report.tcl clocks.tcl setup.tcl image.tcl) scripts/clock_report.tcl \
	$(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane/lane.mk $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef
lane_report_command = mkdir -p $(LANE_BUILD)/logs && \
	for mode in func shift; do for corner in SS TT FF; do \
	MODE=$$mode CORNER=$$corner $(ROUTER) flow/lane/final_report.tcl > $(LANE_BUILD)/logs/final_report_$${mode}_$$corner.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/final_report_$${mode}_$$corner.log; exit 1; }; done; done && \
	for corner in SS TT FF; do \
	LANE_STAGE=final CORNER=$$corner CLOCK_REPORT=$(LANE_BUILD)/reports/clocks_$$corner.txt \
	CLOCK_REPORT_SS=$(LANE_BUILD)/reports/clocks_SS.txt $(ROUTER) flow/lane/clocks.tcl > $(LANE_BUILD)/logs/clocks_$$corner.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/clocks_$$corner.log; exit 1; }; done && \
	$(call lane_image,final)
$(LANE_BUILD)/reports.stamp: $(LANE_BUILD)/final.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/reports.stamp,$(LANE_REPORT_INPUTS),lane_report_command)
	@cd $(LANE_BUILD)/reports && paste final_func_ss.txt final_func_tt.txt final_func_ff.txt && \
		paste final_shift_ss.txt final_shift_tt.txt final_shift_ff.txt && paste clocks_SS.txt clocks_TT.txt clocks_FF.txt

# Views are written one corner a session, because a session with several
# corners gives every view the slow clock-to-output.
LANE_VIEW_INPUTS = $(call lane_scripts,abstract.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef
lane_view_command = mkdir -p $(LANE_BUILD)/logs && for corner in SS TT FF; do \
	CORNER=$$corner $(ROUTER) flow/lane/abstract.tcl > $(LANE_BUILD)/logs/abstract_$$corner.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/abstract_$$corner.log; exit 1; }; done
$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/final.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/views.stamp,$(LANE_VIEW_INPUTS),lane_view_command)

# sign-off of the routed lane
LANE_SIGNOFF ?= build/signoff/bde_lane
lane-signoff: $(LANE_BUILD)/reports.stamp $(LANE_BUILD)/views.stamp $(LANE_BUILD)/final.gds
	signoff run signoff/bde_lane.toml --out $(LANE_SIGNOFF) $(SIGNOFF_ARGS)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-views lane-abstract lane-signoff ci-lane
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-place: $(LANE_BUILD)/placed.odb
lane-cts: $(LANE_BUILD)/scan_repair.odb
lane-route: $(LANE_BUILD)/routed.odb
lane-final: $(LANE_BUILD)/reports.stamp $(LANE_BUILD)/final.gds
lane-views: $(LANE_BUILD)/views.stamp
lane-abstract: lane-views
ci-lane: $(LANE_BUILD)/checks.stamp $(LANE_BUILD)/targets.stamp $(LANE_BUILD)/equiv.stamp
