# Clock tree of a placed level, stage by stage, included by the project's Makefile
#
#   clock-tree        tables of TREE_DB (a flow database with its clock tree) in TREE_OUT
#   clock-tree-diff   where the trees in TREE_DIFF (NAME=FOLDER ...) differ
#   clock-sinks       where the sinks of the placed layouts in TREE_DIFF lie, by unit and by gate

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

TREE_RESULTS ?= build/flow/rle_part/results/ihp-sg13g2/rle_part/base
TREE_DB ?= $(TREE_RESULTS)/4_1_cts.odb
TREE_SDC ?= $(TREE_RESULTS)/4_cts.sdc
TREE_OUT ?= build/clock_tree/rle_part
TREE_DIFF ?=
# Period of the power figure (ns); empty: the constraints' own
TREE_PERIOD ?=
TREE_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,1P_512x32 2P_512x32 2P_512x16 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: clock-tree clock-tree-diff clock-sinks

clock-tree: flow-exe
	@mkdir -p $(TREE_OUT)
	WALK_ODB=$(TREE_DB) WALK_SDC=$(TREE_SDC) WALK_LIBERTY="$(TREE_LIBERTY)" WALK_OUT=$(TREE_OUT) \
	WALK_PERIOD=$(TREE_PERIOD) WALK_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
		$(FLOW_EXE) -threads $(FLOW_THREADS) -exit scripts/clock_tree_walk.tcl > $(TREE_OUT)/walk.log 2>&1 \
		|| { tail -5 $(TREE_OUT)/walk.log; exit 1; }
	@grep -E "^clock_tree_walk:|latency|skew|^Clock |^Total " $(TREE_OUT)/walk.log

clock-tree-diff:
	@test -n "$(TREE_DIFF)" || { echo "clock-tree-diff: TREE_DIFF names no trees"; exit 1; }
	$(PYTHON) scripts/clock_tree_compare.py --gates $(TREE_DIFF)

clock-sinks:
	@test -n "$(TREE_DIFF)" || { echo "clock-sinks: TREE_DIFF names no layouts"; exit 1; }
	$(PYTHON) scripts/clock_sink_spread.py $(TREE_DIFF)
