# Tool commands; the only make file that names them

SIMULATOR := poppy sim
SIM_LINT := poppy elab
SYNTHESIS := gatesyn
ROUTER := laypnr -exit
EQUIVALENCE := eqcheck
VERILATOR := verilator
VIEWER := openroad

.PHONY: check-tools
check-tools:
	@for tool in poppy gatesyn laypnr eqcheck verilator signoff; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

include tools/synthesis.mk
