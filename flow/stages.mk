# Hook scripts as prerequisites of their stages, read after the flow's own Makefile, so that
# a changed script reruns its stage and those after it. PRE_GLOBAL_PLACE_HOOK_SOURCES,
# GLOBAL_PLACE_HOOK_SOURCES and CTS_HOOK_SOURCES list, in order, the scripts that a level's
# PRE_GLOBAL_PLACE_TCL, POST_GLOBAL_PLACE_TCL and POST_CTS_TCL source.
$(RESULTS_DIR)/2_1_floorplan.odb: $(FLOORPLAN_PLAN) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOORPLAN_PLAN)
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(PRE_GLOBAL_PLACE_HOOK_SOURCES) $(POST_GLOBAL_PLACE_TCL) \
	$(GLOBAL_PLACE_HOOK_SOURCES)
$(RESULTS_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(CTS_HOOK_SOURCES)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL)
