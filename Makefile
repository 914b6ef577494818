# Ratline-BDE build

.DEFAULT_GOAL := help
SIGNOFF ?= signoff

include tools/tools.mk
include tb/bench.mk
include tests/infra/infra.mk
include tests/lane/lane_ports.mk
include tests/faults/faults.mk
include models/model.mk
include flow/lane/lane.mk
include flow/top/top.mk
-include scripts/scripts.mk
-include scripts/pictures.mk
-include scripts/views.mk

.PHONY: help test test-function test-designs test-function-lane test-function-top test-lane-flow test-early signoff signoff-lane signoff-top

help:
	@echo "make test      the CI checks: bench, coverage, mutants, lane flow to global placement, equivalence, early sign-off"
	@echo "make model     protocol and pipeline models (needs the rumur package)"
	@echo "make bench     every testbench run in the simulator; bench-verilator in Verilator"
	@echo "make lane-port-bench  the lane's port testbench in the simulator; collector-proof the collector equivalence proof"
	@echo "make fault-bench  the benches of the faults mended after the RTL freeze"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the project's scripts"
	@echo "make views     the hand-off views of both final levels and the crossing report, in build/views"

# CI
# The parts are independent and run side by side.
test:
	$(MAKE) -j4 test-function test-lane-flow test-early

test-function: test-function-lane test-function-top coverage-toggles fault-bench

# The design descriptions must match the RTL file lists.
test-designs:
	python3 scripts/write_designs.py
	git diff --exit-code designs

test-function-lane: test-designs
	$(SIGNOFF) run signoff/bde_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bde_lane

test-function-top: test-designs
	$(SIGNOFF) run signoff/bde.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bde

test-lane-flow: ci-lane

# The top is synthesized here without the lane's views, which need a routed
# lane; the early check then judges the top's own constraints only.
test-early: ci-lane
	$(MAKE) top-synth TOP_LANE_VIEWS=
	$(SIGNOFF) run signoff/bde_lane.toml --early $(LANE_BUILD)/global_place.def --out build/signoff/ci_bde_lane_early
	$(SIGNOFF) run signoff/bde.toml --early $(TOP_NETLIST) --out build/signoff/ci_bde_early

# full build and sign-off, outside CI, then the project's own checks of the
# routed engine. Placement and routing follow the thread count, so the
# recorded runs pin it at eight.
signoff signoff-lane signoff-top: THREADS = 8
signoff: signoff-lane signoff-top
	$(MAKE) -k flat-timing clock-report slvt-share scan-shift four-state top-floorplan-check top-constraints-check

signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/bde_lane.toml --out build/signoff/bde_lane $(SIGNOFF_ARGS)

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/bde.toml --out build/signoff/bde $(SIGNOFF_ARGS)
