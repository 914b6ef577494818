# Tool commands; the only make file that names them

SIMULATOR := poppy sim
SIM_LINT := poppy elab
SYNTHESIS := gatesyn
ROUTER := laypnr -exit
EQUIVALENCE := eqcheck
VERILATOR := verilator
VIEWER := openroad
