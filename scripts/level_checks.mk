# Checks across both levels on the routed layouts, included by the project's Makefile

PYTHON ?= python3
FLAT := build/flat
LEVEL_CHECKS := build/level_checks

.PHONY: flat-timing flat-timing-bad

# Flat timing in both modes at both corners, with parasitics extracted from each level's final DEF
flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(FLAT)

# Two runs that must fail, each on the parasitics and netlists of the last good run: clk's period
# cut to 4 ns in a copy of the constraints, and the partition's slow parasitics missing
flat_reuse = $(foreach level,ornans_rle rle_part,--netlist $(level)=$(FLAT)/$(level)/$(level).v \
	--spef $(level):slow_1p08V_125C=$(FLAT)/$(level)/slow_1p08V_125C.spef)

flat-timing-bad:
	@rm -rf $(FLAT)/bad && mkdir -p $(FLAT)/bad
	sed 's/-name clk -period 8.695/-name clk -period 4.0/' constraints/ornans_rle.sdc > $(FLAT)/bad/short_period.sdc
	! grep -q 'period 8.695 \[get_ports clk\]' $(FLAT)/bad/short_period.sdc
	! $(PYTHON) scripts/flat_timing.py --out $(FLAT)/bad/short_period --sdc $(FLAT)/bad/short_period.sdc \
	    --modes func --corners slow_1p08V_125C $(flat_reuse) > $(FLAT)/bad/short_period.txt
	grep -E '^  func slow_1p08V_125C: setup WNS -' $(FLAT)/bad/short_period.txt
	! $(PYTHON) scripts/flat_timing.py --out $(FLAT)/bad/no_spef --modes func --corners slow_1p08V_125C \
	    $(flat_reuse) --spef rle_part:slow_1p08V_125C=$(FLAT)/bad/no_such.spef > $(FLAT)/bad/no_spef.txt
	grep -E 'no file .*no_such.spef' $(FLAT)/bad/no_spef.txt
	@echo "flat-timing-bad: both runs failed as they must"
