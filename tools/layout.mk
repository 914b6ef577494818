# Layout steps that use the router's own commands

# The lane's GDS comes from laypnr's write_gds, which merges the kit's cells.
LANE_GDS_INPUTS = tools/lane_gds.tcl $(LANE_BUILD)/final.odb
lane_gds_command = mkdir -p $(LANE_BUILD)/logs && $(ROUTER) tools/lane_gds.tcl > $(LANE_BUILD)/logs/gds.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/gds.log; false; }
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb FORCE
	@$(call run_stamped,$(LANE_BUILD)/gds.stamp,$(LANE_GDS_INPUTS),lane_gds_command)
