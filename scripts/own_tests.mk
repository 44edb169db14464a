# Tests of our own on the RTL beside sign-off's bench check, included by the project's Makefile.
# The benches are built in Verilator as sign-off builds them, each into a folder under build/own.

PYTHON ?= python3
OWN := build/own
OWN_BENCH = $(PYTHON) scripts/own_bench.py

# Cases of our own for the top's bench, made by model/gen_cases.py beside the locked ones
OWN_CASES := high_band_loss

# Access checker sources for each level's bench
ACCESS_CHECK_rle_part := tests/access/macro_pin_check.sv tests/access/partition_access_check.sv
ACCESS_CHECK_ornans_rle := $(ACCESS_CHECK_rle_part) tests/access/top_access_check.sv

# A test runs again when one of its sources changes: its stamp is written only after it passed
OWN_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tests/models/clock_gate_cell.sv \
    scripts/own_bench.py design.json designs/rle_part.json
OWN_CASE_FILES := $(foreach case,$(OWN_CASES),tests/cases/$(case).stim tests/cases/$(case).exp)

.PHONY: own-cases access-check access-check-rle_part access-check-ornans_rle

own-cases: $(OWN)/cases/passed

$(OWN)/cases/passed: $(OWN_SOURCES) $(OWN_CASE_FILES)
	@rm -f $@
	$(OWN_BENCH) --level ornans_rle --out $(@D) $(addprefix --run +test=,$(OWN_CASES))
	@touch $@

# The partition's bench runs its design description's runs, the top's its own and ours
access-check: access-check-rle_part access-check-ornans_rle

access-check-rle_part: $(OWN)/access_rle_part/passed
access-check-ornans_rle: $(OWN)/access_ornans_rle/passed

$(OWN)/access_rle_part/passed: $(OWN_SOURCES) $(ACCESS_CHECK_rle_part) $(wildcard tests/cases/part_*)
	@rm -f $@
	$(OWN_BENCH) --level rle_part --out $(@D) $(addprefix --with ,$(ACCESS_CHECK_rle_part)) --design-runs
	@touch $@

$(OWN)/access_ornans_rle/passed: $(OWN_SOURCES) $(ACCESS_CHECK_ornans_rle) $(wildcard tests/cases/*.stim tests/cases/*.exp)
	@rm -f $@
	$(OWN_BENCH) --level ornans_rle --out $(@D) $(addprefix --with ,$(ACCESS_CHECK_ornans_rle)) --design-runs \
	    $(addprefix --run +test=,$(OWN_CASES))
	@touch $@
