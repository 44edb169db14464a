# Hook scripts as prerequisites of their stages, read after the flow's own Makefile, so that
# a changed script reruns its stage and those after it
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOORPLAN_PLAN) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOORPLAN_PLAN)
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)
