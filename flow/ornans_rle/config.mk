# ornans_rle top level: settings of the layout flow, by stage

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ornans_rle
export DESIGN_NICKNAME = ornans_rle

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

# Inputs
# The partition comes as the abstract of its placed layout, a timing model per corner.
PARTITION_DIR = $(WORK_HOME)/../rle_part/results/ihp-sg13g2/rle_part/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(PARTITION_DIR)/rle_part.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds) $(PARTITION_DIR)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
	$(PARTITION_DIR)/rle_part_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
	$(PARTITION_DIR)/rle_part_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
	$(PARTITION_DIR)/rle_part_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/floorplan.tcl
include $(WORK_HOME)/plan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl

# Placement
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place_hooks.tcl
export PRE_GLOBAL_PLACE_HOOK_SOURCES = $(FLOW_SCRIPTS)/regions.tcl $(FLOW_SCRIPTS)/blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hooks.tcl
export GLOBAL_PLACE_HOOK_SOURCES = $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spares.tcl
export SCAN_CHAINS = clk 48-52 rec_clk 53-54

# Spare cells
# Kits by cell without its sg13g2_ prefix, grid columns and rows (um), and units by instance name.
# The specification's spare cell plan derives them. The grid's rows run along the middle of the
# south and north strips, clear of the FIFO macros and the partitions.
export SPARE_KITS = grid {inv_1 1 nand2_1 1 nor2_1 1} \
	unit {inv_1 2 buf_2 1 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 sdfrbpq_1 2 tiehi 1 tielo 1} \
	configuration {inv_1 2 buf_2 1 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 mux2_1 1 sdfrbpq_1 6 tiehi 1 tielo 1}
export SPARE_GRID = grid {500 1500 2500 3500} {215 1763}
export SPARE_UNITS = \
	ingress unit {^u_fail_ingress\.sample_} \
	configuration configuration {^u_fail_ingress\.(gap|group_map|next_map|open_map)_q} \
	error_records unit {^u_fail_ingress\.(hold|send)_} \
	error_landing unit {^u_record_arbiter\.(landing_error|error_)} \
	arbiter unit {^u_record_arbiter\.(priority|record_grant|room|fifo_flight|run_history|overflow_history)_q} \
	fifo_write unit {^u_record_fifo\.u_write\.} \
	fifo_read unit {^u_record_fifo\.u_read\.}
export SPARE_CLOCK = clk

# Clock tree
# The tree starts at clk and rec_clk. Clusters stay within the kit's fanout limit of 8, and
# CTS_TOOL_ARGS bounds the skew. The builder sees only the slow view's latency of each partition,
# so after the tree the top's leaves get delay cells until they meet the partitions' registers at
# every corner, once a tree buffer with a slower edge than CLOCK_DRIVER_EDGE has been made larger.
# The buses then get their repeaters, and the timing repair follows. The balance goes by trial
# routes, and weak trunk drivers read later at extraction than there: at an edge of 0.3 ns a
# buf_2 trunk driver came out at 0.45 ns and its leaves 0.39 ns late (run t17), at 0.15 ns the
# latest top flop was 0.21 ns off the mean (run t19).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# The tree is built from buffers alone. Left to pick inverters too, the builder strung up to 34
# levels of them along the north strip's bottom row once the spare cells were in, and the
# ingress's leaves arrived up to 0.69 ns after the mean, which no delay cell can take back.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export CTS_HOOK_SOURCES = $(foreach f,cells clock_ports reset_branch fifo_keepout bus_repeaters driver_stacks clock_balance driver_stacks cts_repair,$(FLOW_SCRIPTS)/$(f).tcl)
export CLOCK_PORT_CELL = sg13g2_buf_16
export CLOCK_BALANCE_CELL = sg13g2_dlygate4sd1_1
export CLOCK_DRIVER_EDGE = 0.15
export HOLD_SLACK_MARGIN = 0.1

# Large clock drivers over the supply via stacks
# Each large clock buffer or inverter is centred on the nearest followpin via stack of either
# supply net, at most DRIVER_STACK_REACH um from where the tree builder left it, so that its
# current reaches TopMetal1 without running along the rail past its neighbours. This runs before
# the clock balance and again behind it, for the drivers that the balance made larger.
export DRIVER_STACK_CELLS = sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16
export DRIVER_STACK_REACH = 12

# Partitions' reset branch
# The partitions' rst_n pins leave the placement's reset net for a branch of their own from the
# reset synchronizer's output, which the bus repeaters then buffer like a bus.
export RESET_BRANCH_PINS = u_part0/rst_n u_part1/rst_n u_part2/rst_n u_part3/rst_n
export RESET_BRANCH_CELL = sg13g2_buf_16

# Bus repeaters
# Every data net is held to a 0.7 ns edge (8% of the period) and 900 um of wire between
# repeaters, a tenth inside the bus plan's spacing to leave room for the router's detours. Nets
# ahead of the top's own RESET_PINS are left to the timing repair. The timing repair may not take
# repeaters out again, or it trades them for one large driver.
export MAX_TRANSITION = 0.7
export MAX_WIRE_LENGTH = 900
export SKIP_BUFFER_REMOVAL = 1
export RESET_PINS = RESET_B SET_B

# Global route
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# The channels between partitions carry the nets between the strips on their vertical layers,
# and the north strip's centre carries the pass-through bus and the east feeds past the
# ingress on its horizontal ones, so the top keeps less in reserve than the partition.
export ROUTING_RESERVE = Metal2 0.05 Metal3 0.1 Metal4 0.05 Metal5 0.1 TopMetal1 0.15
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/partition_antennas.tcl
# No signal crosses the FIFO macros on TopMetal1 (set up behind the clock tree, before the
# trial route of the clock balance)
export KEEPOUT_MACROS = $(SRAM_MACROS)

# Fill
# Decap goes in before detailed routing, so that the router and the checks see it, and plain fill
# takes the rest of the rows. The kit's rule M1.b held with decap placed so (runs p13 and t21) and
# with decap as fill after routing (trial run p14). DECAP_CELLS gives each cell's capacitance in
# pF, and DECAP_TARGETS the kind, instance pattern, capacitance (pF) and reach (um) of each group,
# in order of priority, with the needs of the specification's decap table. The macro group names
# the FIFO's SRAMs alone, since the partitions are blocks too.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179
export DECAP_TARGETS = clock * 675 20 macro *u_macro 280 60 register u_exp_station_* 282 20 register * 488 20
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/drop_regions.tcl
