# Placement picture of the top by unit, and the top's cell count by unit

UNIT_PICTURE ?= runs/bde_units.png
UNIT_COUNTS ?= build/docs/bde_units.txt
UNIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef) $(TOP_LANE_LEF)

.PHONY: unit-picture
unit-picture:
	@mkdir -p $(dir $(UNIT_COUNTS))
	$${PYTHON_EXE:-python3} scripts/unit_picture.py --def $(TOP_BUILD)/final.def --netlist $(TOP_BUILD)/final.v \
	  --column synthesis=$(TOP_NETLIST) --column placed=$(TOP_BUILD)/place.v $(addprefix --lef ,$(UNIT_LEFS)) \
	  --image $(UNIT_PICTURE) --counts $(UNIT_COUNTS)
	@cat $(UNIT_COUNTS)
