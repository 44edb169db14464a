# Tests of our own on the RTL beside sign-off's bench check, included by the project's Makefile.
# The benches are built in Verilator as sign-off builds them, each into a folder under build/own.

PYTHON ?= python3
OWN := build/own
OWN_BENCH = $(PYTHON) scripts/own_bench.py

# Cases of our own for the top's bench, made by model/gen_cases.py beside the locked ones
OWN_CASES := high_band_loss
OWN_CASES += record_reset_partial_link
OWN_CASES += fifo_last_entry

# Access checker sources for each level's bench
ACCESS_CHECK_rle_part := tests/access/macro_pin_check.sv tests/access/partition_access_check.sv
ACCESS_CHECK_ornans_rle := $(ACCESS_CHECK_rle_part) tests/access/top_access_check.sv

# A test runs again when one of its sources changes: its stamp is written only after it passed
OWN_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tests/models/clock_gate_cell.sv \
    scripts/own_bench.py design.json designs/rle_part.json
OWN_CASE_FILES := $(foreach case,$(OWN_CASES),tests/cases/$(case).stim tests/cases/$(case).exp)

.PHONY: own-cases access-check access-check-rle_part access-check-ornans_rle mutant-tests \
    directed-tests directed-tests-unmended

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

# Each mutant of sign-off's draw that the benches let through, and each fault reported from
# outside that draw, as a patch on a copy of the RTL, must fail the test made for it, with that
# test's message, where the clean RTL passes.
# mutant_test LEVEL, PATCH, BENCH OPTIONS, MESSAGE
MUTANTS := tests/cases/mutants
mutant_test = $(OWN_BENCH) --level $(1) --out $(OWN)/mutant_$(basename $(notdir $(2))) --patch $(MUTANTS)/$(2) \
    $(3) --expect-fail '$(4)'

# The RTL's own assertion stops a run at the first write into a full FIFO, before the ports can
# show it, so the FIFO fault's run goes on past its assertion failures.
PAST_ASSERTIONS := +verilator+error+limit+100

mutant-tests: own-cases access-check directed-tests
	$(call mutant_test,rle_part,rle_part_106_record_read.patch,$(addprefix --with ,$(ACCESS_CHECK_rle_part)) \
	    --design-runs,access check: .*512 x (16|32) record read enabled)
	$(call mutant_test,rle_part,rle_part_108_feed_input_gate.patch,$(addprefix --with ,$(ACCESS_CHECK_rle_part)) \
	    --design-runs,access check: .*feed input gate enabled)
	$(call mutant_test,ornans_rle,ornans_rle_12_record_write_register.patch, \
	    $(addprefix --with ,$(ACCESS_CHECK_ornans_rle)) --run +test=workload,access check: .*u_part2.u_run_engine.u_record_low.*B_MEN enabled)
	$(call mutant_test,ornans_rle,ornans_rle_8_done_band_bit_8.patch,--run +test=high_band_loss,CHECK FAILED.*overflow record b[0-9a-f]{15} ends before it starts)
	$(call mutant_test,rle_part,ornans_rle_101_first_map_open_clear.patch, \
	    --bench $(REPEATED_MAP_BENCH) --run +test=repeated_map,CHECK FAILED.*overflow record [0-9a-f]+ has first map 5 band 3[^0-9])
	$(call mutant_test,ornans_rle,ornans_rle_link_buffer_tail_reset.patch, \
	    --run +test=record_reset_partial_link,CHECK FAILED.*partition [0-3] sent record [0-9a-f]{16} that the model does not have at or after its place)
	$(call mutant_test,ornans_rle,ornans_rle_fifo_in_flight_start.patch, \
	    --run '+test=fifo_last_entry $(PAST_ASSERTIONS)',CHECK FAILED.*record [0-9a-f]{16} offered before rec_rst_n was not offered again first)
	@echo "mutant-tests: all seven mutants failed their tests as they must"

# Directed benches of our own, for rules that the locked benches can't drive: a map number used
# twice, and reset pins that overlap between clock edges
DIRECTED := tests/directed
REPEATED_MAP_BENCH := $(DIRECTED)/rle_part_repeated_map_tb.sv
POWER_ON_RESET_BENCH := $(DIRECTED)/ornans_rle_power_on_reset_tb.sv
POWER_ON_RESET_RUNS := main_reset_long record_reset_long both_resets_brief

directed-tests: $(OWN)/directed_rle_part/passed $(OWN)/directed_ornans_rle/passed

$(OWN)/directed_rle_part/passed: $(OWN_SOURCES) $(REPEATED_MAP_BENCH)
	@rm -f $@
	$(OWN_BENCH) --level rle_part --out $(@D) --bench $(REPEATED_MAP_BENCH) --run +test=repeated_map
	@touch $@

$(OWN)/directed_ornans_rle/passed: $(OWN_SOURCES) $(POWER_ON_RESET_BENCH)
	@rm -f $@
	$(OWN_BENCH) --level ornans_rle --out $(@D) --bench $(POWER_ON_RESET_BENCH) \
	    $(addprefix --run +test=,$(POWER_ON_RESET_RUNS))
	@touch $@

# Each directed bench must fail with its own message on a copy of the RTL without the fix it
# covers. The long rec_rst_n clears the read side by itself, so record_reset_long passes on that
# copy too and is left out here.
UNMENDED := tests/cases/unmended

directed-tests-unmended: directed-tests
	$(OWN_BENCH) --level rle_part --out $(OWN)/unmended_record_queue --patch $(UNMENDED)/record_queue_first_map.patch \
	    --bench $(REPEATED_MAP_BENCH) --run +test=repeated_map \
	    --expect-fail 'CHECK FAILED.*overflow record [0-9a-f]+ has first map 5 band 3,'
	$(OWN_BENCH) --level ornans_rle --out $(OWN)/unmended_record_fifo --patch $(UNMENDED)/record_fifo_power_on_reset.patch \
	    --bench $(POWER_ON_RESET_BENCH) --run +test=main_reset_long --run +test=both_resets_brief --each-fails \
	    --expect-fail 'CHECK FAILED.*record [0-9a-f]+ of the old map 17 was delivered after the power-on reset'
	@echo "directed-tests-unmended: both copies failed their tests as they must"
