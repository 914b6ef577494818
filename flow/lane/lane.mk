# Lane flow

LANE_SDC ?= constraints/bde_lane.func.sdc
LANE_NETLIST = $(LANE_BUILD)/synth/bde_lane.v
LANE_UTILIZATION ?= 0.58
LANE_ASPECT ?= 1.5
LANE_MARGIN ?= 1.08
LANE_CHAIN_LENGTH ?= 1000
export LANE_BUILD LANE_SDC LANE_NETLIST LANE_UTILIZATION LANE_ASPECT LANE_MARGIN LANE_CHAIN_LENGTH THREADS

lane_scripts = $(addprefix flow/lane/,$(1))
lane_stage = mkdir -p $(LANE_BUILD)/logs && \
	$(ROUTER) flow/lane/$(1).tcl > $(LANE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(LANE_BUILD)/logs/$(1).log; false; }

# floorplan, pins, taps, grid, scan swap
LANE_FLOORPLAN_INPUTS = $(call lane_scripts,floorplan.tcl setup.tcl taps.tcl power.tcl pins.tcl scan_swap.tcl) \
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
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/lane/image.tcl > $(LANE_BUILD)/logs/image.log 2>&1 && \
	magick $(LANE_BUILD)/bde_lane_placed.png -colors 16 $(LANE_BUILD)/bde_lane_placed.png
$(LANE_BUILD)/placed.odb: $(LANE_BUILD)/global_place.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/place.stamp,$(LANE_PLACE_INPUTS),lane_place_command)
	@cat $(LANE_BUILD)/reports/placed.txt

# Views are written one corner a session, because a session with several
# corners gives every view the slow clock-to-output.
LANE_VIEW_INPUTS = $(call lane_scripts,abstract.tcl setup.tcl) $(LANE_SDC) $(LANE_BUILD)/placed.odb
lane_view_command = mkdir -p $(LANE_BUILD)/logs && for corner in SS TT FF; do \
	CORNER=$$corner $(ROUTER) flow/lane/abstract.tcl > $(LANE_BUILD)/logs/abstract_$$corner.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/abstract_$$corner.log; exit 1; }; done
$(LANE_BUILD)/views.stamp: $(LANE_BUILD)/placed.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/views.stamp,$(LANE_VIEW_INPUTS),lane_view_command)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract ci-lane
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_BUILD)/floorplan.odb
lane-place: $(LANE_BUILD)/placed.odb
lane-abstract: $(LANE_BUILD)/views.stamp
ci-lane: $(LANE_BUILD)/checks.stamp $(LANE_BUILD)/targets.stamp $(LANE_BUILD)/equiv.stamp
