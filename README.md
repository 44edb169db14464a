# Ornans-RLE

Ornans-RLE is the column-run fail-map engine of a memory tester's fail-capture ASIC, in IHP SG13G2
at 115 MHz. It takes one 128-bit fail beat per cycle from the compare block, descrambles it, and
hands 32 columns of each beat to four identical hardened partitions (`rle_part`, 512 columns each).
Each partition buffers a 32-row band in two single-port SRAM banks, transposes it, and runs one
column per cycle through a run engine that extends, gap-merges and closes vertical runs against a
48-bit open-run record per column. The top merges the four record streams into a 256-entry
asynchronous FIFO and sends 64-bit records south over a valid/ready link on the controller's
100 MHz clock. The block also carries the pattern generator's 144-bit expected-data bus from its
west edge to its east edge through exactly two flops per bit.

![Routed top level: north strip with the pass-through bus, four partitions, south strip with the FIFO macros](runs/layout_ornans_rle.png)

Main is working toward release 1.4, which folds release 1.3's error mask into the RTL and
recovers power on the bench's workload. It is not signed off yet. The error mask is now in
`rtl/fail_ingress.sv`, the model and the cases, and its five flops are scanned and clock gated
like every other register. `make signoff` on main builds both levels afresh from the RTL.

Release 1.3 is commit c92d4a9. It adds an error mask to the top: a configuration packet with
select 4 now writes `fail_data[4:0]` into a mask register, bit k-1 masks error code k, and a
masked error makes no error record and adds nothing to a waiting record's count, while the beat
or packet is still dropped as before (`doc/interface.rst`, sections Configuration packets and
Error records). Select 4 is no longer error 5. It was a metal-only ECO on release 1.2's routed
top, with 23 of the top's 126 spare cells, and its two patches stay in `releases/1.3/` as its
record. From a clean clone at c92d4a9, `make signoff` gave SIGNOFF PASS for the partition and for
the ECO'd top, and every check of the project's own passed (clean run c5,
`runs/clean_signoff.rst`). The release bars were not run for release 1.3. To build it again:

    git checkout c92d4a9 && make signoff FLOW_THREADS=4   # release 1.3
    git checkout c92d4a9 && make signoff RELEASE=1.2      # release 1.2 as released

Release 1.2 is commit ca26977. From a clean clone at that commit, `make signoff` rebuilt both
levels and gave SIGNOFF PASS at both, and every check of the project's own passed (clean run c4,
`runs/clean_signoff.rst`), so both levels are signed off. `make handoff` then built the views of
both levels, and `make check-handoff` passed, the LEF's pins and obstructions against the GDS
among its checks. Sign-off's release bars at that commit (`signoff run signoff/LEVEL.toml
--release`) gave SIGNOFF PASS at both levels, with frozen, rebuilt and faults not applicable (`runs/clean_signoff.rst`, section Release bars, which lists what
they leave open). Every release is named by its commit in
`runs/releases.rst`, with its clean run and verdicts: release 1.0 is df6d993 and release 1.1 is
beff50f. Tags (v1.0, v1.1, v1.2) were made only in working copies, so a clone of main may not have
them.

## Release 1.2

Release 1.2 changes the layout of both levels against release 1.1 and adds to the checks:

- Decoupling capacitance at both levels, placed before detailed routing beside the clock drivers,
  the SRAMs and the registers (section Decoupling capacitance of the specification,
  `runs/decap.rst`). The kit's rule M1.b, which the flow's settings had given as the reason for
  plain fill, stayed clean.
- Spare cells for a change in metal only: 160 in 14 clusters in the partition and 126 in 15
  clusters at the top, 18 flops among them, with `make check-spares` holding them to the plan
  (`runs/spares.rst`, integration notes section Spare cells).
- The top's current density: release 1.1's 50.0% was a 0.16 um link between two cells' VSS
  fingers on the followpin under the north strip's two bottom rows, which carried the current of
  a rail crowded with the tree's large drivers into one via stack. The flow now centres the large
  clock drivers over the grid's via stacks (`runs/top_current_density.rst`).
- The top's clock tree is built from buffers alone, and the pass-through inputs keep 0.15 ns of
  hold margin in the flow's mode (`runs/top_spares_tree.rst`).
- A bench of the partition alone, which sign-off runs as the partition's bench, and which
  catches partition mutant 24 (`runs/mutants.rst`).
- A check of each level's LEF against its GDS in `make check-handoff` (`runs/lef_gds.rst`).

| Figure (clean runs c3 and c4) | Partition 1.1 | Partition 1.2 | Top 1.1 | Top 1.2 |
|---|---|---|---|---|
| Sign-off setup slack | +0.531 ns | +0.408 ns | +0.827 ns | +1.002 ns |
| Sign-off hold slack | +0.052 ns | +0.069 ns | +0.038 ns | +0.083 ns |
| Static IR drop | 0.037% | 0.030% | 0.072% | 0.059% |
| Worst current density, share of the limit | 15.2% | 23.6% | 50.0% | 40.9% |
| Placed cells, without fill and decap | 15,891 | 15,997 | 12,609 | 13,527 |
| Cell area | 335,472 um2 | 339,525 um2 | 236,511 um2 | 247,188 um2 |
| Decap | none | 28,805 cells, 967.3 pF | none | 26,452 cells, 911.4 pF |

## Targets and results

The figures are those of release 1.3 (clean run c5, commit c92d4a9), which built the partition
from the files of layout run p18 and the top from those of run t36 with the ECO of run m4
(`runs/runs.csv`); `runs/signoff.csv` holds the figures that its sign-off recorded. The
partition's are the same as in release 1.2.

| Target | Specification | Partition `rle_part` | Top `ornans_rle` |
|---|---|---|---|
| Setup slack at 8.695 ns, slow corner, 5% OCV, func and shift | 0 ns or more | +0.408 ns | +0.956 ns |
| Hold slack, every corner and mode | 0 ns or more | +0.069 ns | +0.082 ns |
| Flat setup and hold across both levels | 0 ns or more | | func +0.956 / +0.048 ns, shift +0.899 / +0.175 ns |
| Partition port budgets, both sides | within the specification's shares | | PASS (`make port-budgets`) |
| Clock arrival across levels | within 300 ps of the mean (flops), 500 ps (macros) | | latest top flop +0.224 ns at the slow corner |
| Throughput | 128 fail bits per cycle | 32 per partition (own bench) | 128.00 (bench run workload) |
| Pass-through flops | exactly 2 per bit | | 2 on each of 144 bits |
| Stop loop | 7 flops at most | | 7 |
| Bus plan | every bus as the specification plans it | | 17 buses match (`doc/bus_plan.rst`) |
| Static IR drop | 1.5% per level | 0.030% | 0.060% |
| Current density | DCCURRENTDENSITY of the technology LEF | 23.6% of the limit | 40.9% of the limit |
| DRC, LVS, antennas | clean | 0, clean, clean | 0, clean, clean |
| Decoupling capacitance | the specification's plan | 967.3 pF | 911.4 pF |
| Spare cells | about 1% of placed cells, 16 flops or more at the top | 160 | 126, 18 of them flops, 23 taken by the ECO |
| Partition utilization | 52% when the outline is fixed | 55.0% after the clock tree and repair | |
| Outline | fixed at RTL freeze; about 2:1, channels of 30 um at most | 969.60 x 1,406.16 um | 4,008.00 x 1,867.32 um, channels 29.76 um |
| Cells | 15,000 per partition and 13,000 at the top, planned | 11,605 synthesized, 15,997 placed | 5,465 synthesized (the ECO's RTL), 13,527 placed; 77,515 placed in all |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Hand-off views against netlist and parasitics | 10 ps | within 5 ps | within 5 ps |
| LEF against GDS | every pin on its shapes, every other shape under an obstruction | PASS | PASS |
| Sign-off | SIGNOFF PASS at both levels | PASS (29 checks; 30 with release 1.2's bars) | PASS (32 checks, levels, frozen and faults included; release bars not run) |

## Earlier releases

Release 1.1 (beff50f) gave the partitions' `rst_n` pins a reset branch of their own behind the
top's clock tree and sized the tree's drivers to a 0.15 ns edge (`runs/top_reset_branch.rst`).
Release 1.0 (df6d993) closed the clock arrival across levels, the fixed outlines, the partition
port budgets, the per-corner partition views, the partition grid on Metal5 and TopMetal1, the bus
plan, the hand-off views and `make signoff` from a clean checkout.

## Open items

- Release 1.3: the five mask flops were on no scan chain, the four-state reset check ran the
  top's RTL without the mask, and the release bars were not run. Release 1.4 folds the mask into
  the RTL, which removes the first two, and `make eco-error-mask-gates`, which modelled the ECO's
  first mapping rather than its layout, is removed with the ECO's stage.
- The release bars leave open what sign-off does not run at this size or takes as given: the
  kit's extra DRC rules and density, the partition and SRAMs as black boxes in the top's DRC and
  LVS, scan paths in the crossing search, and glitch power (`runs/clean_signoff.rst`).
- Mutant survivors: at the top 12, 29, 90 and 93, in the partition 106 and 109. Mutant 29 changes
  no output, and its proof ends without a verdict within the 20 s of processor time that sign-off
  gives it in runs c3 and c4, where other runs proved it. The others change nothing at the ports
  (`runs/mutants.rst`).
- The top's bench runs took 41.5 s of simulation in run c4, over the 40 s beyond which sign-off
  notes that gatesim and mutants slow down.
- The decap placed is short of what the specification's charge estimate asks beside the SRAMs and
  registers: a partition carries 967.3 pF against 3.95 nF, because its rows have no more room near
  them. The droop at the clock edge is not measured, since sign-off checks static drop only.
- The top's worst current density, 40.9% of the limit, is again a 0.16 um link between two cells'
  VSS fingers on the same followpin, here between a leaf clock buffer and a balance cell, which
  are not among the cells centred over a via stack. It was not traced further
  (`runs/clean_signoff.rst`, run c4).
- The top's own reset pins keep the placement's chain of buffers behind the reset synchronizer.
  Their paths meet timing, but the flow's mode-less constraints time the test mode's bypass into
  them at the functional clock.
- The repeaters of the bus plan added about 2,300 cells to the top, the larger clock drivers and
  balance cells about 440, and the tree from buffers about 700 more than the inverter tree.
- Not checked: the block in orientation MX, and any chip-level DRC (`doc/integration.rst`,
  section What was checked).

## Building

The tools the project needs are the installed `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` names with
their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD and KLayout. `build/` holds every output and is not committed.

| Command | What it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS, the partition's views, sign-off of each level, then every check of our own (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff`, `make check-handoff` | the views for chip integration of both levels in `build/handoff/`, and their check against the netlists, parasitics and GDS |
| `scripts/ci.sh` | the landing checks (the test command that `.ci/run` calls): model tests, the bench with coverage and mutants, the partition through global placement with its checks, equivalence of that netlist, early sign-off of both levels |
| `make synth-rle_part synth-ornans_rle` | synthesis of each level |
| `make final-rle_part`, `make abstract-rle_part`, `make final-ornans_rle` | the partition's layout to GDS, its LEF and per-corner Liberty views, the top's layout to GDS |
| `make own-checks` | flop counts on the flat netlist, scan shift through every chain, four-state reset, the spare cells against their plan |
| `make cross-level-checks` | flat timing across both levels, the bus plan against the specification, utilization, channels and clock arrival, current density, the partition's port budgets |
| `make cross-level-checks-bad`, `make own-checks-bad` | each own check on inputs it must fail |
| `make pin-table` | the pin tables of the integration notes, from the top's final DEF |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, port budgets, bus plan and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers, record formats and behaviour, as verified
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/bus_plan.rst`: the routed top and flat timing against the specification's bus plan, generated by `make bus-plan-doc` from a checkout without changes (`make bus-plan` writes the same report into `build/level_checks`)
- `runs/`: the table of runs, the clean sign-off runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step
