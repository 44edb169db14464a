# Tests of our own on the RTL beside sign-off's bench check, included by the project's Makefile.
# The benches are built in Verilator as sign-off builds them, each into a folder under build/own.

PYTHON ?= python3
OWN := build/own
OWN_BENCH = $(PYTHON) scripts/own_bench.py

# Cases of our own for the top's bench, made by model/gen_cases.py beside the locked ones
OWN_CASES := high_band_loss

# A test runs again when one of its sources changes: its stamp is written only after it passed
OWN_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tests/models/clock_gate_cell.sv \
    scripts/own_bench.py design.json designs/rle_part.json
OWN_CASE_FILES := $(foreach case,$(OWN_CASES),tests/cases/$(case).stim tests/cases/$(case).exp)

.PHONY: own-cases

own-cases: $(OWN)/cases/passed

$(OWN)/cases/passed: $(OWN_SOURCES) $(OWN_CASE_FILES)
	@rm -f $@
	$(OWN_BENCH) --level ornans_rle --out $(@D) $(addprefix --run +test=,$(OWN_CASES))
	@touch $@
