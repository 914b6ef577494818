# Hand-off views of both final levels, and the crossing report

VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CORNERS := SS TT FF
VIEWS_LANE_NAMES := bde_lane.lef $(foreach corner,ss tt ff,bde_lane_$(corner).lib bde_lane_latency_$(corner).txt)

# A level's corner SPEF where the flow wrote one, its final SPEF otherwise
views_spef = $(if $(wildcard $(1)/final_$(2).spef),$(1)/final_$(2).spef,$(1)/final.spef)
views_lower = $(shell echo $(1) | tr A-Z a-z)

# Copies, as view=source
# The lane's views and GDS are the copies that the top was built with.
VIEWS_COPIES := bde.gds=$(TOP_BUILD)/final.gds bde_lane.gds=$(TOP_LANE_DIR)/bde_lane.gds \
	$(foreach name,$(VIEWS_LANE_NAMES),$(name)=$(TOP_LANE_DIR)/$(name)) \
	bde.v=$(TOP_BUILD)/final.v bde_lane.v=$(LANE_BUILD)/final.v \
	$(foreach corner,$(VIEWS_CORNERS),bde_$(call views_lower,$(corner)).spef=$(call views_spef,$(TOP_BUILD),$(corner)) \
	  bde_lane_$(call views_lower,$(corner)).spef=$(call views_spef,$(LANE_BUILD),$(corner))) \
	$(foreach level,bde bde_lane,$(foreach mode,func shift,$(level).$(mode).sdc=constraints/$(level).$(mode).sdc))
VIEWS_TOP_FINAL := $(addprefix $(TOP_BUILD)/,final.def final.v final.spef final.gds) \
	$(addprefix $(TOP_LANE_DIR)/,$(VIEWS_LANE_NAMES) bde_lane.gds)
VIEWS_LANE_FINAL := $(addprefix $(LANE_BUILD)/,final.def final.v final.spef final.gds) \
	$(addprefix $(LANE_BUILD)/views/,$(VIEWS_LANE_NAMES))

# Nothing here builds a level. A missing file stops the target with its name.
views_need = for file in $(2); do test -f $$file || { echo "views: $$file is missing, so $(1) has not been built"; exit 1; }; done

# A view is copied again when its source is newer.
views_copy = for pair in $(1); do view=$(VIEWS_DIR)/$${pair%%=*}; source=$${pair\#*=}; \
	if [ ! -f $$view ] || [ $$source -nt $$view ]; then cp $$source $$view.part && mv $$view.part $$view || exit 1; fi; done

.PHONY: views views-inputs views-gds views-copies views-netlists views-sdc crossing-report

# inputs of both levels
# The top must hold the lane as it stands, and each level's SPEF must come
# from its final DEF, which the extraction follows.
views-inputs:
	@$(call views_need,the top (make top-final),$(VIEWS_TOP_FINAL))
	@$(call views_need,the lane (make lane-final lane-views),$(VIEWS_LANE_FINAL))
	@for name in $(VIEWS_LANE_NAMES); do cmp -s $(TOP_LANE_DIR)/$$name $(LANE_BUILD)/views/$$name || \
	  { echo "views: $(TOP_LANE_DIR)/$$name differs from $(LANE_BUILD)/views/$$name, so the top was built with another lane"; exit 1; }; done
	@cmp -s $(TOP_LANE_DIR)/bde_lane.gds $(LANE_BUILD)/final.gds || \
	  { echo "views: $(TOP_LANE_DIR)/bde_lane.gds differs from $(LANE_BUILD)/final.gds, so the top was built with another lane"; exit 1; }
	@for level in $(TOP_BUILD) $(LANE_BUILD); do \
	  if [ $$level/final.def -nt $$level/final.spef ]; then echo "views: $$level/final.spef is older than its final.def"; exit 1; fi; done
	@mkdir -p $(VIEWS_LOGS)

# GDS of both levels, checked before they are copied
views-gds: views-inputs
	@python3 scripts/views_gds.py $(TOP_BUILD)/final.gds --top bde --placed bde_lane=8 fakeram_256x128=6 \
	  --empty fakeram_256x128 > $(VIEWS_LOGS)/gds_bde.log 2>&1; status=$$?; cat $(VIEWS_LOGS)/gds_bde.log; exit $$status
	@python3 scripts/views_gds.py $(TOP_LANE_DIR)/bde_lane.gds --top bde_lane > $(VIEWS_LOGS)/gds_bde_lane.log 2>&1; \
	  status=$$?; cat $(VIEWS_LOGS)/gds_bde_lane.log; exit $$status

views-copies: views-gds
	@$(call views_copy,$(VIEWS_COPIES))

# netlists with supply pins
# Both levels are written by the open tools from the final DEF, with a copy
# without supplies that must match the flow's final netlist.
views-netlists: views-inputs
	@for level in bde bde_lane; do \
	  build=$$([ $$level = bde ] && echo $(TOP_BUILD) || echo $(LANE_BUILD)); \
	  view=$(VIEWS_DIR)/$${level}_pwr.v; \
	  if [ -f $$view ] && [ ! $$build/final.def -nt $$view ] && [ ! scripts/views_netlist.tcl -nt $$view ]; then continue; fi; \
	  lane_lef=$$([ $$level = bde ] && echo LANE_LEF=$(TOP_LANE_LEF)); \
	  env $$lane_lef FLAT_OUT=$(VIEWS_LOGS) VIEWS_DEF=$$build/final.def VIEWS_PLAIN=$(VIEWS_LOGS)/$$level.v VIEWS_POWER=$$view.part \
	    $(VIEWER) -no_init -exit scripts/views_netlist.tcl > $(VIEWS_LOGS)/netlist_$$level.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/netlist_$$level.log; echo "views: no netlist of $$level"; exit 1; }; \
	  python3 scripts/views_same_netlist.py $(VIEWS_LOGS)/$$level.v $$build/final.v || exit 1; \
	  rm -f $(VIEWS_LOGS)/$$level.v; mv $$view.part $$view; \
	done

# SDC with their reference pins resolved
# The committed SDC take the reference pins of their port budgets from
# at_mean_arrival in the sign-off command's sdc.tcl. These copies name the
# pin that it chooses on the final layout, in a session of its own for each level, mode
# and corner, because sign-off times each corner alone and the choice
# differs between corners. A session is run again when its log is older
# than any of its inputs.
views-sdc: views-inputs
	@for level in bde bde_lane; do for mode in func shift; do for corner in $(VIEWS_CORNERS); do \
	  build=$$([ $$level = bde ] && echo $(TOP_BUILD) || echo $(LANE_BUILD)); \
	  sdc=constraints/$$level.$$mode.sdc; \
	  view=$(VIEWS_DIR)/$$level.$$mode.$$(echo $$corner | tr A-Z a-z).resolved.sdc; \
	  spef=$$build/final_$$corner.spef; [ -f $$spef ] || spef=$$build/final.spef; \
	  log=$(VIEWS_LOGS)/sdc_$${level}_$${mode}_$$corner.log; \
	  fresh=yes; for input in $$build/final.def $$spef $$sdc scripts/views_sdc.tcl; do \
	    [ -f $$log ] && [ ! $$input -nt $$log ] || fresh=no; done; \
	  grep -q '^reference' $$log 2>/dev/null || fresh=no; \
	  if [ $$fresh = no ]; then \
	    lane=$$([ $$level = bde ] && echo LANE_LEF=$(TOP_LANE_LEF) LANE_VIEWS=$(TOP_LANE_DIR)); \
	    clocks=$$(grep -o 'at_mean_arrival [a-z_0-9]*' $$sdc | cut -d' ' -f2 | sort -u | tr '\n' ' '); \
	    env $$lane MODE=$$mode CORNER=$$corner THREADS=$(THREADS) FLAT_OUT=$(VIEWS_LOGS) VIEWS_DEF=$$build/final.def \
	      VIEWS_SPEF=$$spef VIEWS_SDC=$$sdc VIEWS_CLOCKS="$$clocks" $(VIEWER) -no_init -exit scripts/views_sdc.tcl > $$log 2>&1 \
	      || { tail -5 $$log; rm -f $$log; echo "views: no reference pins for $$sdc at $$corner"; exit 1; }; \
	  fi; \
	  python3 scripts/views_sdc.py --sdc $$sdc --log $$log --corner $$corner --out $$view || exit 1; \
	done; done; done

# crossing report
# The flat clock report runs again when its scripts, netlists or parasitics
# have changed since the last run. A run whose judgements fail still feeds
# the document, which shows them, but a session that stopped does not.
CROSSING_CLOCK_INPUTS = scripts/flat_clocks.tcl scripts/flat_session.tcl scripts/flat_libraries.tcl scripts/flat_check.py \
	constraints/bde.func.sdc $(SCRIPTS_LANE_NETLIST) $(SCRIPTS_TOP_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF)
crossing_clocks_command = $(MAKE) --no-print-directory clock-report || \
	{ grep -q '^status' $(SCRIPTS_BUILD)/clock_run.txt && ! grep '^status' $(SCRIPTS_BUILD)/clock_run.txt | grep -q '=[1-9]'; }
crossing-report:
	@$(call views_need,the clock report's input,$(CROSSING_CLOCK_INPUTS))
	@mkdir -p $(SCRIPTS_BUILD)
	@$(call run_stamped,$(SCRIPTS_BUILD)/clocks.stamp,$(CROSSING_CLOCK_INPUTS),crossing_clocks_command)
	@python3 scripts/crossing_report.py --clocks $(SCRIPTS_BUILD) --top-signoff $(TOP_SIGNOFF) \
	  --lane-signoff $(LANE_SIGNOFF) --sdc constraints/bde.func.sdc --out doc/crossings.rst

views: views-copies views-netlists views-sdc crossing-report
	@cp doc/crossings.rst $(VIEWS_DIR)/crossings.rst
	@python3 scripts/views_manifest.py $(VIEWS_DIR) --signoff bde $(TOP_SIGNOFF) --signoff bde_lane $(LANE_SIGNOFF) \
	  --sources $(VIEWS_COPIES) bde_pwr.v=$(TOP_BUILD)/final.def bde_lane_pwr.v=$(LANE_BUILD)/final.def \
	  $(foreach level,bde bde_lane,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
	    $(level).$(mode).$(corner).resolved.sdc=constraints/$(level).$(mode).sdc))) crossings.rst=doc/crossings.rst
