# Tool commands; the only make file that names them

SIMULATOR := poppy sim
SIM_LINT := poppy elab
SYNTHESIS := gatesyn
ROUTER := laypnr -exit
EQUIVALENCE := eqcheck
VERILATOR := verilator
VIEWER := openroad
EXTRACTOR := openroad -no_init -exit

# The router warns where one clock reaches two clock pins of a block's
# Liberty model (the lane in mode shift); the top's constraint check
# expects this warning there.
ROUTER_ONE_CLOCK_PINS := STA-3792

.PHONY: check-tools
check-tools:
	@for tool in poppy gatesyn laypnr eqcheck verilator signoff; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Extraction of a DEF by the open tools (flow/extract.tcl), as sign-off
# extracts: $(call open_extract,DEF,SPEF,LOG,extra environment)
open_extract = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$(1) SPEF=$(2) $(4) \
	$(EXTRACTOR) flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); false; }

include tools/synthesis.mk
