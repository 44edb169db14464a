# Checks across both levels on the routed layouts, included by the project's Makefile

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
MAIN_PERIOD_NS ?= 8.000
FLAT := build/flat
LEVEL_CHECKS := build/level_checks

# A figure at the main clock's period p, for the messages that bad inputs must give: expression, format
at_period = $(shell awk 'BEGIN { p = $(MAIN_PERIOD_NS); printf "$(2)", $(1) }')

TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

level_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,1P_512x32 2P_512x32 2P_512x16 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef) \
	build/flow/rle_part/results/ihp-sg13g2/rle_part/base/rle_part.lef

.PHONY: flat-timing flat-timing-bad bus-plan bus-plan-doc bus-plan-bad level-checks level-checks-bad current-density \
	current-density-case current-density-bad port-budgets port-budgets-case port-budgets-bad \
	cross-level-checks cross-level-checks-bad timing-checks timing-classes timing-classes-bad

# Every check here reads its constraints with the main clock at MAIN_PERIOD_NS. The timing checks
# are those that change with it, which make signoff runs again at the 115 MHz grade.
cross-level-checks: flat-timing bus-plan level-checks current-density port-budgets

timing-checks: flat-timing bus-plan level-checks port-budgets

cross-level-checks-bad: flat-timing-bad bus-plan-bad level-checks-bad current-density-bad port-budgets-bad

# Flat timing in both modes at both corners, on the netlists and parasitics of each level's last
# sign-off run (build/signoff/LEVEL). FLAT_SIGNOFF names other output folders of a sign-off run,
# such as LEVEL=build/signoff_runs/NAME of a run with --only and --out.
FLAT_SIGNOFF ?=
flat_inputs = $(addprefix --signoff ,$(FLAT_SIGNOFF))

flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(FLAT) --period $(MAIN_PERIOD_NS) $(flat_inputs)

# Three runs that must fail: clk's period cut to 4 ns, the same with a copy of the constraints that
# keeps its own period, and the partition's sign-off outputs without their slow parasitics
flat-timing-bad:
	@rm -rf $(FLAT)/bad && mkdir -p $(FLAT)/bad/partial/parasitics
	! $(PYTHON) scripts/flat_timing.py --out $(FLAT)/bad/short_period --period 4.0 \
	    --modes func --corners slow_1p08V_125C $(flat_inputs) > $(FLAT)/bad/short_period.txt
	grep -E '^  clocks in mode func: clk 4.000 ns' $(FLAT)/bad/short_period.txt
	grep -E '^  func slow_1p08V_125C: setup WNS -' $(FLAT)/bad/short_period.txt
	sed 's/set main_period $$::env(MAIN_PERIOD_NS)/set main_period 8.000/' constraints/ornans_rle.sdc \
	    > $(FLAT)/bad/own_period.sdc
	! cmp -s constraints/ornans_rle.sdc $(FLAT)/bad/own_period.sdc
	! $(PYTHON) scripts/flat_timing.py --out $(FLAT)/bad/own_period --sdc $(FLAT)/bad/own_period.sdc --period 4.0 \
	    --modes func --corners slow_1p08V_125C $(flat_inputs) > $(FLAT)/bad/own_period.txt
	grep -E '^FAIL: func slow_1p08V_125C: clk timed at 8.000 ns, not at the given 4.000 ns' $(FLAT)/bad/own_period.txt
	ln -s $(abspath build/signoff/rle_part/layout) $(FLAT)/bad/partial/layout
	ln -s $(abspath build/signoff/rle_part/parasitics/fast_1p32V_m40C.spef) $(FLAT)/bad/partial/parasitics/
	! $(PYTHON) scripts/flat_timing.py --out $(FLAT)/bad/no_spef --period $(MAIN_PERIOD_NS) \
	    --signoff rle_part=$(FLAT)/bad/partial > $(FLAT)/bad/no_spef.txt
	grep -E '^FAIL: no file .*bad/partial/parasitics/slow_1p08V_125C.spef' $(FLAT)/bad/no_spef.txt
	@echo "flat-timing-bad: all three runs failed as they must"

# The routed top and the flat run held to the specification's bus plan, written into the
# documents. The runs named there are the last final runs in runs/runs.csv, or TOP_RUN and
# PARTITION_RUN.
bus_plan = $(PYTHON) scripts/bus_plan.py --flat $(FLAT) --tech-lef $(TECH_LEF) \
	--floorplan build/flow/ornans_rle/plan/floorplan.tcl
BUS_BAD := $(LEVEL_CHECKS)/bus_bad

# The top's netlist that the flat run read
flat_top_netlist = $(shell $(PYTHON) -c 'import json; \
	print(json.load(open("$(FLAT)/summary.json"))["inputs"]["ornans_rle:slow_1p08V_125C"]["netlist"])')

bus-plan:
	@mkdir -p $(LEVEL_CHECKS)
	$(bus_plan) --spec doc/spec.rst --out $(LEVEL_CHECKS)/bus_plan.rst --command "make bus-plan" \
	    $(if $(TOP_RUN),--top-run $(TOP_RUN)) $(if $(PARTITION_RUN),--partition-run $(PARTITION_RUN))

# The same report into the documents, from a checkout without changes, so that the commit it
# names holds everything it read
bus-plan-doc:
	$(bus_plan) --spec doc/spec.rst --out doc/bus_plan.rst --command "make bus-plan-doc" \
	    $(if $(TOP_RUN),--top-run $(TOP_RUN)) $(if $(PARTITION_RUN),--partition-run $(PARTITION_RUN))

# Five inputs that must fail: two netlists, station B's flop of bit 5 turned into a buffer and
# u_part3 renamed, so that its feed and record return are missing; and three copies of the plan,
# with the pass-through's horizontal layers cut to Metal5, with station A's region moved to
# station B's, and without the link's row
bus-plan-bad:
	@rm -rf $(BUS_BAD) && mkdir -p $(BUS_BAD)
	$(PYTHON) scripts/netlist_fault.py $(flat_top_netlist) $(BUS_BAD)/buffer.v \
	    --buffer 'u_exp_station_b.exp_q[5]'
	! $(bus_plan) --netlist ornans_rle=$(BUS_BAD)/buffer.v --out $(BUS_BAD)/buffer.rst > $(BUS_BAD)/buffer.txt
	grep -E '^FAIL: pass-through: station u_exp_station_b holds 143 bits, the plan gives 144' $(BUS_BAD)/buffer.txt
	grep -E '^FAIL: pass-through: bit 5 passes 1 flops' $(BUS_BAD)/buffer.txt
	sed 's/^ rle_part u_part3 (/ rle_part u_part9 (/' $(flat_top_netlist) > $(BUS_BAD)/renamed.v
	! $(bus_plan) --netlist ornans_rle=$(BUS_BAD)/renamed.v --out $(BUS_BAD)/renamed.rst > $(BUS_BAD)/renamed.txt
	grep -E '^FAIL: feed 3: 0 bits, the plan gives 71' $(BUS_BAD)/renamed.txt
	grep -E '^FAIL: record return 3: 0 bits, the plan gives 69' $(BUS_BAD)/renamed.txt
	awk '/^   \* - pass-through$$/ && !row { row = 1 } row == 1 && /^     - Metal3, Metal5$$/ { sub(/Metal3, /, ""); row = 2 } \
	    { print }' doc/spec.rst > $(BUS_BAD)/layers.rst
	! cmp -s doc/spec.rst $(BUS_BAD)/layers.rst
	! $(bus_plan) --spec $(BUS_BAD)/layers.rst --out $(BUS_BAD)/layers_plan.rst > $(BUS_BAD)/layers.txt
	grep -E '^FAIL: pass-through: [0-9.]+ um of wire on Metal3 in [0-9]+ nets, which the plan does not give it' $(BUS_BAD)/layers.txt
	sed 's/^     - ``exp_station_a``$$/     - ``exp_station_b``/' doc/spec.rst > $(BUS_BAD)/region.rst
	! cmp -s doc/spec.rst $(BUS_BAD)/region.rst
	! $(bus_plan) --spec $(BUS_BAD)/region.rst --out $(BUS_BAD)/region_plan.rst > $(BUS_BAD)/region.txt
	grep -E '^FAIL: pass-through: 144 of 144 bits of u_exp_station_a lie outside ``exp_station_b``' $(BUS_BAD)/region.txt
	awk '/^   \* - link$$/ && !done { skip = 6; done = 1 } skip { skip--; next } { print }' doc/spec.rst > $(BUS_BAD)/missing.rst
	! $(bus_plan) --spec $(BUS_BAD)/missing.rst --out $(BUS_BAD)/missing_plan.rst > $(BUS_BAD)/missing.txt
	grep -E '^bus_plan: buses table: no row for link' $(BUS_BAD)/missing.txt
	@echo "bus-plan-bad: all five inputs failed as they must"

# Partition utilization, channels, and clock arrival across both levels from the flat run
# The specification gives no skew limit, so every register of both levels is held to sign-off's
# rule for a level's port registers: within 2% of the period or 300 ps of the clock's mean arrival,
# macros within 3% or 500 ps.
level_checks = $(PYTHON) scripts/level_checks.py $(foreach f,$(level_lefs),--lef $(f)) \
	--period rec_clk=10.0 --flop-limit 0.02 0.3 --macro-limit 0.03 0.5

level-checks:
	@mkdir -p $(LEVEL_CHECKS)
	$(level_checks) --period clk=$(MAIN_PERIOD_NS) --flat $(FLAT) --out $(LEVEL_CHECKS)/figures.json

# Three inputs that must fail: the top's layout with u_part3 moved 20 um east, the flat run's
# clock arrivals with u_part1's registers 0.6 ns late, and a period 1 ns longer than the flat run's
level-checks-bad:
	@rm -rf $(LEVEL_CHECKS)/bad && mkdir -p $(LEVEL_CHECKS)/bad
	top=$$($(PYTHON) -c 'import json; print(json.load(open("$(FLAT)/summary.json"))["layouts"]["ornans_rle"])'); \
	awk '$$2 == "u_part3" && $$3 == "rle_part" { $$7 += 20000 } { print }' $$top > $(LEVEL_CHECKS)/bad/moved.def
	! $(level_checks) --period clk=$(MAIN_PERIOD_NS) --flat $(FLAT) --top-def $(LEVEL_CHECKS)/bad/moved.def \
	    > $(LEVEL_CHECKS)/bad/moved.txt
	grep -E '^FAIL: channel of 49.76 um between u_part2 and u_part3' $(LEVEL_CHECKS)/bad/moved.txt
	cp $(FLAT)/summary.json $(LEVEL_CHECKS)/bad/summary.json
	for run in $(FLAT)/func_*; do \
	    mkdir -p $(LEVEL_CHECKS)/bad/$$(basename $$run); \
	    awk '$$1 ~ /^u_part1\// { $$4 += 0.6; $$5 += 0.6 } { print }' $$run/clock_arrival.txt \
	        > $(LEVEL_CHECKS)/bad/$$(basename $$run)/clock_arrival.txt; \
	done
	! $(level_checks) --period clk=$(MAIN_PERIOD_NS) --flat $(LEVEL_CHECKS)/bad > $(LEVEL_CHECKS)/bad/late.txt
	grep -E '^FAIL: clk at .* flop of u_part1 arrives' $(LEVEL_CHECKS)/bad/late.txt
	! $(level_checks) --period clk=$(call at_period,p + 1,%.3f) --flat $(FLAT) > $(LEVEL_CHECKS)/bad/other_period.txt
	grep -E '^level_checks: the flat run func:.* timed clk at $(call at_period,p,%.3f) ns, not at the given $(call at_period,p + 1,%.3f) ns' \
	    $(LEVEL_CHECKS)/bad/other_period.txt
	@echo "level-checks-bad: all three inputs failed as they must"

# Current density on every supply net of each level, from sign-off's segment currents and the
# layout that its IR analysis read
current_density = $(PYTHON) scripts/current_density.py --tech-lef $(TECH_LEF)
DENSITY_CASES := tests/cases/current_density

# Each level's last sign-off run, unless DENSITY_SIGNOFF_LEVEL names another, such as a run with --only
density_signoff = $(or $(DENSITY_SIGNOFF_$(1)),build/signoff/$(1))

current-density:
	@mkdir -p $(LEVEL_CHECKS)
	status=0; \
	$(foreach level,rle_part ornans_rle,$(current_density) --def $(call density_signoff,$(level))/layout/final.def \
	    --ir $(call density_signoff,$(level))/ir --out $(LEVEL_CHECKS)/current_density_$(level).txt || status=1;) \
	exit $$status

# The made-up case within the limits
current-density-case:
	$(current_density) --def $(DENSITY_CASES)/supply_grid.txt --ir $(DENSITY_CASES)/within

# Three cases that must fail: a followpin and a via array over their limits, a supply net
# without its currents, and a via stack whose Via1 to Via4 are each over their limit at their own
# cut count
current-density-bad:
	@mkdir -p $(LEVEL_CHECKS)
	! $(current_density) --def $(DENSITY_CASES)/supply_grid.txt --ir $(DENSITY_CASES)/over > $(LEVEL_CHECKS)/density_over.txt
	grep -E '^FAIL: VDD: Metal1 .* carries 1.364 mA/um, over 1.000' $(LEVEL_CHECKS)/density_over.txt
	grep -E '^FAIL: VDD: Via4 .* 6 cuts carries 0.500 mA/cut, over 0.400' $(LEVEL_CHECKS)/density_over.txt
	! $(current_density) --def $(DENSITY_CASES)/supply_grid.txt --ir $(DENSITY_CASES)/missing > $(LEVEL_CHECKS)/density_missing.txt
	grep -E '^FAIL: no segment currents .*VSS.current.csv' $(LEVEL_CHECKS)/density_missing.txt
	! $(current_density) --def $(DENSITY_CASES)/stacked_grid.txt --ir $(DENSITY_CASES)/stacked > $(LEVEL_CHECKS)/density_stacked.txt
	grep -E '^FAIL: VDD: Via1 at 50.00,10.00, 8 cuts carries 0.500 mA/cut, over 0.400' $(LEVEL_CHECKS)/density_stacked.txt
	@echo "current-density-bad: all three cases failed as they must"

# Port budgets: both sides of every path across the partition boundary in the flat run against the
# specification's budget table, which the partition's constraints and sign-off configuration must
# give alike
port_budgets = $(PYTHON) scripts/port_budgets.py
BUDGET_CASE := tests/cases/port_budgets
BUDGETS_BAD := $(LEVEL_CHECKS)/budgets_bad

port-budgets:
	@mkdir -p $(LEVEL_CHECKS)
	$(port_budgets) --flat $(FLAT) --period $(MAIN_PERIOD_NS) --out $(LEVEL_CHECKS)/port_budgets.json

# A small boundary report within the budgets: u_part0's records from the flat run on t11 and p6 at
# 8.695 ns, one bit of each bus, with two of its flops' clock arrivals
port-budgets-case:
	$(port_budgets) --flat $(BUDGET_CASE)

# Four inputs that must fail on the last flat run: a copy of the budget table with the north feed
# at 95% outside, which leaves the partition 5% of the period less the setup uncertainty; a copy
# of the constraints with 99% outside for the grants; a copy of the sign-off configuration with
# 99% for the scan outputs; and a period longer than the limits'
port-budgets-bad:
	@rm -rf $(BUDGETS_BAD) && mkdir -p $(BUDGETS_BAD)
	awk '/^   \* - / { row = $$0 } \
	    row == "   * - north feed and configuration" && !done && /^     - [0-9]+% \([0-9.]+ ns\)$$/ \
	    { print "     - 95% (7.600 ns)"; done = 1; next } { print }' doc/spec.rst > $(BUDGETS_BAD)/spec.rst
	grep -q '^     - 95% (7.600 ns)$$' $(BUDGETS_BAD)/spec.rst
	! $(port_budgets) --flat $(FLAT) --period $(MAIN_PERIOD_NS) --spec $(BUDGETS_BAD)/spec.rst > $(BUDGETS_BAD)/table.txt
	grep -E '^FAIL: north feed and configuration: setup at func slow_1p08V_125C, .* partition side [0-9.]+ ns exceeds its share $(call at_period,p - 0.261 - 95 * p / 100,%.3f) ns' $(BUDGETS_BAD)/table.txt
	sed '0,/set grants_pct [0-9]*/! s/set grants_pct [0-9]*/set grants_pct 99/' constraints/rle_part.sdc > $(BUDGETS_BAD)/rle_part.sdc
	! $(port_budgets) --flat $(FLAT) --period $(MAIN_PERIOD_NS) --sdc $(BUDGETS_BAD)/rle_part.sdc > $(BUDGETS_BAD)/sdc.txt
	grep -E "^FAIL: .*rle_part.sdc, mode func: record_grant, record_grant_overflow, stop have input -max $(call at_period,99 * p / 100,%.4f) ns, but the budget table's row 'grants and stop' gives" $(BUDGETS_BAD)/sdc.txt
	sed '/^name = "scan_out\*"$$/ { n; /^modes = \["func"\]$$/ { n; s/^output_pct = .*/output_pct = [0, 99]/ } }' \
	    signoff/rle_part.toml > $(BUDGETS_BAD)/rle_part.toml
	! $(port_budgets) --flat $(FLAT) --period $(MAIN_PERIOD_NS) --config $(BUDGETS_BAD)/rle_part.toml > $(BUDGETS_BAD)/config.txt
	grep -E "^FAIL: .*rle_part.toml, mode func: scan_out output budget -max $(call at_period,99 * p / 100,%.4f) ns, -min 0.0000 ns, but the budget table's row 'scan outputs' gives" $(BUDGETS_BAD)/config.txt
	! $(port_budgets) --flat $(FLAT) --period 9.000 > $(BUDGETS_BAD)/long_period.txt
	grep -E "^FAIL: clk's period of 9.000 ns is longer than the limits' [0-9.]+ ns" $(BUDGETS_BAD)/long_period.txt
	@echo "port-budgets-bad: all four inputs failed as they must"

# Flat slack of every functional endpoint by the class of its path (specification, section Speed
# grade), on the same sign-off outputs as flat-timing
TIMING_CLASSES := build/timing_classes

timing-classes:
	$(PYTHON) scripts/timing_classes.py --out $(TIMING_CLASSES) $(flat_inputs)

# A copy of the last endpoint lists with one path that fits no class, which must fail
timing-classes-bad:
	@rm -rf $(TIMING_CLASSES)/bad && mkdir -p $(TIMING_CLASSES)/bad
	cp -r $(TIMING_CLASSES)/func_slow_1p08V_125C $(TIMING_CLASSES)/func_fast_1p32V_m40C $(TIMING_CLASSES)/bad/
	printf 'u_part0/u_feed_in.band[0]$$_DFF_PN0_/Q\tsg13g2_dfrbpq_1\tu_part1/u_feed_in.band[0]$$_DFF_PN0_/D\tsg13g2_dfrbpq_1\tclk\t1.0\n' \
	    >> $(TIMING_CLASSES)/bad/func_slow_1p08V_125C/endpoints_max.tsv
	! $(PYTHON) scripts/timing_classes.py --out $(TIMING_CLASSES)/bad --reports-only > $(TIMING_CLASSES)/bad/classes.log
	grep -q '^FAIL: no class for u_part0/u_feed_in.band\[0\]' $(TIMING_CLASSES)/bad/classes.log
	@echo "timing-classes-bad: the path between two copies failed as it must"
