# Checks of our own on the netlists and the RTL, included by the project's Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim_checks.mk

PYTHON ?= python3
CHECKS := build/checks

check_results = build/flow/$(1)/results/ihp-sg13g2/$(1)/base

# A level's netlist is the routed one, or the placed one while that is newer or alone. The chain
# report comes from the same placement. CHECK_NETLIST_<level> and CHECK_CHAINS_<level> name others.
check_netlist = $(or $(CHECK_NETLIST_$(1)),$(firstword $(shell ls -t $(wildcard $(call check_results,$(1))/6_final.v build/flow/$(1)/placed.v) 2>/dev/null) build/flow/$(1)/placed.v))
check_chains = $(or $(CHECK_CHAINS_$(1)),$(call check_results,$(1))/scan_chains.txt)

# The flat design is the top's netlist with each partition instance bound to the partition's
flat_netlists = $(call check_netlist,ornans_rle) $(call check_netlist,rle_part)
level_netlists_rle_part = $(call check_netlist,rle_part)
level_netlists_ornans_rle = $(flat_netlists)

# Partition k's chains sit on the top's scan ports 12k to 12k + 11
level_chains_rle_part = --report $(call check_chains,rle_part)
level_chains_ornans_rle = --report $(call check_chains,ornans_rle) --report $(call check_chains,rle_part)@0,12,24,36

# A command's output kept in a file and shown, with the command's exit status: command, file
keep = $(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: count-flops count-flops-bad scan-shift-rle_part scan-shift-ornans_rle scan-shift-bad \
	reset-x-rle_part reset-x-ornans_rle reset-x-bad check-spares check-spares-bad own-checks own-checks-bad

own-checks: count-flops scan-shift-rle_part scan-shift-ornans_rle reset-x-rle_part reset-x-ornans_rle check-spares

own-checks-bad: count-flops-bad scan-shift-bad reset-x-bad check-spares-bad

# Flops on the pass-through bits and around the stop loop
count-flops:
	@mkdir -p $(CHECKS)
	@$(call keep,$(PYTHON) scripts/count_flops.py $(flat_netlists),$(CHECKS)/count_flops.txt)

# Three copies that must fail: station B's flop of bit 5 turned into a buffer, an extra flop in
# front of partition 1's grant input, and the FIFO write pointer's clock gate with its enable cut,
# through which the loop now passes
count-flops-bad:
	@rm -rf $(CHECKS)/count_flops_bad && mkdir -p $(CHECKS)/count_flops_bad
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,ornans_rle) $(CHECKS)/count_flops_bad/buffer.v \
	    --buffer 'u_exp_station_b.exp_q[5]'
	! $(PYTHON) scripts/count_flops.py $(CHECKS)/count_flops_bad/buffer.v $(call check_netlist,rle_part) \
	    > $(CHECKS)/count_flops_bad/buffer.txt
	grep -E '^5 .*1 flops on a path to exp_out\[5\]' $(CHECKS)/count_flops_bad/buffer.txt
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,ornans_rle) $(CHECKS)/count_flops_bad/delay.v \
	    --delay u_part1 record_grant clk
	! $(PYTHON) scripts/count_flops.py $(CHECKS)/count_flops_bad/delay.v $(call check_netlist,rle_part) \
	    > $(CHECKS)/count_flops_bad/delay.txt
	grep -E 'record_grant_q\[1\] +8 +arbiter grant to partition grant input passes 1 other flops' \
	    $(CHECKS)/count_flops_bad/delay.txt
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,ornans_rle) $(CHECKS)/count_flops_bad/gate.v \
	    --cut u_record_fifo.u_write.u_gate_pointer.u_cell GATE
	! $(PYTHON) scripts/count_flops.py $(CHECKS)/count_flops_bad/gate.v $(call check_netlist,rle_part) \
	    > $(CHECKS)/count_flops_bad/gate.txt
	grep -E 'record_grant_q\[1\] +- +no data path from FIFO write to level' $(CHECKS)/count_flops_bad/gate.txt
	@echo "count-flops-bad: the three copies failed as they must"

# Scan shift through every chain: trace and stimulus, simulation, verdict
# scan_shift LEVEL, FOLDER, NETLISTS, CHAIN REPORTS
define scan_shift
@rm -rf $(2) && mkdir -p $(2)
$(PYTHON) scripts/scan_shift.py prepare $(3) --top $(1) $(4) --out $(2)
$(call sim_gates,$(1)_scan_tb,$(3) tests/scan/$(1)_scan_tb.sv,$(2)/sim.log,+stimulus=$(2)/stimulus.txt \
    +response=$(2)/response.txt +cycles=$$(cat $(2)/cycles)) || (tail -20 $(2)/sim.log; exit 1)
endef

scan-shift-rle_part scan-shift-ornans_rle: scan-shift-%:
	$(call scan_shift,$*,$(CHECKS)/scan_$*,$(level_netlists_$*),$(level_chains_$*))
	@$(call keep,$(PYTHON) scripts/scan_shift.py check --out $(CHECKS)/scan_$*,$(CHECKS)/scan_$*/result.txt)

# Two copies that must fail: the partition with the scan inputs of flop 100 of chain 2 and flop 200
# of chain 5 swapped, and the top with the scan input of flop 100 of chain 50 left open
scan-shift-bad:
	@rm -rf $(CHECKS)/scan_bad && mkdir -p $(CHECKS)/scan_bad
	first=$$(awk '$$2 == 2 { print $$104 }' $(call check_chains,rle_part)); \
	second=$$(awk '$$2 == 5 { print $$204 }' $(call check_chains,rle_part)); \
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,rle_part) $(CHECKS)/scan_bad/swapped.v --swap SCD "$$first" "$$second"
	$(call scan_shift,rle_part,$(CHECKS)/scan_bad/rle_part,$(CHECKS)/scan_bad/swapped.v,$(level_chains_rle_part))
	! $(PYTHON) scripts/scan_shift.py check --out $(CHECKS)/scan_bad/rle_part > $(CHECKS)/scan_bad/rle_part.txt
	cat $(CHECKS)/scan_bad/rle_part.txt
	grep -E '^2 .* miss ' $(CHECKS)/scan_bad/rle_part.txt && grep -E '^5 .* miss ' $(CHECKS)/scan_bad/rle_part.txt
	flop=$$(awk '$$2 == 50 { print $$104 }' $(call check_chains,ornans_rle)); \
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,ornans_rle) $(CHECKS)/scan_bad/cut.v --cut "$$flop" SCD
	$(call scan_shift,ornans_rle,$(CHECKS)/scan_bad/ornans_rle,$(CHECKS)/scan_bad/cut.v $(call check_netlist,rle_part),$(level_chains_ornans_rle))
	! $(PYTHON) scripts/scan_shift.py check --out $(CHECKS)/scan_bad/ornans_rle > $(CHECKS)/scan_bad/ornans_rle.txt
	grep -E '^50 .* miss ' $(CHECKS)/scan_bad/ornans_rle.txt
	@echo "scan-shift-bad: both copies failed as they must"

# Four-state reset bench on the RTL and on the level's netlist. It passes only with the bench's PASS
# line and the simulator's exit status 0, since a failed RTL assertion leaves the bench's verdict as
# it was.
# reset_x_verdict NAME, LOG
reset_x_verdict = printf '%s: ' "$(1)"; grep -E '^reset_x: (PASS|FAIL)' $(2) || echo "no verdict in $(2)"; \
	status=$$(cat $(2).status); [ "$$status" = 0 ] && grep -q '^reset_x: PASS' $(2) \
	|| { echo "reset_x: FAIL, simulator exit $$status, see $(2)"; exit 1; }

reset-x-rle_part reset-x-ornans_rle: reset-x-%:
	@mkdir -p $(CHECKS)/reset_x
	$(call sim_rtl,$*_reset_x_tb,tests/reset_x/$*_reset_x_tb.sv,$(CHECKS)/reset_x/$*_rtl.log); \
	    echo $$? > $(CHECKS)/reset_x/$*_rtl.log.status
	$(call sim_gates,$*_reset_x_tb,$(level_netlists_$*) tests/reset_x/$*_reset_x_tb.sv,$(CHECKS)/reset_x/$*_gates.log); \
	    echo $$? > $(CHECKS)/reset_x/$*_gates.log.status
	@$(call reset_x_verdict,RTL,$(CHECKS)/reset_x/$*_rtl.log)
	@$(call reset_x_verdict,$(level_netlists_$*),$(CHECKS)/reset_x/$*_gates.log)

# Two copies that must fail: the partition with the reset of record_level[0]'s flop cut, and the
# top with the reset of the link_valid flop cut
reset-x-bad:
	@rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,rle_part) $(CHECKS)/reset_x_bad/rle_part.v \
	    --cut 'u_record_queue.level[0]' RESET_B
	! $(call sim_gates,rle_part_reset_x_tb,$(CHECKS)/reset_x_bad/rle_part.v tests/reset_x/rle_part_reset_x_tb.sv,$(CHECKS)/reset_x_bad/rle_part.log)
	grep -E '^reset_x: FAIL' $(CHECKS)/reset_x_bad/rle_part.log
	$(PYTHON) scripts/netlist_fault.py $(call check_netlist,ornans_rle) $(CHECKS)/reset_x_bad/ornans_rle.v \
	    --cut u_record_fifo.u_read.link_valid_q RESET_B
	! $(call sim_gates,ornans_rle_reset_x_tb,$(CHECKS)/reset_x_bad/ornans_rle.v $(call check_netlist,rle_part) \
	    tests/reset_x/ornans_rle_reset_x_tb.sv,$(CHECKS)/reset_x_bad/ornans_rle.log)
	grep -E '^reset_x: FAIL' $(CHECKS)/reset_x_bad/ornans_rle.log
	@echo "reset-x-bad: both copies failed as they must"

# Spare cells of each level's final DEF against the specification's plan (level_lefs: the cells,
# SRAMs and partition)
check_spares = $(PYTHON) scripts/check_spares.py --spec doc/spec.rst $(foreach f,$(level_lefs),--lef $(f))
SPARES_BAD := $(CHECKS)/spares_bad

check-spares:
	@mkdir -p $(CHECKS)
	status=0; \
	$(check_spares) --level rle_part --def $(call check_results,rle_part)/6_final.def --out $(CHECKS)/spares_rle_part.txt \
	    > /dev/null || status=1; \
	$(check_spares) --level ornans_rle --def $(call check_results,ornans_rle)/6_final.def --out $(CHECKS)/spares_ornans_rle.txt \
	    > /dev/null || status=1; \
	grep -h -E '^(FAIL|check_spares)' $(CHECKS)/spares_rle_part.txt $(CHECKS)/spares_ornans_rle.txt; exit $$status

# Five copies that must fail, each with one fault: a spare NAND2 of the partition's grid taken
# out, a spare MUX2's select moved from its tie to a flop's output, a spare inverter given a flop's
# data pin as its load, a spare flop of the feed cluster moved 200 um east (the cluster's median
# moves with it, so the check sees a little less or more), and at the top a flop of the
# configuration cluster taken out
check-spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(PYTHON) scripts/spare_fault.py $(call check_results,rle_part)/6_final.def $(SPARES_BAD)/missing.def \
	    --missing spare_grid_2_2_nand2_1_0
	! $(check_spares) --level rle_part --def $(SPARES_BAD)/missing.def > $(SPARES_BAD)/missing.txt
	grep -E '^FAIL: spare_grid_2_2_nand2_1_0 \(sg13g2_nand2_1\) of cluster grid_2_2 is missing' $(SPARES_BAD)/missing.txt
	$(PYTHON) scripts/spare_fault.py $(call check_results,rle_part)/6_final.def $(SPARES_BAD)/driven.def \
	    --driven spare_queue_mux2_1_0 S
	! $(check_spares) --level rle_part --def $(SPARES_BAD)/driven.def > $(SPARES_BAD)/driven.txt
	grep -E '^FAIL: spare_queue_mux2_1_0 .* input S is driven by .*/Q on net .*, not by a tie of its cluster' $(SPARES_BAD)/driven.txt
	$(PYTHON) scripts/spare_fault.py $(call check_results,rle_part)/6_final.def $(SPARES_BAD)/load.def \
	    --load spare_grid_1_1_inv_1_0 Y
	! $(check_spares) --level rle_part --def $(SPARES_BAD)/load.def > $(SPARES_BAD)/load.txt
	grep -E '^FAIL: spare_grid_1_1_inv_1_0 .* drives 1 loads on net spare_fault_load' $(SPARES_BAD)/load.txt
	$(PYTHON) scripts/spare_fault.py $(call check_results,rle_part)/6_final.def $(SPARES_BAD)/moved.def \
	    --moved spare_feed_sdfrbpq_1_1 200
	! $(check_spares) --level rle_part --def $(SPARES_BAD)/moved.def > $(SPARES_BAD)/moved.txt
	grep -E '^FAIL: spare_feed_sdfrbpq_1_1 .* lies [0-9]{3}\.[0-9] um east .* beyond 60 um' $(SPARES_BAD)/moved.txt
	$(PYTHON) scripts/spare_fault.py $(call check_results,ornans_rle)/6_final.def $(SPARES_BAD)/top_missing.def \
	    --missing spare_configuration_sdfrbpq_1_5
	! $(check_spares) --level ornans_rle --def $(SPARES_BAD)/top_missing.def > $(SPARES_BAD)/top_missing.txt
	grep -E '^FAIL: spare_configuration_sdfrbpq_1_5 \(sg13g2_sdfrbpq_1\) of cluster configuration is missing' \
	    $(SPARES_BAD)/top_missing.txt
	@echo "check-spares-bad: all five copies failed as they must"
