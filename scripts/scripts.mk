# Scan shift, SLVT share, flat timing and the clock report of the whole engine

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

.PHONY: gating-report scan-shift slvt-share flat-timing bank-pads flat-reference-sweep clock-report top-floorplan-check top-constraints-check

# top outline, lane rows, channels and bank ports
# The channel limit is the specification's; a smaller one shows the check
# failing.
TOP_CHANNEL_MAX ?= 12
top-floorplan-check:
	@mkdir -p $(SCRIPTS_BUILD)
	@TOP_DEF=$(TOP_BUILD)/final.def TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_CHANNEL_MAX=$(TOP_CHANNEL_MAX) \
	  $(VIEWER) -no_init -exit scripts/check_top_floorplan.tcl > $(SCRIPTS_BUILD)/top_floorplan.log 2>&1; \
	  status=$$?; grep '^top floorplan' $(SCRIPTS_BUILD)/top_floorplan.log; \
	  grep -q '^top floorplan: PASS' $(SCRIPTS_BUILD)/top_floorplan.log && test $$status -eq 0 || \
	  { tail -5 $(SCRIPTS_BUILD)/top_floorplan.log; exit 1; }

# top constraints in both modes, on the final layout
# A mode fails on any warning or error between the markers, on a log
# without the closing marker, and on an unconstrained endpoint that the
# script can't explain. In mode shift scan_clk reaches both lane clock
# pins, which the lane's model can't relate, and the warning about it is
# expected: the lane's own sign-off times the paths between them.
TOP_CHECK_CONSTRAINTS ?= constraints
top-constraints-check:
	@mkdir -p $(SCRIPTS_BUILD)
	@for mode in func shift; do \
	  log=$(SCRIPTS_BUILD)/top_constraints_$$mode.log; \
	  env $(top_env) MODE=$$mode TOP_CHECK_SDC=$(TOP_CHECK_CONSTRAINTS)/bde.$$mode.sdc $(ROUTER) scripts/check_top_constraints.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "top constraints $$mode: FAIL"; exit 1; }; \
	  grep -q '^constraints: end' $$log || { echo "top constraints $$mode: FAIL, the check did not finish"; exit 1; }; \
	  sed -n '/^constraints: begin/,/^constraints: end/p' $$log | grep -i -E 'warning|error' \
	    | { if [ $$mode = shift ]; then grep -v '$(ROUTER_ONE_CLOCK_PINS)'; else cat; fi; } > $(SCRIPTS_BUILD)/top_constraints_$$mode.txt; \
	  if [ -s $(SCRIPTS_BUILD)/top_constraints_$$mode.txt ]; then \
	    head -20 $(SCRIPTS_BUILD)/top_constraints_$$mode.txt; echo "top constraints $$mode: FAIL"; exit 1; fi; \
	  echo "top constraints $$mode: PASS"; \
	done

# scan shift
scan-shift:
	@LANE_CHAIN_LOG=$(LANE_BUILD)/logs/global_place.log TOP_CHAIN_LOG=$(TOP_BUILD)/logs/place.log \
	  scripts/scan_shift.sh $(SCRIPTS_LANE_NETLIST) $(SCRIPTS_TOP_NETLIST)

# clock gates and the activity of their enables, from each level's sign-off
# (its power check's activity), one row a unit
GATING_LANE_SIGNOFF ?= build/signoff/bde_lane
GATING_TOP_SIGNOFF ?= build/signoff/bde
gating-report:
	@mkdir -p $(SCRIPTS_BUILD)
	@python3 scripts/gating_report.py --netlist $(SCRIPTS_LANE_NETLIST) \
	  --activity $(GATING_LANE_SIGNOFF)/activity/activity.tcl --clock clk_core clk_div2 \
	  --out $(SCRIPTS_BUILD)/gating_lane.tsv && column -t $(SCRIPTS_BUILD)/gating_lane.tsv
	@python3 scripts/gating_report.py --netlist $(SCRIPTS_TOP_NETLIST) \
	  --activity $(GATING_TOP_SIGNOFF)/activity/activity.tcl --clock clk_core clk_fab \
	  --out $(SCRIPTS_BUILD)/gating_top.tsv && column -t $(SCRIPTS_BUILD)/gating_top.tsv

# SLVT share
slvt-share:
	@mkdir -p $(SCRIPTS_BUILD)
	@python3 scripts/slvt_share.py --lane $(SCRIPTS_LANE_NETLIST) --top $(SCRIPTS_TOP_NETLIST) \
	  --report $(SCRIPTS_BUILD)/slvt_share.txt

# flat timing
# Each mode and corner runs in a session of its own, one after the other.
flat_run = THREADS=$(THREADS) FLAT_OUT=$(SCRIPTS_BUILD) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_LANE_NETLIST=$(SCRIPTS_LANE_NETLIST) FLAT_TOP_NETLIST=$(SCRIPTS_TOP_NETLIST) \
	FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) $(ROUTER)
flat_estimates = \
	rm -f $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF) && \
	FLAT_ESTIMATE=lane FLAT_DEF=$(FLAT_LANE_DEF) FLAT_SPEF=$(FLAT_LANE_SPEF) $(flat_run) scripts/flat_timing.tcl \
	  > $(SCRIPTS_BUILD)/estimate_lane.log 2>&1 || { tail -n 20 $(SCRIPTS_BUILD)/estimate_lane.log; exit 1; }; \
	FLAT_ESTIMATE=top FLAT_DEF=$(FLAT_TOP_DEF) FLAT_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_LANE_LEF=$(LANE_BUILD)/views/bde_lane.lef FLAT_LANE_LIB=$(LANE_BUILD)/views/bde_lane_ss.lib $(flat_run) scripts/flat_timing.tcl \
	  > $(SCRIPTS_BUILD)/estimate_top.log 2>&1 || { tail -n 20 $(SCRIPTS_BUILD)/estimate_top.log; exit 1; };

# A run fails on any warning but two: physical cells without timing views,
# and at most FLAT_UNANNOTATED nets without parasitics (some twenty nets of
# the placed netlists get none, against over 300,000 in all). The same
# bound holds for each lane copy, so a copy without its SPEF fails.
FLAT_UNANNOTATED ?= 100
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
flat-timing:
	@mkdir -p $(SCRIPTS_BUILD)
	@$(if $(filter placed,$(SCRIPTS_STAGE)),$(flat_estimates)) \
	failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  name=flat_$${mode}_$$(echo $$corner | tr A-Z a-z); \
	  rm -f $(SCRIPTS_BUILD)/$$name.txt $(SCRIPTS_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  MODE=$$mode CORNER=$$corner $(flat_run) scripts/flat_timing.tcl > $(SCRIPTS_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  python3 scripts/flat_check.py --unannotated $(FLAT_UNANNOTATED) timing --mode $$mode --corner $$corner \
	    --report $(SCRIPTS_BUILD)/$$name.txt --log $(SCRIPTS_BUILD)/$$name.log --status $$status \
	    --seconds $$(( $$(date +%s) - start )) || failed=1; \
	done; done; \
	exit $$failed

# bank input pads
# Rewrites the lane's pad list from the bank slacks of the last flat timing,
# which must have run on a full build of both levels. The lane's pad stage
# and everything after it are then redone.
bank-pads:
	@python3 scripts/bank_pads.py --pads $(LANE_BANK_PADS) --setup $(SCRIPTS_BUILD)/flat_func_ss_bank.tsv \
	  --hold $(foreach run,func_ss func_ff shift_ss shift_ff,$(SCRIPTS_BUILD)/flat_$(run)_bank.tsv) \
	  --source "make flat-timing of both levels at commit $$(git rev-parse --short HEAD)"

# flat timing against a named reference
# The SDC's reference is the register nearest the mean clock arrival, which
# in the flat view lies in some lane. The sweep fixes it to one register in
# each lane and to the top register that sign-off's view of the top takes,
# and times each case in both modes at SS and FF.
FLAT_REFERENCE_TOP ?= u_resets.lane_core_first[2]$$_DFF_P_/CLK
FLAT_REFERENCE_LANE ?= u_queue.waits[6][1]$$_DFF_P_/CLK
FLAT_REFERENCE_NAMES = top lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7
flat-reference-sweep:
	@mkdir -p $(SCRIPTS_BUILD)/reference
	@for name in $(FLAT_REFERENCE_NAMES); do \
	  if [ $$name = top ]; then pin='$(FLAT_REFERENCE_TOP)'; else pin="u_$$name/"'$(FLAT_REFERENCE_LANE)'; fi; \
	  folder=$(SCRIPTS_BUILD)/reference/$$name; mkdir -p $$folder; \
	  for mode in $(FLAT_MODES); do \
	    python3 scripts/flat_reference.py sdc --mode $$mode --pin "$$pin" --out $$folder/sdc || exit 1; \
	    for corner in $(FLAT_CORNERS); do \
	      log=$$folder/flat_$${mode}_$$(echo $$corner | tr A-Z a-z).log; \
	      MODE=$$mode CORNER=$$corner FLAT_SDC_DIR=$$folder/sdc $(subst FLAT_OUT=$(SCRIPTS_BUILD),FLAT_OUT=$$folder,$(flat_run)) \
	        scripts/flat_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    done; \
	  done; \
	done; \
	python3 scripts/flat_reference.py table --folder $(SCRIPTS_BUILD)/reference --names $(FLAT_REFERENCE_NAMES) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --report $(SCRIPTS_BUILD)/reference/sweep.tsv

# clock report
# Insertion, skew and crossings of mode func, flat, at each corner. The
# targets are those of the specification's clock trees, and insertion is
# judged at SS only. The clock-pin slew bar at TT is sign-off's for the kit,
# since its clocks check can't finish at the top.
CLOCK_CORNERS ?= SS TT FF
CLOCK_TARGETS ?= --core-insertion 595 --divided-insertion 714 --insertion-tolerance 5 \
	--skew 100 --crossing-skew 100 --bank-offset 30 --clock-slew 60
# The run record keeps the commit, the state of the tree, the session status
# and the hashes of the inputs, which the crossing report names.
CLOCK_RUN_INPUTS = $(SCRIPTS_LANE_NETLIST) $(SCRIPTS_TOP_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF) \
	$(LANE_BUILD)/final.def $(TOP_BUILD)/final.def constraints/bde.func.sdc
clock-report:
	@$(if $(filter final,$(SCRIPTS_STAGE)),,echo "clock-report needs SCRIPTS_STAGE=final"; exit 1;) \
	mkdir -p $(SCRIPTS_BUILD); \
	{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -z "$$(git status --porcelain)" ]; then echo "tree clean"; else echo "tree modified"; fi; \
	  echo "started $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; echo "threads $(THREADS)"; \
	  sha256sum $(CLOCK_RUN_INPUTS) | awk '{ print "input", $$2, $$1 }'; } > $(SCRIPTS_BUILD)/clock_run.txt; \
	status=""; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(SCRIPTS_BUILD)/clocks_$$corner.txt $(SCRIPTS_BUILD)/clocks_$$corner.log; \
	  start=$$(date +%s); \
	  MODE=func CORNER=$$corner $(flat_run) scripts/flat_clocks.tcl > $(SCRIPTS_BUILD)/clocks_$$corner.log 2>&1; \
	  status="$$status $$corner=$$?"; \
	  echo "clocks $$corner: run time $$(( $$(date +%s) - start )) s"; \
	done; \
	python3 scripts/flat_check.py --unannotated $(FLAT_UNANNOTATED) clocks --folder $(SCRIPTS_BUILD) \
	  --corners $(CLOCK_CORNERS) --status "$$status" $(CLOCK_TARGETS) > $(SCRIPTS_BUILD)/clock_targets.txt; \
	result=$$?; \
	echo "status$$status" >> $(SCRIPTS_BUILD)/clock_run.txt; \
	echo "result $$result" >> $(SCRIPTS_BUILD)/clock_run.txt; \
	cat $(SCRIPTS_BUILD)/clock_targets.txt; \
	exit $$result

# Path searches from and to one port of each interface, timed at SS in each
# mode on sign-off's parasitics, to size the constraint audit's time-out
AUDIT_SPEF ?= build/signoff/bde/parasitics/SS.spef
AUDIT_INPUTS := bank_mem_rdata[0] host_in_data[0] stg_rsp_data[0]
AUDIT_OUTPUTS := bank_mem_addr[0] host_out_data[0] stg_req_data[0]
.PHONY: audit-probe
audit-probe:
	@mkdir -p $(SCRIPTS_BUILD)
	@test -f $(AUDIT_SPEF) || { echo "audit probe: $(AUDIT_SPEF) missing, run the top's sign-off first"; exit 1; }
	@for mode in func shift; do \
	  log=$(SCRIPTS_BUILD)/audit_probe_$$mode.log; \
	  env PLATFORM_DIR=$(TOP_PLATFORM) THREADS=1 LANE_LEF=$(TOP_LANE_LEF) LANE_VIEWS=$(TOP_LANE_DIR) \
	    LIB_FILES="$(strip $(TOP_LIBS))" TOP_DEF=$(TOP_BUILD)/final.def PROBE_SPEF=$(AUDIT_SPEF) \
	    PROBE_SDC=constraints/bde.$$mode.sdc PROBE_INPUTS="$(AUDIT_INPUTS)" PROBE_OUTPUTS="$(AUDIT_OUTPUTS)" \
	    $(VIEWER) -no_init -exit scripts/audit_probe.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "audit probe $$mode: FAIL"; exit 1; }; \
	  grep -q '^probe: ports' $$log || { echo "audit probe $$mode: FAIL, the session did not finish"; exit 1; }; \
	  grep '^probe' $$log | sed "s/^probe:/$$mode:/"; \
	done
