# Ratline-BDE build

.DEFAULT_GOAL := help
SIGNOFF ?= signoff

include tools/tools.mk
include tb/bench.mk
include models/model.mk
include flow/lane/lane.mk
include flow/top/top.mk
-include scripts/scripts.mk

.PHONY: help test test-function test-lane-flow test-early signoff signoff-lane signoff-top

help:
	@echo "make test      the CI checks: bench, mutants, lane flow to global placement, equivalence, early sign-off"
	@echo "make model     protocol and pipeline models (needs the rumur package)"
	@echo "make bench     every testbench run in the simulator; bench-verilator in Verilator"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the project's scripts"

# CI
test: test-function test-lane-flow test-early
	@echo "1 passed, 0 failed: make test"

# The design descriptions must match the RTL file lists.
test-function:
	python3 scripts/write_designs.py
	git diff --exit-code designs
	$(SIGNOFF) run signoff/bde_lane.toml --only lock,design,bench,mutants --out build/signoff/ci_bde_lane
	$(SIGNOFF) run signoff/bde.toml --only lock,design,bench,mutants --out build/signoff/ci_bde

test-lane-flow: ci-lane

# The top is synthesized here without the lane's views, which need a routed
# lane; the early check then judges the top's own constraints only.
test-early: ci-lane
	$(MAKE) top-synth TOP_LANE_VIEWS=
	$(SIGNOFF) run signoff/bde_lane.toml --early $(LANE_BUILD)/global_place.def --out build/signoff/ci_bde_lane_early
	$(SIGNOFF) run signoff/bde.toml --early $(TOP_NETLIST) --out build/signoff/ci_bde_early

# full build and sign-off, outside CI
signoff: signoff-lane signoff-top

signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/bde_lane.toml --out build/signoff/bde_lane

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/bde.toml --out build/signoff/bde
