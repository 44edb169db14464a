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

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk 0-11
