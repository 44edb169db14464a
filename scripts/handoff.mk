# Hand-off views of both levels for chip integration, included by the project's Makefile

PYTHON ?= python3
OPENROAD ?= openroad
MAIN_PERIOD_NS ?= 8.000
HANDOFF := build/handoff

# The top's flow variant and sign-off folder. HANDOFF_SIGNOFF can name another folder of the
# top's sign-off, such as a run with --only, whose report then counts as partial.
HANDOFF_VARIANT ?= base
HANDOFF_SIGNOFF ?= build/signoff/ornans_rle
handoff_top = --top-variant $(HANDOFF_VARIANT) --top-signoff $(HANDOFF_SIGNOFF)

handoff_results = build/flow/$(1)/results/ihp-sg13g2/$(1)/$(call variant,$(1))
handoff_log = $(HANDOFF)/logs/$(1)

.PHONY: handoff handoff-netlist-rle_part handoff-netlist-ornans_rle check-handoff check-handoff-bad

# The routed netlists, from the level's final DEF
handoff-netlist-rle_part handoff-netlist-ornans_rle: handoff-netlist-%:
	@mkdir -p $(call handoff_log,$*)
	HANDOFF_LEFS="$(call layout_lefs,$*)" HANDOFF_DEF=$(call handoff_results,$*)/6_final.def \
	HANDOFF_NETLIST=$(call handoff_results,$*)/6_final_routed.v \
	HANDOFF_PHYSICAL_NETLIST=$(call handoff_results,$*)/6_final_physical.v \
		$(OPENROAD) -no_init -threads 1 -exit scripts/handoff_netlist.tcl > $(call handoff_log,$*)/netlist.log 2>&1 \
		|| { tail -5 $(call handoff_log,$*)/netlist.log; exit 1; }

# Every view from the signed-off layouts, in one folder per level with a manifest. It fails when
# a level's sign-off report is not PASS or an input that sign-off read has changed since, before
# the views are written and again once they are. HANDOFF_UNSIGNED=1 goes on, and the manifest
# then records what changed. Each level's layout run is its last run of runs/runs.csv at the
# stage of its variant (final for base, eco for an ECO), unless HANDOFF_RUNS names it, such as
# HANDOFF_RUNS="rle_part=p8". The constraints are written with the main clock at MAIN_PERIOD_NS,
# which the manifest records.
HANDOFF_UNSIGNED ?=
HANDOFF_RUNS ?=

handoff:
	$(PYTHON) scripts/handoff.py signed $(handoff_top) $(if $(HANDOFF_UNSIGNED),--unsigned)
	rm -rf $(HANDOFF)/rle_part $(HANDOFF)/ornans_rle $(HANDOFF)/manifest.json $(HANDOFF)/check
	mkdir -p $(HANDOFF)/logs && touch $(HANDOFF)/logs/started
	$(MAKE) abstract-rle_part handoff-netlist-rle_part
	$(MAKE) abstract-ornans_rle handoff-netlist-ornans_rle VARIANT_ornans_rle=$(HANDOFF_VARIANT)
	$(PYTHON) scripts/handoff.py sdc $(handoff_top) --out $(HANDOFF) --period $(MAIN_PERIOD_NS)
	$(PYTHON) scripts/handoff.py collect $(handoff_top) --out $(HANDOFF) --period $(MAIN_PERIOD_NS) \
	    --since $(HANDOFF)/logs/started \
	    $(if $(HANDOFF_UNSIGNED),--unsigned) $(addprefix --run ,$(HANDOFF_RUNS))

# The views read back: files against the manifest, the merged GDS, each LEF against its GDS,
# links, annotation, and each Liberty model against its level's netlist and parasitics within
# HANDOFF_TOLERANCE (ns)
HANDOFF_TOLERANCE ?= 0.010

# The GDS checks import KLayout's Python module, which not every Python has: the first of the
# flow's Python, PYTHON and python3 that imports it runs the check.
KLAYOUT_PYTHON ?= $(or $(firstword $(foreach python,$(PYTHON_EXE) $(PYTHON) python3,\
	$(if $(shell $(python) -c 'import klayout.db' 2>/dev/null && echo found),$(python)))),python3)

check-handoff:
	$(KLAYOUT_PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --tolerance $(HANDOFF_TOLERANCE)

# A copy of the top's views that must fail: exp_out[5]'s arc scaled by 1.2 in the slow model, the
# net of exp_out[5] taken out of the max RC parasitics, and the min RC parasitics missing.
# Unchanged files are hard links, which the damaged files replace. Then two LEFs that must fail
# against their GDS: the top's with the shape of exp_out[5] moved up by one Metal3 track, and the
# partition's without its Metal5 obstruction.
HANDOFF_BAD := build/handoff_bad

check-handoff-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF)/rle_part $(HANDOFF)/ornans_rle $(HANDOFF)/manifest.json $(HANDOFF_BAD)/
	$(PYTHON) scripts/view_fault.py liberty $(HANDOFF)/ornans_rle/ornans_rle_slow_1p08V_125C.lib \
	    $(HANDOFF_BAD)/ornans_rle/ornans_rle_slow_1p08V_125C.lib --pin 'exp_out[5]' --scale 1.2
	$(PYTHON) scripts/view_fault.py spef $(HANDOFF)/ornans_rle/ornans_rle_max_rc.spef \
	    $(HANDOFF_BAD)/ornans_rle/ornans_rle_max_rc.spef --net 'exp_out[5]'
	rm $(HANDOFF_BAD)/ornans_rle/ornans_rle_min_rc.spef
	! $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF_BAD) --levels ornans_rle --corners slow_1p08V_125C \
	    --no-gds --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_BAD)/check.txt
	cat $(HANDOFF_BAD)/check.txt
	grep -E '^FAIL: ornans_rle slow_1p08V_125C: clock-to-output max of exp_out\[5\] differs by \+[0-9.]+ ns' $(HANDOFF_BAD)/check.txt
	grep -E '^FAIL: ornans_rle slow_1p08V_125C: 1 loaded nets have no parasitics in ornans_rle_max_rc.spef, such as exp_out\[5\]' $(HANDOFF_BAD)/check.txt
	grep -E '^FAIL: ornans_rle: no SPEF, min RC, ornans_rle/ornans_rle_min_rc.spef is missing' $(HANDOFF_BAD)/check.txt
	mkdir -p $(HANDOFF_BAD)/moved_pin/ornans_rle $(HANDOFF_BAD)/no_obstruction/rle_part
	ln $(HANDOFF)/ornans_rle/ornans_rle.gds $(HANDOFF_BAD)/moved_pin/ornans_rle/
	$(PYTHON) scripts/lef_fault.py move-pin $(HANDOFF)/ornans_rle/ornans_rle.lef \
	    $(HANDOFF_BAD)/moved_pin/ornans_rle/ornans_rle.lef --pin 'exp_out[5]' --dy 0.42
	! $(KLAYOUT_PYTHON) scripts/check_lef_gds.py --handoff $(HANDOFF_BAD)/moved_pin --levels ornans_rle \
	    > $(HANDOFF_BAD)/moved_pin/check.txt
	cat $(HANDOFF_BAD)/moved_pin/check.txt
	grep -E '^FAIL: ornans_rle: pin exp_out\[5\] Metal3 at \(4007\.280 1699\.640 4008\.000 1699\.840\) lies on no GDS pin shape' \
	    $(HANDOFF_BAD)/moved_pin/check.txt
	grep -E '^FAIL: ornans_rle: GDS pin shape of exp_out\[5\] on Metal3 \(30/2\) at .* is no pin shape of the LEF' \
	    $(HANDOFF_BAD)/moved_pin/check.txt
	ln $(HANDOFF)/rle_part/rle_part.gds $(HANDOFF_BAD)/no_obstruction/rle_part/
	$(PYTHON) scripts/lef_fault.py drop-obstruction $(HANDOFF)/rle_part/rle_part.lef \
	    $(HANDOFF_BAD)/no_obstruction/rle_part/rle_part.lef --layer Metal5
	! $(KLAYOUT_PYTHON) scripts/check_lef_gds.py --handoff $(HANDOFF_BAD)/no_obstruction --levels rle_part \
	    > $(HANDOFF_BAD)/no_obstruction/check.txt
	cat $(HANDOFF_BAD)/no_obstruction/check.txt
	grep -E '^FAIL: rle_part: [0-9]+ shapes on Metal5 lie outside the LEF.s obstructions and pins' \
	    $(HANDOFF_BAD)/no_obstruction/check.txt
	@echo "check-handoff-bad: the damaged views failed as they must"
