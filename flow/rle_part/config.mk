# rle_part partition: settings of the layout flow, by stage

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rle_part
export DESIGN_NICKNAME = rle_part

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

# Inputs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/floorplan.tcl
include $(WORK_HOME)/plan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place_hooks.tcl
export PRE_GLOBAL_PLACE_HOOK_SOURCES = $(FLOW_SCRIPTS)/regions.tcl $(FLOW_SCRIPTS)/blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hooks.tcl
export GLOBAL_PLACE_HOOK_SOURCES = $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spares.tcl
export SCAN_CHAINS = clk 0-11

# Spare cells
# Kits by cell without its sg13g2_ prefix, grid columns and rows (um), and units by instance name.
# The specification's spare cell plan derives them.
export SPARE_KITS = grid {inv_1 2 buf_2 1 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 sdfrbpq_1 1} \
	unit {inv_1 2 buf_2 1 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 sdfrbpq_1 2 tiehi 1 tielo 1}
export SPARE_GRID = grid {160 480 800} {310 590 870 1150}
export SPARE_UNITS = feed unit {^u_feed_in\.} queue unit {^u_record_queue\.}
export SPARE_CLOCK = clk

# Clock tree
# The tree starts at the clk pin. The kit's fanout limit of 8 holds on clock nets too, so no
# cluster of sinks is larger. Timing is repaired in the hook, once the constraints are read
# again against the built tree (CONSTRAINTS_SDC, from the Makefile).
# CTS_ARGS replaces the stock options, so they are all given here; CTS_TOOL_ARGS bounds the skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# The SRAMs' input hold times are large at the fast corner, so hold is repaired with margin.
export HOLD_SLACK_MARGIN = 0.1

# Global route
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export ROUTING_RESERVE = 0.3

# Fill
# Decap goes in before detailed routing, so that the router and the checks see it, and plain fill
# takes the rest of the rows. The kit's rule M1.b held with decap placed so (run p13) and with
# decap as fill after routing (trial run p14). DECAP_CELLS gives each cell's capacitance in pF,
# and DECAP_TARGETS the kind, instance pattern, capacitance (pF) and reach (um) of each group, in
# order of priority. The capacitances are the needs of the specification's decap table.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGETS = clock * 564 20 macro * 706 60 register * 1043 20
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
