# bde: synthesis, floorplan and placement

TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_NETLIST := $(TOP_BUILD)/synth/bde.v
TOP_LANE_LEF ?= $(LANE_BUILD)/views/bde_lane.lef
TOP_LANE_VIEWS ?= $(LANE_BUILD)/views.stamp

# One file list for synthesis, in order and without repeats
TOP_RTL_LIST := $(TOP_BUILD)/files.f
TOP_RTL_PARTS := rtl/top/infra_files.f rtl/top/engine_files.f rtl/lane/files.f
$(TOP_RTL_LIST): $(TOP_RTL_PARTS)
	@mkdir -p $(@D)
	@awk '!seen[$$0]++' $^ > $@

$(TOP_NETLIST): $(TOP_RTL_LIST) $(TOP_LANE_VIEWS)

TOP_LIBS = $(ASAP7_SS_LIBS) $(ASAP7_NLDM)/fakeram_256x128.lib $(TOP_LANE_LIB)
top_env = PLATFORM_DIR=$(TOP_PLATFORM) THREADS=$(THREADS) BUILD=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
	SDC_FUNC=constraints/bde.func.sdc SDC_SHIFT=constraints/bde.shift.sdc LANE_LEF=$(TOP_LANE_LEF) \
	LIB_FILES="$(strip $(TOP_LIBS))"
top_stage = mkdir -p $(TOP_BUILD)/logs && env $(top_env) $(ROUTER) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/logs/$(1).log; false; }
top_scripts = $(addprefix flow/top/,$(1))

# floorplan: lanes, SRAMs, pins, taps, grid, scan swap
TOP_FLOORPLAN_INPUTS = $(call top_scripts,views.tcl floorplan.tcl grid.tcl scan_swap.tcl) $(TOP_NETLIST) \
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

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
