# Ornans-RLE

Ornans-RLE is the column-run fail-map engine of a memory tester's fail-capture ASIC, in IHP SG13G2
at 125 MHz, with a 115 MHz grade on the same layout. It takes one 128-bit fail beat per cycle from the compare block, descrambles it, and
hands 32 columns of each beat to four identical hardened partitions (`rle_part`, 512 columns each).
Each partition buffers a 32-row band in two single-port SRAM banks, transposes it, and runs one
column per cycle through a run engine that extends, gap-merges and closes vertical runs against a
48-bit open-run record per column. The top merges the four record streams into a 256-entry
asynchronous FIFO and sends 64-bit records south over a valid/ready link on the controller's
100 MHz clock. The block also carries the pattern generator's 144-bit expected-data bus from its
west edge to its east edge through exactly two flops per bit.

![Routed top level: north strip with the pass-through bus, four partitions, south strip with the FIFO macros](runs/layout_ornans_rle.png)

Release 1.6 is commit d6fec3d. It mends two defects of release 1.5 on legal input. An overflow
record waiting across two maps with the same number now keeps its first band in the first map,
since the record queue tells the record's own map by a flag rather than by its number. Both reset
pins low together, however briefly, now also clear what follows the FIFO's pointers on each side
(the write side's level and stop, the read side's prefetch and link register), so `link_valid`
falls at once and the link goes on with the next map's records (`doc/interface.rst`, sections
Record queue and overflow records, and Clocks and resets). Directed benches of our own show each
defect on release 1.5's RTL and pass on release 1.6's (`make directed-tests`,
`make directed-tests-unmended`, `runs/release_1_6.rst`). Both levels were laid out again, and the
top's flow now buffers a clock port that has more than eight loads, since clean run c10 had
hung ten first-level buffers on `rec_clk` and failed sign-off's fanout limit. From a clean clone
at d6fec3d, `make signoff` gave SIGNOFF PASS at both levels at 125 MHz and again at 115 MHz on the
same layouts, and every check of our own passed at both grades (clean run c11,
`runs/clean_signoff.rst`). `make handoff` and `make check-handoff` passed in the same clone,
every model within 4 ps of its netlist, and sign-off's release bars at 125 MHz gave SIGNOFF PASS
at both levels (30 and 32 checks). The tests and records after d6fec3d change no layout.

| Figure at 125 MHz | Partition 1.5 (c9) | Partition 1.6 (c11) | Top 1.5 (c9) | Top 1.6 (c11) |
|---|---|---|---|---|
| Sign-off setup slack at 8.000 ns | +0.248 ns | +0.277 ns | +0.788 ns | +0.740 ns |
| Sign-off setup slack at 8.695 ns, same layouts | +0.422 ns | +0.602 ns | +1.483 ns | +1.435 ns |
| Sign-off hold slack | +0.052 ns | +0.061 ns | +0.057 ns | +0.078 ns |
| Flat setup / hold, func | | | +0.424 / +0.018 ns | +0.277 / +0.029 ns |
| Latest top `clk` flop after the mean (limit 0.300 ns) | | | 0.273 ns | 0.297 ns |
| Power on the workload | 21.11 mW | 21.18 mW (goal 23.9) | 106.0 mW | 104.7 mW (goal 119.5) |
| Energy per cycle | 168.9 pJ | 169.5 pJ | 848.0 pJ | 837.5 pJ |
| Static IR drop | 0.041% | 0.051% | 0.088% | 0.093% |
| Worst current density, share of the limit | 19.5% | 18.9% | 39.7% | 45.6% |
| Placed cells, without fill and decap | 17,062 | 16,733 | 13,481 | 13,189 |
| Cell area | 344,092 um2 | 346,251 um2 | 246,962 um2 | 243,209 um2 |
| Decap | 942.6 pF | 975.7 pF, 29,019 cells | 985.4 pF | 960.6 pF, 27,800 cells |

Release 1.5 is commit 1f6f732, the 125 MHz grade (`clk` at 8.000 ns, specification, section
Speed grade) with the 115 MHz grade on the same layouts. Timed at 8.000 ns, release 1.4's layouts
already met setup and hold at both levels and flat (run g1), so the RTL is unchanged, and the
layout flow now repairs against 8.000 ns. From a clean clone at that commit, `make signoff` gave
SIGNOFF PASS at both levels at 125 MHz and again at 115 MHz on the same layouts, and every check
of our own passed at both grades, the bus plan among them (clean run c9,
`runs/clean_signoff.rst`). `make handoff` and `make check-handoff` passed in the same clone, and
sign-off's release bars at 125 MHz gave SIGNOFF PASS at both levels (30 and 32 checks). Clean run c8 had
failed the bus plan on a 7.2 um antenna jumper on TopMetal1 in `fail_data[58]`, and commit
497dcf3 gives every gate that a top input port drives an antenna diode, which keeps every port
net off TopMetal1.

| Figure at 125 MHz | Partition 1.4 (run g1) | Partition 1.5 (clean run c9) | Top 1.4 (run g1) | Top 1.5 (clean run c9) |
|---|---|---|---|---|
| Sign-off setup slack at 8.000 ns | +0.252 ns | +0.248 ns | +0.766 ns | +0.788 ns |
| Sign-off setup slack at 8.695 ns, same layouts | +0.425 ns (c7) | +0.422 ns | +1.461 ns (c7) | +1.483 ns |
| Sign-off hold slack | +0.076 ns | +0.052 ns | +0.076 ns | +0.057 ns |
| Flat setup / hold, func | | | +0.292 / +0.076 ns | +0.424 / +0.018 ns |
| Power on the workload | 19.52 mW at 8.695 ns (c7) | 21.12 mW (goal 23.9) | 96.28 mW at 8.695 ns (c7) | 106.0 mW (goal 119.5) |
| Energy per cycle | 169.7 pJ (c7) | 168.9 pJ | 837.1 pJ (c7) | 848.0 pJ |
| Static IR drop | 0.030% (c7) | 0.041% | 0.062% (c7) | 0.088% |
| Worst current density, share of the limit | 17.6% (c7) | 19.5% | 34.3% (c7) | 39.7% |
| Placed cells, without fill and decap | 16,389 (c7) | 17,062 | 12,939 (c7) | 13,481 |
| Cell area | 339,627 um2 (c7) | 344,092 um2 | 241,001 um2 (c7) | 246,962 um2 |
| Utilization | 55.0% (c7) | 55.3% | | |
| Decap | 994.4 pF (c7) | 942.6 pF, 28,081 cells | 925.9 pF (c7) | 985.4 pF, 28,508 cells |

Slack by class of path, before and after, is in the specification's section Speed grade, and the
worst paths of clean run c8 are in `runs/worst_paths_c8.rst`. The partition's clock tree came out
about 0.4 ns longer in the 125 MHz layout, so the top's balance added 992 delay cells to its own
leaves (240 in release 1.4), which raised the top's clock power from 3.80 to 6.08 mW
(`runs/speed_grade.rst`).

Release 1.4 is commit b3ed455. It recovers power on the bench's workload and folds release 1.3's
error mask into the RTL, and the ports behave as in release 1.3. From a clean clone at that
commit, `make signoff` rebuilt both levels and gave SIGNOFF PASS at both, with the power goals,
and every check of the project's own passed (clean run c7, `runs/clean_signoff.rst`), so both
levels are signed off. `make handoff` and `make check-handoff` passed in the same clone, and
sign-off's release bars, run after the hand-off on an otherwise idle machine, gave SIGNOFF PASS
at both levels (30 and 32 checks). Sign-off's power on the workload fell from 137.75 to 96.28 mW
(goal 110 mW), and from 29.47 to 19.52 mW per partition (goal 22.0 mW).

- The run engine reads and writes its record macros only where a record can matter: reads
  behind a flag per 32-column tile that some column kept an open run, writes only for kept
  records and in a map's first band (specification, section Record macro access). The record
  macros fell from 9.32 to 1.07 mW per partition, for 19 flops and 2 clock gates.
- Sixteen more clock gates hold registers that keep their value: seven in the partition's feed
  and record queue, eight at the top on the landing registers, the gap count and the FIFO's
  pointers, and one on the error mask.
- Each two-port SRAM port starts its access with its memory enable alone, its read or write
  enable tied high, so that sign-off's power counts each access at its rate. Release 1.3's figures
  counted them at the square of it.
- The error mask is in `rtl/fail_ingress.sv`, the model and the cases, and its five flops are
  scanned and clock gated like every other register. Its six planted faults are in the top's
  sign-off configuration. Release 1.3's patches stay in `releases/1.3/` as its record.
- Decap targets follow the new powers. The partition's bench has three more runs for the cases
  where a skipped access could change an output (`doc/design_review.rst`, section Power recovery).
- The stop-loop count follows a clock gate's enable into the flops behind it, which the FIFO's
  gated pointer needs (clean run c6 failed count-flops and bus-plan without it).

Power per level and group, sign-off's figures in mW (specification, section Power):

| Group (clean runs c5 and c7) | Partition 1.3 | Partition 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| SRAM macros | 14.17 | 5.85 | 0.43 | 2.33 |
| Clock network | 5.30 | 4.77 | 5.77 | 3.80 |
| Registers | 9.63 | 8.55 | 7.88 | 6.34 |
| Combinational | 0.35 | 0.33 | 5.78 | 5.73 |
| Level's own cells | 29.47 | 19.52 | 19.88 | 18.19 |
| With the four partitions | | | 137.75 | 96.28 |

| Figure (clean runs c5 and c7) | Partition 1.3 | Partition 1.4 | Top 1.3 | Top 1.4 |
|---|---|---|---|---|
| Sign-off setup slack | +0.408 ns | +0.425 ns | +0.956 ns | +1.461 ns |
| Sign-off hold slack | +0.069 ns | +0.076 ns | +0.082 ns | +0.076 ns |
| Flat timing, func slow setup / fast hold | | | +0.956 / +0.048 ns | +0.987 / +0.076 ns |
| Static IR drop | 0.030% | 0.030% | 0.060% | 0.062% |
| Worst current density, share of the limit | 23.6% | 17.6% | 40.9% | 34.3% |
| Placed cells, without fill and decap | 15,997 | 16,389 | 13,527 | 12,939 |
| Cell area | 339,525 um2 | 339,627 um2 | 247,188 um2 | 241,001 um2 |
| Utilization | 55.0% | 55.0% | | |
| Decap | 28,805 cells, 967.3 pF | 29,543 cells, 994.4 pF | 26,452 cells, 911.4 pF | 26,807 cells, 925.9 pF |

Release 1.3's top was release 1.2's placement with the ECO in metal, so its cells and area are
release 1.2's. The SRAMs' power at the top rose because the FIFO's accesses are now counted at
their rate. To build an earlier release, check out its commit and run `make signoff` there:

    git checkout c92d4a9 && make signoff FLOW_THREADS=4   # release 1.3
    git checkout c92d4a9 && make signoff RELEASE=1.2      # release 1.2 as released

Release 1.3 is commit c92d4a9. It adds an error mask to the top: a configuration packet with
select 4 now writes `fail_data[4:0]` into a mask register, bit k-1 masks error code k, and a
masked error makes no error record and adds nothing to a waiting record's count, while the beat
or packet is still dropped as before (`doc/interface.rst`, sections Configuration packets and
Error records). Select 4 is no longer error 5. It was a metal-only ECO on release 1.2's routed
top, with 23 of the top's 126 spare cells, and its two patches stay in `releases/1.3/` as its
record. From a clean clone at c92d4a9, `make signoff` gave SIGNOFF PASS for the partition and for
the ECO'd top, and every check of the project's own passed (clean run c5,
`runs/clean_signoff.rst`). The release bars were not run for release 1.3.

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

The figures are those of release 1.6 (clean run c11, commit d6fec3d), which built the partition
as layout run p25 and the top as layout run t44 (`runs/runs.csv`), at the default period of
8.000 ns. `runs/signoff.csv` holds those that c11's sign-off recorded.

| Target | Specification | Partition `rle_part` | Top `ornans_rle` |
|---|---|---|---|
| Setup slack, slow corner, 5% OCV, func and shift | 0 ns or more | +0.277 ns (+0.602 ns at 8.695 ns) | +0.740 ns (+1.435 ns at 8.695 ns) |
| Hold slack, every corner and mode | 0 ns or more | +0.061 ns | +0.078 ns |
| Flat setup and hold across both levels | 0 ns or more | | func +0.277 / +0.029 ns, shift +0.881 / +0.029 ns |
| Power on the bench's workload at 125 MHz | 23.9 mW per partition, 119.5 mW for the top with its partitions | 21.18 mW | 104.69 mW |
| Partition port budgets, both sides | within the specification's shares | | PASS (`make port-budgets`), smallest partition margin 0.383 ns |
| Clock arrival across levels | within 300 ps of the mean (flops), 500 ps (macros) | | latest top flop +0.297 ns at the slow corner |
| Throughput | 128 fail bits per cycle | 32 per partition (own bench) | 128.00 (bench run workload) |
| Pass-through flops | exactly 2 per bit | | 2 on each of 144 bits |
| Stop loop | 7 flops at most | | 7 |
| Bus plan | every bus as the specification plans it | | 17 buses match (`doc/bus_plan.rst`) |
| Static IR drop | 1.5% per level | 0.051% | 0.093% |
| Current density | DCCURRENTDENSITY of the technology LEF | 18.9% of the limit | 45.6% of the limit |
| DRC, LVS, antennas | clean | 0, clean, clean | 0, clean, clean |
| Decoupling capacitance | the specification's plan | 975.7 pF | 960.6 pF |
| Spare cells | about 1% of placed cells, 16 flops or more at the top | 160 | 126 |
| Partition utilization | 70% of the core at most (specification, section RTL freeze) | 55.5% after the clock tree and repair | |
| Outline | fixed at RTL freeze; about 2:1, channels of 30 um at most | 969.60 x 1,406.16 um | 4,008.00 x 1,867.32 um, channels 29.76 um |
| Cells | 15,000 per partition and 13,000 at the top, planned | 11,811 synthesized, 16,733 placed | 5,387 synthesized, 13,189 placed; 80,121 placed in all |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Hand-off views against netlist and parasitics | 10 ps | within 4 ps | within 4 ps |
| LEF against GDS | every pin on its shapes, every other shape under an obstruction | PASS | PASS |
| Sign-off | SIGNOFF PASS at both levels | PASS (29 checks; 30 with the release bars) | PASS (31 checks, levels, goals and faults included; 32 with the release bars) |

## Earlier releases

Release 1.1 (beff50f) gave the partitions' `rst_n` pins a reset branch of their own behind the
top's clock tree and sized the tree's drivers to a 0.15 ns edge (`runs/top_reset_branch.rst`).
Release 1.0 (df6d993) closed the clock arrival across levels, the fixed outlines, the partition
port budgets, the per-corner partition views, the partition grid on Metal5 and TopMetal1, the bus
plan, the hand-off views and `make signoff` from a clean checkout.

## Open items

- Mutant survivors of sign-off's draw (clean run c11): in the partition 106 and 108, at the
  top 8, 12, 90 and 101. Sign-off's mutants check draws from the locked benches, so it still lists
  them. Tests of our own catch all but 90: the access checker catches 106, 108 and 12, which
  change only power, the top case `high_band_loss` catches 8, and the directed bench
  `rle_part_repeated_map_tb` catches 101 (`make mutant-tests`, `runs/mutants.rst`). Mutant 29, a survivor in c7 and c8, has been proved equivalent in some runs but not within
  sign-off's 20 s of processor time in most, and 90 is as in earlier releases.
- `make mutant-tests` holds two faults from outside sign-off's draw, and the top cases
  `record_reset_partial_link` and `fifo_last_entry` catch them: the link buffer's tail pointer
  left out of the read side's reset, and the arbiter's count of grants in flight started at all
  ones. The arbiter fault shows at the ports in two ways. With no grant in flight the count reads
  15, so the room check holds overflow and error records out from FIFO level 241: with the link
  stalled they wait while the FIFO still has free entries, where they must take entries up to the
  last (`doc/interface.rst`, section Arbiter, FIFO and stop). With grants in flight it writes a
  257th record over the oldest, which reaches the link once a reset of `rec_clk` alone fetches
  that entry again. `fifo_last_entry` checks the second, and no case of our own checks the first.
  `fifo_last_entry` meets the overfill in maps whose runs start at columns 252 to 258 (commit
  61ee835, `runs/mutants.rst`), so a change in the FIFO path's latency that moves this window by
  more than about 12 columns would take it out of the 240 to 270 sweep without the clean run
  noticing.
- Both benches now have the twelve runs that sign-off allows, so a new case must join an
  existing run of the project's own cases.
- The power of the banks (4.78 mW per partition) and the transposer's registers (4.41 mW) is
  untouched. A zero flag per tile and bank would save about 1.2 mW per partition. The floorplan's
  stop now allows 70% of the partition's core (specification, section RTL freeze), so its
  2,032 um2 would fit.
- Sign-off weighs an SRAM's clock-edge energy by the product of its enable pins' activities. The
  two-port macros now count their accesses at their rate, but a bank's MEN is its REN or WEN, so
  the banks' figures stay below the as-driven estimate (3.46 and 3.66 mW against 2.27 and 2.52).
- The release bars leave open what sign-off does not run at this size or takes as given: the
  kit's extra DRC rules and density, the partition and SRAMs as black boxes in the top's DRC and
  LVS, scan paths in the crossing search, and glitch power (`runs/clean_signoff.rst`).
- The top's bench runs took 44.6 s of simulation, over the 40 s beyond which sign-off notes
  that gatesim and mutants slow down.
- The decap placed is short of what the specification's charge estimate asks beside the SRAMs and
  registers: a partition carries 975.7 pF against 2.31 nF in clean run c11, because its rows have no more
  room near them. The droop at the clock edge is not measured, since sign-off checks static drop only.
- The top's worst current density was 34.3% of the limit in release 1.4 and 39.7% in release 1.5,
  and is 45.6% in clean run c11, a Metal1 link on VSS under the north strip at (2215.2, 1689.7).
  None was traced further.
- Thin margins at 125 MHz in clean run c11: flat hold +0.029 ns at the north inputs
  (`u_fail_ingress.sample_data_q[88]`), whose minimum delay counts from the mean clock arrival
  over both levels while the top's repair works against its own, and the top's latest `clk` flops
  0.297 ns after the mean of both levels against the limit of 0.300 ns (0.310 ns in clean run c10,
  which failed the level check). The clock balance predicts the top's leaves 0.005 ns before the
  partitions' registers at the slow corner, but on extracted parasitics their mean lies 0.15 ns
  after them, and the latest sit behind the ingress's clock gates (`runs/release_1_6.rst`). That
  error of the balance's trial route is not mended. The partition's clock tree is about 0.4 ns
  longer than in release 1.4. The run record Partition clock tree traces it to weaker tree cells
  ahead of the clock gates, and trial run k1 with tree cells of drive 4 and up gave 1.62 to
  1.74 ns, but was not routed or signed off.
- A record that reaches the FIFO while its power-on reset holds the `clk` side is discarded
  without an overflow record. That happens only when `rst_n` falls and rises between two `clk`
  edges while `rec_rst_n` is low, since a longer `rst_n` clears the records upstream too. The
  directed bench starts the next map after the reset and does not cover records in flight.
- The directed bench's run with `rec_rst_n` long passes on release 1.5's RTL too, because that
  reset clears the read side by itself, so it shows no defect and `make directed-tests-unmended`
  leaves it out.
- The top's own reset pins keep the placement's chain of buffers behind the reset synchronizer.
  Their paths meet timing, but the flow's mode-less constraints time the test mode's bypass into
  them at the functional clock.
- The release bars were run at 125 MHz only. The integration notes' layout figures are still
  release 1.4's (clean run c6), and the specification's class table in section Speed grade
  compares run g1 with clean run c9, not with c11.
- Not checked: the block in orientation MX, and any chip-level DRC (`doc/integration.rst`,
  section What was checked).

## Building

The tools the project needs are the installed `signoff` command (the sign-off), the team's
synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` names with
their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Yosys, OpenROAD and KLayout. `build/` holds every output and is not committed.

| Command | What it does |
|---|---|
| `make signoff` | both levels from synthesis to GDS, the partition's views, sign-off of each level, then every check of our own, at 125 MHz; then on the same layouts each level's sign-off and the timing checks at 115 MHz, into `build/signoff/LEVEL_115`, `build/flat_115` and `build/level_checks_115` (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff`, `make check-handoff` | the views for chip integration of both levels in `build/handoff/`, and their check against the netlists, parasitics and GDS |
| `scripts/ci.sh` | the landing checks (the test command that `.ci/run` calls): model tests, our own cases, access checker, mutant tests and directed tests, the bench with coverage and mutants, the partition through global placement with its checks, equivalence of that netlist, early sign-off of both levels |
| `make synth-rle_part synth-ornans_rle` | synthesis of each level |
| `make final-rle_part`, `make abstract-rle_part`, `make final-ornans_rle` | the partition's layout to GDS, its LEF and per-corner Liberty views, the top's layout to GDS |
| `make own-checks` | flop counts on the flat netlist, scan shift through every chain, four-state reset, the spare cells against their plan |
| `make cross-level-checks` | flat timing across both levels, the bus plan against the specification, utilization, channels and clock arrival, current density, the partition's port budgets, with `clk` at `MAIN_PERIOD_NS` (8.000 ns unless given) |
| `make timing-checks MAIN_PERIOD_NS=8.695 FLAT=build/flat_115 LEVEL_CHECKS=build/level_checks_115` | the cross-level checks that depend on the period (all but current density) at 115 MHz |
| `make timing-classes` | the flat slack of every functional endpoint by the class of its path, on the last sign-off runs (specification, section Speed grade) |
| `make clock-tree TREE_RESULTS=DIR TREE_OUT=OUT`, `make clock-tree-diff TREE_DIFF="A=OUT B=OUT"` | a built clock tree stage by stage at the slow corner, and where two trees differ (`make clock-sinks` compares the sinks of placed layouts) |
| `make cross-level-checks-bad`, `make own-checks-bad` | each own check on inputs it must fail |
| `make own-cases` | the top's bench on cases of our own beside the locked ones |
| `make access-check` | both benches with the access checkers bound in, which fail a run at any SRAM access or clock gate enable that is not needed |
| `make mutant-tests` | the survivors of sign-off's mutants check, and faults from outside its draw, kept in `tests/cases/mutants/`, each of which must fail its test on a copy of the RTL |
| `make directed-tests` | directed benches in `tests/directed/` for a map number used twice at the partition and for overlapping reset pins at the top |
| `make directed-tests-unmended` | each directed bench on a copy of the RTL without the fix it covers (`tests/cases/unmended/`), which it must fail |
| `make pin-table` | the pin tables of the integration notes, from the top's final DEF |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, port budgets, bus plan and the derivation of sizes and margins
- `doc/interface.rst`: ports, registers, record formats and behaviour, as verified
- `doc/design_review.rst`: faults found in the plan, their fixes and the runs that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `doc/bus_plan.rst`: the routed top and flat timing against the specification's bus plan, generated by `make bus-plan-doc` from a checkout without changes (`make bus-plan` writes the same report into `build/level_checks`)
- `runs/`: the table of runs, the clean sign-off runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step
