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

![Routed top level with its four partitions](runs/layout_ornans_rle.png)

Both levels have been taken to GDS and each gives SIGNOFF PASS in a whole sign-off run. The design
is still **not signed off**: one of the project's own checks (clock arrival across levels) misses
its limit, and `make signoff` has not yet been run from a clean checkout. The open items are listed
below and in `signoff/pending`. The RTL is frozen at commit fee58e2, with the outlines of the specification's RTL freeze
section.

## Targets and results

Figures come from the runs named in the last column, which `runs/runs.csv` lists with a record of
each. Run p6 is the partition's layout and run t9 the top's. Both were signed off whole on the
frozen RTL of commit fee58e2, and `runs/signoff.csv` records their figures.

| Target | Specification | Partition `rle_part` | Top `ornans_rle` | Run |
|---|---|---|---|---|
| Setup slack at 8.695 ns, slow corner, 5% OCV, func and shift | 0 ns or more | +1.116 ns | +1.249 ns | sign-off, runs p6 and t9 |
| Hold slack, every corner and mode | 0 ns or more | +0.064 ns | +0.040 ns | sign-off, runs p6 and t9 |
| Flat setup and hold across both levels, func | 0 ns or more | | +1.079 ns, +0.008 ns | `make flat-timing` on p6 and t9 |
| Throughput | 128 fail bits per cycle | | 128.00 | bench run workload |
| Pass-through flops | exactly 2 per bit | | 2 on each of 144 bits | `make count-flops` on p6 and t9 |
| Stop loop | 7 flops at most | | 7 | `make count-flops` on p6 and t9 |
| Static IR drop | 1.5% per level | 0.033% | 0.061% | sign-off, runs p6 and t9 |
| Current density | DCCURRENTDENSITY of the technology LEF | 28.2% of the limit | 40.2% of the limit | `make current-density` |
| DRC, LVS, antennas | clean | 0, clean, clean | 0, clean, clean | sign-off, runs p6 and t9 |
| Partition utilization | 52% when the outline is fixed | 54.7% after the clock tree and repair | | sign-off, run p6 |
| Outline | about 2:1, channels of 30 um at most | 969.60 x 1,406.16 um | 4,008.00 x 1,867.32 um (2.15), channels 29.76 um | `make level-checks` |
| Cells | 15,000 per partition and 13,000 at the top, planned | 12,056 synthesized, 15,905 placed | 5,435 synthesized, 9,913 placed; 73,533 placed in all | sign-off, runs p6 and t9 |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29, 18 | 29, 17 | sign-off |
| Clock arrival across levels | within 300 ps of the mean (the project's own limit) | | **missed**: top flops up to 0.484 ns early at the slow corner | `make level-checks` |
| Sign-off | SIGNOFF PASS at both levels | PASS (28 checks) | PASS (30 checks, levels included) | sign-off, runs p6 and t9 |

## Open items

- The project's own level check finds the top's flops clocked up to 0.484 ns before the mean of
  both levels' registers at the slow corner, against its limit of 300 ps. Flat timing passes in
  every mode and corner all the same.
- `make signoff` rebuilds both levels from a clean checkout and runs sign-off and the project's
  checks. It has not been run end to end yet. The sign-off runs above were made on the layouts
  that the same make targets built step by step.
- The partition's timing views fail the hand-off check. They are written from the flow's nominal
  extraction for every corner and keep the derate in their setup and hold arcs, so they differ
  from its netlist with each corner's parasitics by up to 175 ps, against 10 ps. The top's agree
  within 6 ps. `runs/handoff_views.rst` keeps the run.
- The first whole run of each level failed its gate-level simulation from random and all-ones
  starts, because register assertions fired before the first reset. Commit fee58e2 held them until
  a first reset, and changed no synthesized netlist. `runs/partition_route.rst` and
  `runs/top_signoff.rst` keep both runs.

## Building

The tools the project needs are the installed `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` names with
their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD and KLayout. `build/` holds every output and is not committed.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the landing checks (the test command that `.ci/run` calls): model tests, the bench with coverage and mutants, the partition through global placement with its checks, equivalence of that netlist, early sign-off of both levels |
| `make synth-rle_part synth-ornans_rle` | synthesis of each level |
| `make place-rle_part`, `make final-rle_part` | the partition's layout up to placement, and up to GDS |
| `make final-ornans_rle` | the top's layout up to GDS, with the partition from its abstract |
| `make own-checks` | flop counts on the flat netlist, scan shift through every chain, four-state reset |
| `make flat-timing bus-plan level-checks` | flat timing across both levels, the bus plan, utilization, channels and clock arrival |
| `signoff run signoff/rle_part.toml`, then `signoff/ornans_rle.toml` | the sign-off of each level |
| `make handoff`, `make check-handoff` | the views for chip integration of both levels in `build/handoff/`, and their check |
| `make pin-table` | the pin and supply tables of the integration notes, from the top's final DEF |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers, record formats and behaviour, as verified
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/bus_plan.rst`: the top-level buses, generated from the flat timing run
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step
