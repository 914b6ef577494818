# Scan shift, SLVT share and flat timing of the whole engine

SCRIPTS_BUILD := build/scripts
SCRIPTS_STAGE ?= final

# netlists and parasitics of a stage
# Placed netlists have no parasitics yet, so they are timed on estimates
# from the placed DEFs with ideal clocks.
ifeq ($(SCRIPTS_STAGE),placed)
SCRIPTS_LANE_NETLIST ?= $(LANE_BUILD)/placed.v
SCRIPTS_TOP_NETLIST ?= $(TOP_BUILD)/place.v
FLAT_LANE_DEF ?= $(LANE_BUILD)/placed.def
FLAT_TOP_DEF ?= $(TOP_BUILD)/place.def
FLAT_LANE_SPEF ?= $(SCRIPTS_BUILD)/lane_placed.spef
FLAT_TOP_SPEF ?= $(SCRIPTS_BUILD)/top_placed.spef
FLAT_CLOCKS ?= ideal
else ifeq ($(SCRIPTS_STAGE),final)
SCRIPTS_LANE_NETLIST ?= $(LANE_BUILD)/final.v
SCRIPTS_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_LANE_SPEF ?= $(LANE_BUILD)/final.spef
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_CLOCKS ?= propagated
else
$(error SCRIPTS_STAGE is '$(SCRIPTS_STAGE)', not placed or final)
endif

.PHONY: scan-shift slvt-share flat-timing

# scan shift
scan-shift:
	@LANE_CHAIN_LOG=$(LANE_BUILD)/logs/global_place.log TOP_CHAIN_LOG=$(TOP_BUILD)/logs/place.log \
	  scripts/scan_shift.sh $(SCRIPTS_LANE_NETLIST) $(SCRIPTS_TOP_NETLIST)

# SLVT share
slvt-share:
	@mkdir -p $(SCRIPTS_BUILD)
	@python3 scripts/slvt_share.py --lane $(SCRIPTS_LANE_NETLIST) --top $(SCRIPTS_TOP_NETLIST) \
	  --report $(SCRIPTS_BUILD)/slvt_share.txt

# flat timing
flat_run = THREADS=$(THREADS) FLAT_OUT=$(SCRIPTS_BUILD) $(ROUTER) scripts/flat_timing.tcl
flat_estimates = \
	rm -f $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF) && \
	FLAT_ESTIMATE=lane FLAT_DEF=$(FLAT_LANE_DEF) FLAT_SPEF=$(FLAT_LANE_SPEF) $(flat_run) \
	  > $(SCRIPTS_BUILD)/estimate_lane.log 2>&1 || { tail -n 20 $(SCRIPTS_BUILD)/estimate_lane.log; exit 1; }; \
	FLAT_ESTIMATE=top FLAT_DEF=$(FLAT_TOP_DEF) FLAT_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_LEF=$(LANE_BUILD)/views/bde_lane.lef FLAT_LANE_LIB=$(LANE_BUILD)/views/bde_lane_ss.lib $(flat_run) \
	  > $(SCRIPTS_BUILD)/estimate_top.log 2>&1 || { tail -n 20 $(SCRIPTS_BUILD)/estimate_top.log; exit 1; };

# A run fails on any warning but two: physical cells without timing views,
# and at most FLAT_UNANNOTATED nets without parasitics (some twenty nets of
# the placed and routed netlists get none, against over 300,000 in all).
FLAT_UNANNOTATED ?= 100
flat-timing:
	@mkdir -p $(SCRIPTS_BUILD)
	@$(if $(filter placed,$(SCRIPTS_STAGE)),$(flat_estimates)) \
	failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  name=flat_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  rm -f $(SCRIPTS_BUILD)/$$name.txt; \
	  MODE=$$mode CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_LANE_NETLIST=$(SCRIPTS_LANE_NETLIST) FLAT_TOP_NETLIST=$(SCRIPTS_TOP_NETLIST) \
	    FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(flat_run) > $(SCRIPTS_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ -f $(SCRIPTS_BUILD)/$$name.txt ]; then grep -E '^(setup|hold|design) ' $(SCRIPTS_BUILD)/$$name.txt \
	    | sed "s/^/$$mode $$corner  /"; fi; \
	  unannotated=$$(sed -n -E 's/^\[WARNING STA-3366\] ([0-9]+) nets have no parasitics.*/\1/p' $(SCRIPTS_BUILD)/$$name.log); \
	  if grep -a '^\[WARNING' $(SCRIPTS_BUILD)/$$name.log | grep -v -E 'ORD-2011.* (TAPCELL|FILLER|DECAP)[^ ]* has no liberty|STA-3366' | head -n 5 | grep .; then \
	    echo "unexpected warnings in $(SCRIPTS_BUILD)/$$name.log"; status=2; fi; \
	  if [ "$${unannotated:-0}" -gt $(FLAT_UNANNOTATED) ]; then echo "$$unannotated nets without parasitics"; status=2; fi; \
	  if [ $$status -eq 0 ] && grep -q "^flat timing $$mode $$corner: pass$$" $(SCRIPTS_BUILD)/$$name.log; then \
	    echo "pass  $$mode $$corner"; \
	  else \
	    echo "FAIL  $$mode $$corner (exit $$status, $(SCRIPTS_BUILD)/$$name.log)"; \
	    grep -a -E 'ERROR|Error|FAIL' $(SCRIPTS_BUILD)/$$name.log | head -n 5; \
	    failed=1; \
	  fi; \
	done; done; \
	exit $$failed
