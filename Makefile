# Ornans-RLE build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis targets (synth-LEVEL) and the executables of the flow
include $(ROOT)/tools/tools.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/own_tests.mk
include $(ROOT)/scripts/level_checks.mk
include $(ROOT)/scripts/handoff.mk
include $(ROOT)/scripts/clock_tree.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
OPENROAD ?= openroad
CONVERT ?= convert
FLOW_THREADS ?= 4
LEVELS = rle_part ornans_rle

export TMPDIR = /tmp

# Inputs and folders of each level
# The netlist's path is the one tools/tools.mk builds, so that a changed RTL is synthesized again
netlist = $(or $(NETLIST_$(1)),build/synth/$(1)/$(1).v)
sdc = $(or $(SDC_$(1)),constraints/$(1).sdc)
work = $(ROOT)/build/flow/$(1)
# A level's flow variant is base, unless VARIANT_LEVEL names another
variant = $(or $(VARIANT_$(1)),base)
results = $(call work,$(1))/results/ihp-sg13g2/$(1)/$(call variant,$(1))

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PLAN_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach m,1P_512x32 2P_512x32 2P_512x16 2P_256x32,$(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef)
PARTITION_LEF = $(call results,rle_part)/rle_part.lef
layout_lefs = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLAN_LEFS) $(if $(filter ornans_rle,$(1)),$(PARTITION_LEF))

# The specification, whose section RTL freeze fixes both outlines
SPEC = $(ROOT)/doc/spec.rst

# The flow's make, run from the level's own folder. It would copy the netlist again at every
# call and so redo every stage: the copies are made here instead, and kept out of its view.
orfs = $(MAKE) --no-print-directory -C $(call work,$(1)) \
	-f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/stages.mk \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call work,$(1)) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(call netlist,$(1))) SDC_FILE=$(abspath $(call sdc,$(1))) \
	CONSTRAINTS_SDC=$(abspath $(call sdc,$(1))) $(if $(VARIANT_$(1)),FLOW_VARIANT=$(VARIANT_$(1))) \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Timing of a stage in the flow's constraints and in sign-off's modes: level, stage
report_stage = for mode in flow func shift; do \
	REPORT_STAGE=$(2) REPORT_MODE=$$$$mode $(call orfs,$(1)) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_stage.tcl \
		RUN_LOG_NAME_STEM=report_$(2)_$$$$mode || exit 1; \
	done

# Floorplan check of a placed DEF: DEF, level, options
check_floorplan = $(PYTHON) $(ROOT)/scripts/check_floorplan.py --def $(1) \
	--plan $(call work,$(2))/plan/floorplan.tcl --config $(ROOT)/flow/$(2)/config.mk \
	--limits $(ROOT)/signoff/$(2).limits.toml --spec $(SPEC) --chains $(call results,$(2))/scan_chains.txt \
	--sdc $(call results,$(2))/2_floorplan.sdc \
	$(foreach f,$(PLAN_LEFS) $(if $(filter ornans_rle,$(2)),$(PARTITION_LEF)),--lef $(f)) $(3)

flow-exe:
	@test -x "$(FLOW_EXE)" || { echo "FLOW_EXE '$(FLOW_EXE)' is no executable: tools/tools.mk names the place-and-route executable"; exit 1; }

FORCE:

STAGES = place cts grt route final
REPORTED = place cts grt final

.PHONY: FORCE flow-exe ci-place check-floorplan-bad check-outline-bad signoff pin-table \
	$(foreach l,$(LEVELS),inputs-$(l) floorplan-$(l) check-floorplan-$(l) clean-flow-$(l) flow-$(l) \
		parasitics-$(l) abstract-$(l) \
		image-$(l) $(foreach s,$(STAGES),$(s)-$(l)) $(foreach s,$(REPORTED),report-$(s)-$(l)))

# The copies follow their sources by content, so that pointing a level at another netlist or SDC
# takes effect even when that file is older
define level_rules
$(call results,$(1))/1_2_yosys.v: $(call netlist,$(1)) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@ && rm -f $$(@D)/1_synth.odb && echo "new netlist $$<"; }

$(call results,$(1))/1_2_yosys.sdc: $(call sdc,$(1)) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { cp $$< $$@ && rm -f $$(@D)/1_synth.odb && echo "new constraints $$<"; }

inputs-$(1): flow-exe $(call results,$(1))/1_2_yosys.v $(call results,$(1))/1_2_yosys.sdc $(call work,$(1))/plan/floorplan.mk

floorplan-$(1): inputs-$(1)
	$(call orfs,$(1)) floorplan

place-$(1): inputs-$(1)
	$(call orfs,$(1)) place
	PLACED_NETLIST=$(call work,$(1))/placed.v $(call orfs,$(1)) run \
		RUN_SCRIPT=$(ROOT)/flow/scripts/write_placed.tcl RUN_LOG_NAME_STEM=write_placed

check-floorplan-$(1): place-$(1)
	LAYOUT_DEF=$(call work,$(1))/$(1).place.def $(call orfs,$(1)) run \
		RUN_SCRIPT=$(ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	$(call check_floorplan,$(call work,$(1))/$(1).place.def,$(1),--legal)

# Stages after placement, each from the database that the stage before saved
cts-$(1): inputs-$(1)
	$(call orfs,$(1)) cts

grt-$(1): inputs-$(1)
	$(call orfs,$(1)) grt

route-$(1): inputs-$(1)
	$(call orfs,$(1)) route

final-$(1): inputs-$(1)
	$(call orfs,$(1)) finish

report-place-$(1): place-$(1)
	$(call report_stage,$(1),3_place)

report-cts-$(1): cts-$(1)
	$(call report_stage,$(1),4_cts)

report-grt-$(1): grt-$(1)
	$(call report_stage,$(1),5_1_grt)

report-final-$(1): final-$(1)
	$(call report_stage,$(1),6_final)

# Layout picture, drawn by OpenROAD from the final DEF and reduced to a few colours
image-$(1):
	IMAGE_LEFS="$(call layout_lefs,$(1))" \
	IMAGE_DEF=$(call results,$(1))/6_final.def IMAGE_PNG=$(call work,$(1))/$(1).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit $(ROOT)/flow/scripts/image.tcl > $(call work,$(1))/image.log 2>&1 \
		|| { tail -5 $(call work,$(1))/image.log; exit 1; }
	$(CONVERT) $(call work,$(1))/$(1).png -colors 32 $(ROOT)/runs/layout_$(1).png

# Any of the flow's own targets, for a restart from one stage: make flow-LEVEL FLOW_TARGETS=do-5_1_grt
flow-$(1): inputs-$(1)
	$(call orfs,$(1)) $(FLOW_TARGETS)

clean-flow-$(1):
	rm -rf $(call work,$(1))
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Corner parasitics of each routed level, extracted by OpenRCX as sign-off extracts them: the
# kit's rules, the technology LEF's via resistances, and one extraction whose capacitance is scaled
# for the slow corner's maximum and the fast corner's minimum RC, as in sign-off's corner SPEFs.
# The abstracts and the hand-off's SPEF views are all made from these files.
RCX_PATTERNS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
capacitance_slow_1p08V_125C = 1.12
capacitance_typ_1p20V_25C = 1
capacitance_fast_1p32V_m40C = 0.88

corner_spefs = $(foreach corner,$(CORNER_NAMES),$(call results,$(1))/6_final_$(corner).spef)
abstract_views = $(call results,$(1))/$(1).lef $(foreach corner,$(CORNER_NAMES),$(call results,$(1))/$(1)_$(corner).lib)

# The top runs the signals between its strips vertically on TopMetal1 over the partitions, since
# the channels can't hold them. The partition's only TopMetal1 shapes are its supply straps, which
# stay in its LEF as pin shapes, so its LEF leaves TopMetal1 unobstructed.
ABSTRACT_OPEN_LAYERS_rle_part = TopMetal1

# Parasitics and abstract of each level. The SPEFs are extracted again when the final DEF is
# newer. The abstract is a LEF and a timing model per corner, each corner in a session of its own
# with its own parasitics, and the top's sessions read the partition's model of the same corner.
# The flow's run target ends with a pipe into tee, which hides a failed session, so old files are
# removed first and must be there after it.
define view_rules
$(call corner_spefs,$(1)) &: $(call results,$(1))/6_final.def $(ROOT)/flow/scripts/extract_corners.tcl
	rm -f $(call corner_spefs,$(1))
	EXTRACT_LEFS="$(call layout_lefs,$(1))" EXTRACT_DEF=$(call results,$(1))/6_final.def \
	EXTRACT_RULES=$(RCX_PATTERNS) SPEF_STEM=$(call results,$(1))/6_final \
	CORNER_CAPACITANCE="$(foreach corner,$(CORNER_NAMES),$(corner) $(capacitance_$(corner)))" \
		$(OPENROAD) -no_splash -no_init -threads $(FLOW_THREADS) -exit $(ROOT)/flow/scripts/extract_corners.tcl \
		> $(call work,$(1))/extract_corners.log 2>&1 || { tail -5 $(call work,$(1))/extract_corners.log; exit 1; }
	@for spef in $(call corner_spefs,$(1)); do test -s $$$$spef || { echo "parasitics-$(1): no $$$$spef"; exit 1; }; done

parasitics-$(1): $(call corner_spefs,$(1))

abstract-$(1): parasitics-$(1)
	rm -f $(call abstract_views,$(1))
	for corner in slow typ fast; do \
		PORT_DRIVERS=0 ABSTRACT_OPEN_LAYERS="$(ABSTRACT_OPEN_LAYERS_$(1))" $(call orfs,$(1)) run CORNERS=$$$$corner \
			RUN_SCRIPT=$(ROOT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner || exit 1; \
	done
	@for view in $(call abstract_views,$(1)); do test -s $$$$view || { echo "abstract-$(1): no $$$$view"; exit 1; }; done

$(call work,$(1))/results/ihp-sg13g2/$(1)/base/6_final.def:
	$(MAKE) final-$(1)
endef
$(foreach l,$(LEVELS),$(eval $(call view_rules,$(l))))

# The partition's views are remade when its layout, their script or its constraints change
$(PARTITION_LEF): $(call corner_spefs,rle_part) $(ROOT)/flow/scripts/abstract.tcl $(call sdc,rle_part)
	$(MAKE) abstract-rle_part

abstract-ornans_rle: $(PARTITION_LEF)

inputs-ornans_rle: $(PARTITION_LEF)

# Pin and supply tables of the integration notes, from the top's final DEF. They name the top's
# last final run in runs/runs.csv, unless PIN_TABLE_RUN names the run of that DEF.
PIN_TABLE_DEF ?= $(call results,ornans_rle)/6_final.def
PIN_TABLE_RUN ?=

pin-table:
	$(PYTHON) scripts/pin_table.py --def $(PIN_TABLE_DEF) $(if $(PIN_TABLE_RUN),--run $(PIN_TABLE_RUN)) \
		--into doc/integration.rst

# Floorplan plans in the fixed outlines
$(call work,rle_part)/plan/floorplan.mk: $(call netlist,rle_part) $(ROOT)/flow/floorplan.py $(SPEC)
	$(PYTHON) $(ROOT)/flow/floorplan.py --level rle_part --netlist $< --spec $(SPEC) \
		$(foreach f,$(PLAN_LEFS),--lef $(f)) --out $(@D)

$(call work,ornans_rle)/plan/floorplan.mk: $(call netlist,ornans_rle) $(ROOT)/flow/floorplan.py $(SPEC) \
		$(PARTITION_LEF) $(call work,rle_part)/plan/floorplan.txt
	$(PYTHON) $(ROOT)/flow/floorplan.py --level ornans_rle --netlist $< --spec $(SPEC) \
		$(foreach f,$(PLAN_LEFS) $(PARTITION_LEF),--lef $(f)) \
		--partition-plan $(call work,rle_part)/plan/floorplan.txt --out $(@D)

# Sign-off from the checkout: both levels to GDS, the partition's views between them, the
# sign-off command at each level and the project's own checks at 125 MHz, then the sign-off
# command and the timing checks again at 115 MHz on the same layouts. Every step runs, and the
# target fails if any of them did.
SIGNOFF ?= signoff
# Extra options of each level's sign-off run, such as --record or --release, and its cores
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(FLOW_THREADS)

# The 115 MHz grade: its sign-off runs in build/signoff/LEVEL_115, and its flat run and checks in
# build/flat_115 and build/level_checks_115
GRADE_115 = -D grade_suffix=_115 -D main_period_ns=8.695
CHECKS_115 = MAIN_PERIOD_NS=8.695 FLAT=build/flat_115 LEVEL_CHECKS=build/level_checks_115 \
	FLAT_SIGNOFF="rle_part=build/signoff/rle_part_115 ornans_rle=build/signoff/ornans_rle_115"

# Make runs a line that names $(MAKE) even under -n, so the sign-off runs have a line of their own,
# which make -n signoff only prints. A failed step is noted in a file until the end.
SIGNOFF_FAILED = build/signoff.failed

signoff:
	$(MAKE) final-rle_part
	$(MAKE) abstract-rle_part
	$(MAKE) final-ornans_rle
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	for config in rle_part ornans_rle; do \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED); done
	$(MAKE) -k own-checks cross-level-checks || touch $(SIGNOFF_FAILED)
	for config in rle_part ornans_rle; do \
		$(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(GRADE_115) \
			|| touch $(SIGNOFF_FAILED); done
	$(MAKE) -k timing-checks $(CHECKS_115) || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED) || { echo "signoff: a sign-off run or a check of our own failed"; exit 1; }

# CI: the partition through global placement, its checks, and the DEF for the early sign-off
CI_DEF = $(call work,rle_part)/rle_part.global_place.def
CI_NETLIST = $(call work,rle_part)/rle_part.global_place.v

ci-place: inputs-rle_part
	@start=$$(date +%s); \
	$(call orfs,rle_part) $(call results,rle_part)/3_3_place_gp.odb && \
	CI_DEF=$(CI_DEF) CI_NETLIST=$(CI_NETLIST) $(call orfs,rle_part) run RUN_SCRIPT=$(ROOT)/flow/scripts/ci_checks.tcl \
		RUN_LOG_NAME_STEM=ci_checks && \
	$(call check_floorplan,$(CI_DEF),rle_part); \
	status=$$?; echo "ci-place: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

$(CI_DEF):
	$(MAKE) ci-place

# The floorplan check on bad copies of the CI layout, each of which must fail with its own
# message: the west bank mirrored, and GROWN_FLOPS more scan flops placed in the core
GROWN_FLOPS = 5000
check-floorplan-bad: $(CI_DEF)
	sed -E '0,/RM_IHPSG13_1P_512x32/s/\) N ;/) FS ;/' $(CI_DEF) > $(call work,rle_part)/bad_mirrored_bank.def
	! $(call check_floorplan,$(call work,rle_part)/bad_mirrored_bank.def,rle_part)
	awk '/^END COMPONENTS/ { for (i = 0; i < $(GROWN_FLOPS); i++) \
		print "    - extra_flop_" i " sg13g2_sdfrbpq_1 + PLACED ( 480000 700560 ) N ;" } { print }' \
		$(CI_DEF) > $(call work,rle_part)/bad_grown.def
	$(call check_floorplan,$(call work,rle_part)/bad_grown.def,rle_part) > $(call work,rle_part)/bad_grown.log 2>&1; \
		status=$$?; grep -E "^(utilization|FAIL|check_floorplan)" $(call work,rle_part)/bad_grown.log; \
		test $$status -ne 0 && grep -q "^FAIL: utilization .* is over" $(call work,rle_part)/bad_grown.log

# The outline checks on bad copies, each of which must fail with its own message: the partition
# netlist with GROWN_FLOPS more flops, which takes it over the floorplan's bound of 70%, the top's
# netlist with TOP_GROWN_FLOPS more, over the strips' bound of 60%, and the CI layout with its die
# 20 sites wider. The top's plan reads the partition's size from a LEF of its outline alone.
BAD = $(call work,rle_part)/bad
TOP_GROWN_FLOPS = 12000
check-outline-bad: $(CI_DEF) $(call netlist,rle_part) $(call netlist,ornans_rle)
	@mkdir -p $(BAD)
	awk '/^endmodule/ { for (i = 0; i < $(GROWN_FLOPS); i++) print "  sg13g2_dfrbpq_1 extra_flop_" i " ();" } { print }' \
		$(call netlist,rle_part) > $(BAD)/grown.v
	$(PYTHON) $(ROOT)/flow/floorplan.py --level rle_part --netlist $(BAD)/grown.v --spec $(SPEC) \
		$(foreach f,$(PLAN_LEFS),--lef $(f)) --out $(BAD)/plan > $(BAD)/grown.log 2>&1; \
		status=$$?; cat $(BAD)/grown.log; test $$status -ne 0 && grep -q "does not fit its fixed outline" $(BAD)/grown.log
	awk '/^endmodule/ { for (i = 0; i < $(TOP_GROWN_FLOPS); i++) print "  sg13g2_dfrbpq_1 extra_flop_" i " ();" } { print }' \
		$(call netlist,ornans_rle) > $(BAD)/top_grown.v
	awk '/^die_(width|height)_um/ { size[$$1] = $$2 } END { printf "MACRO rle_part\n  CLASS BLOCK ;\n  SIZE %s BY %s ;\nEND rle_part\n", \
		size["die_width_um"], size["die_height_um"] }' $(call work,rle_part)/plan/floorplan.txt > $(BAD)/rle_part_outline.lef
	$(PYTHON) $(ROOT)/flow/floorplan.py --level ornans_rle --netlist $(BAD)/top_grown.v --spec $(SPEC) \
		$(foreach f,$(PLAN_LEFS) $(BAD)/rle_part_outline.lef,--lef $(f)) \
		--partition-plan $(call work,rle_part)/plan/floorplan.txt --out $(BAD)/top_plan > $(BAD)/top_grown.log 2>&1; \
		status=$$?; cat $(BAD)/top_grown.log; test $$status -ne 0 && grep -q "does not fit its fixed outline" $(BAD)/top_grown.log
	sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 979200 1406160 ) ;/' $(CI_DEF) > $(BAD)/wide_die.def
	$(call check_floorplan,$(BAD)/wide_die.def,rle_part) > $(BAD)/wide_die.log 2>&1; \
		status=$$?; grep -E "^(die|FAIL: die|check_floorplan)" $(BAD)/wide_die.log; \
		test $$status -ne 0 && grep -q "differs from the outline fixed at RTL freeze" $(BAD)/wide_die.log
