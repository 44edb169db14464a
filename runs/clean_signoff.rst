Clean sign-off runs
===================

Each run here is ``make signoff FLOW_THREADS=4 SIGNOFF_ARGS=--record`` in a fresh clone at one
commit, with ``build/`` a link to an empty folder, so that synthesis, both layouts, the partition's
views, both sign-off runs and the project's own checks are built from committed files alone.
Sign-off runs with four cores (``-j 4``), and the flow with four threads.

Run c1
------

Commit eb1ebe8, wall time 5,578 s (93 minutes) while other layout and check runs shared the
machine. The layouts equal those of runs p6 and t9 by content, so ``--record`` wrote the same rows
into ``signoff.csv``.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits, stop loop 7 flops
   * - scan-shift
     - PASS
     - 12 partition chains, 55 chains flat at the top
   * - reset-x
     - PASS
     - RTL and routed netlists of both levels, control outputs known in 25 of 25 samples
   * - flat-timing
     - PASS
     - func slow +1.079 / +0.157 ns, func fast +3.203 / +0.008 ns (setup / hold, nominal
       extraction scaled per corner)
   * - bus-plan
     - PASS
     - 12 buses, as written from the layout at that commit
   * - level-checks
     - FAIL
     - top flops 0.484 ns before the mean of 2.731 ns at the slow corner, limit 0.300 ns (listed
       in ``signoff/pending``)
   * - current-density
     - not run
     - make stopped at the failing level check

The own checks stopped at the first failure, so ``make signoff`` now runs them with ``make -k``
and every one reports. The clock
arrival miss is fixed in the top's clock tree (record Top clock balance).

Run c2
------

Commit df6d993 (release 1.0), wall time 4,767 s (79 minutes), in a fresh clone with ``build/``
linked to an empty folder. It built the partition as run p11 and the top as run t14 again, file
for file, and ``--record`` wrote the figures now in ``signoff.csv``. The working tree then
differed from the commit only in ``signoff.csv`` and in ``doc/bus_plan.rst``, which the bus plan
check writes, so that file names the commit as df6d993-dirty.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits; stop loop 7 flops on all 8 grant flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains and 55 of 55 chains flat at the top shift their pattern
       through exactly their length
   * - reset-x
     - PASS
     - RTL and routed netlists of both levels, control outputs known in 25 of 25 samples
   * - flat-timing
     - PASS
     - func slow +0.981 / +0.136 ns, func fast +3.336 / +0.057 ns, shift slow +0.025 /
       +0.136 ns (setup / hold, on sign-off's extraction)
   * - bus-plan
     - PASS
     - 17 buses against the specification's plan
   * - level-checks
     - PASS
     - partition utilization 54.7%, channels 29.76 um; clk at the slow corner: mean 2.706 ns,
       latest top flop +0.285 ns off the mean (limit 0.300 ns)
   * - current-density
     - PASS
     - worst 32.0% of the LEF limit at the top (Metal1), 15.2% in the partition (Metal4)
   * - port-budgets
     - PASS
     - both sides of every partition boundary path within their shares

``make handoff HANDOFF_RUNS="rle_part=p11 ornans_rle=t14"`` then built the views in the same
clone in 59 s, and ``make check-handoff`` passed: every Liberty model within 3 ps of its level's
netlist with the parasitics of its corner, and every loaded net annotated.

Run c3
------

Commit beff50f (release 1.1), wall time 5,847 s (97 minutes) while the top's release run of
release 1.0 and a mutants run shared the machine. It built the partition as run p11 and the top
as run t19 again: both final DEFs equal those runs' to the byte. The top differs from run t14 in
the partitions' reset branch and the clock drivers sized before the balance (run record Top level:
the partitions' reset branch).

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits; stop loop 7 flops on all 8 grant flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains and 55 of 55 chains flat at the top shift their pattern
       through exactly their length
   * - reset-x
     - PASS
     - RTL and routed netlists of both levels, control outputs known in 25 of 25 samples
   * - flat-timing
     - PASS
     - func slow +0.827 / +0.147 ns, func fast +3.189 / +0.042 ns, shift slow +1.305 /
       +0.147 ns (setup / hold, on sign-off's extraction)
   * - bus-plan
     - PASS
     - 17 buses against the specification's plan
   * - level-checks
     - PASS
     - partition utilization 54.7%, channels 29.76 um; clk at the slow corner: mean 2.619 ns,
       latest top flop +0.214 ns off the mean (limit 0.300 ns)
   * - current-density
     - PASS
     - worst 50.0% of the LEF limit at the top (a Metal1 rail of VSS in the north strip), 15.2%
       in the partition (Metal4)
   * - port-budgets
     - PASS
     - both sides of every partition boundary path within their shares

Against run c2, the top's sign-off setup slack fell from +1.039 to +0.827 ns and its hold slack
from +0.057 to +0.038 ns, and the worst current density at the top rose from 32.0% to 50.0% of
the limit. The mutants check counted top mutant 29 as a survivor again (28 of 30), its proof not
ended under the load, and partition mutant 106 too (control 18 of 20), which run c2 had proved
equivalent.

``make handoff HANDOFF_RUNS="rle_part=p11 ornans_rle=t19"`` then built the views in the same
clone in 62 s, and ``make check-handoff`` passed: every Liberty model within 4 ps of its level's
netlist with the parasitics of its corner, and every loaded net annotated.

Run c4
------

Commit ca26977 (release 1.2), wall time 7,200 s (120 minutes). It built the partition from the
committed files of run p18 and the top from those of run t36. Two other checkouts of the same
layout files, built at four threads on the same day, gave both final DEFs to the byte. Layout runs
of those checkouts shared the machine during the flows and the sign-off checks, but were paused
for both levels' bench and mutants checks (12:46 to 13:07 and 13:08 to 14:22), so that the
mutants ran beside nothing but their own sign-off run.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits; stop loop 7 flops on all 8 grant flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains and 55 of 55 chains flat at the top shift their pattern
       through exactly their length
   * - reset-x
     - PASS
     - RTL and routed netlists of both levels, control outputs known in 25 of 25 samples
   * - check-spares
     - PASS
     - 160 of 160 planned spares in 14 clusters (partition), 126 of 126 in 15 clusters (top)
   * - flat-timing
     - PASS
     - func slow +1.002 / +0.175 ns, func fast +3.338 / +0.049 ns, shift slow +0.902 /
       +0.175 ns (setup / hold, on sign-off's extraction)
   * - bus-plan
     - PASS
     - 17 buses against the specification's plan
   * - level-checks
     - PASS
     - partition utilization 55.0%, channels 29.76 um; clk at the slow corner: mean 3.077 ns,
       latest top flop +0.223 ns off the mean (limit 0.300 ns)
   * - current-density
     - PASS
     - worst 40.9% of the LEF limit at the top (Metal1 of VSS), 23.6% in the partition (Metal4
       of VSS)
   * - port-budgets
     - PASS
     - both sides of every partition boundary path within their shares

Release 1.2 changed both levels, so every figure moved against run c3:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Partition, c3
     - Partition, c4
     - Top, c3
     - Top, c4
   * - sign-off setup slack (ns)
     - +0.531
     - +0.408
     - +0.827
     - +1.002
   * - sign-off hold slack (ns)
     - +0.052
     - +0.069
     - +0.038
     - +0.083
   * - static IR drop
     - 0.037%
     - 0.030%
     - 0.072%
     - 0.059%
   * - worst current density, share of the limit
     - 15.2%
     - 23.6%
     - 50.0%
     - 40.9%
   * - placed cells (without fill and decap)
     - 15,891
     - 15,997
     - 12,609
     - 13,527
   * - cell area (um2)
     - 335,472
     - 339,525
     - 236,511
     - 247,188
   * - decap cells, capacitance
     - none
     - 28,805, 967.3 pF
     - none
     - 26,452, 911.4 pF
   * - spare cells
     - none
     - 160
     - none
     - 126
   * - power, bench workload (mW)
     - 32.90
     - 29.47
     - 150.60
     - 137.73

The top's worst current density is again a Metal1 link 0.16 um wide and under a micron long
between two cells' VSS fingers, from (952.75, 1689.28) to (953.12, 1689.66), where the leaf
buffer ``clkbuf_leaf_51_clk`` (``sg13g2_buf_4``) abuts the balance cell ``clock_balance7699``,
8 um from the ``sg13g2_buf_16`` driver ``clkbuf_1_2__f_clk``. It is the same kind of segment as
release 1.1's 50.0% (run record Top current density). The leaf buffer is not among the cells
that the flow centres over a via stack, and its rail was not traced further. The partition's
worst is a Metal4 strap segment of VSS beside its west edge.

The top's bench ran 41.5 s of simulation, and sign-off noted the runs as over 40 s.
``make handoff HANDOFF_RUNS="rle_part=p18 ornans_rle=t36"`` then built the views in the same
clone in 105 s, and ``make check-handoff`` passed in 148 s: every Liberty model within 5 ps of
its level's netlist with the parasitics of its corner, every loaded net annotated, and every LEF
pin shape of both levels on GDS shapes of its layer with its label, with every routing shape
outside the pins inside the LEF's obstructions. ``make bus-plan-doc`` wrote ``doc/bus_plan.rst``
from the same clone before any file of it changed, and ``make image-rle_part image-ornans_rle``
drew the layout pictures.

Run c5
------

Commit c92d4a9 (release 1.3), ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``,
wall time 6,582 s (110 minutes). ``make signoff`` now builds release 1.3 unless ``RELEASE=1.2``
is given: it built the partition and release 1.2's top from their committed files (runs p18 and
t36), then the error mask ECO stage on that top, whose DEF is the same to the byte as that of run
m4, and signed off the partition and the ECO'd top (``signoff/ornans_rle_eco.toml``). The CI run
of the same commit (18.6 minutes) shared the machine from 16:40 to 16:59, during the partition's
sign-off, mutants included, and so did a hand-off run of release 1.2 in another checkout.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle_eco: 32 passed; not applicable: rebuilt, record

The ECO's frozen check passed all ten items: the base layers, the placement, the pins, their
order, the outline and TopVia1 to TopMetal2 unchanged, with 23 cells added and 51 removed by
name (the renamed spares and the tie cells that lost their last load, all still in place), none
moved or resized, and 448 nets rerouted. Its faults check caught the six planted faults of
``eco/error_mask/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - on the ECO'd top: 2 flops on each of 144 pass-through bits, stop loop 7 flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains, and 55 of 55 chains flat on the ECO'd top
   * - reset-x
     - PASS
     - the partition's RTL and netlist, the ECO'd top's netlist; the top's RTL run reads the
       release's ``rtl/``, not the patched copy
   * - check-spares
     - PASS
     - 160 of 160 in the partition; 103 of 103 spares left on the ECO'd top against the plan
       with the 23 taken ones marked
   * - flat-timing
     - PASS
     - func slow +0.956 / +0.175 ns (setup at the hold fields' clock gate), func fast hold
       +0.048 ns, shift slow setup +0.899 ns
   * - bus-plan
     - PASS
     - 17 buses
   * - level-checks
     - PASS
     - latest top flop +0.224 ns off the mean at the slow corner (limit 0.300 ns)
   * - current-density
     - PASS
     - 40.9% (VSS) and 23.5% (VDD) of the LEF limit on the ECO'd top, 23.6% in the partition
   * - port-budgets
     - PASS
     - both sides of every partition boundary path within their shares

Against release 1.2 (run c4), the top's sign-off setup slack went from +1.002 to +0.956 ns, now
at the hold fields' clock gate in func at the slow corner (+1.310 ns there in c4), and its hold
slack from +0.083 to +0.082 ns. Static IR drop went from 0.059% to 0.060%, power from 137.73 to
137.75 mW, and wire from 2,091,283 to 2,097,236 um. The placed cells (13,527) and cell area
(247,188 um2) are unchanged, as a metal-only change must leave them. The ECO's mutants check
caught 28 of 30 and 18 of 20 on the patched RTL, with survivors 12, 29, 90 and 93 as in release
1.2, and coverage stayed at 100% of lines and branches.

``make handoff`` then built the views in the same clone in 81 s, the top's from the ECO'd layout
(flow variant ``error_mask``, run m4) and its whole sign-off report, and ``make check-handoff``
passed in 93 s: every Liberty model within 5 ps of its level's netlist with the parasitics of its
corner, every loaded net annotated, and the LEF of both levels against their GDS. The release
bars were not run for release 1.3.

Run c6
------

Commit 3ac225c, ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, wall time
6,128 s (102 minutes), on an otherwise idle machine but for sign-off checks with ``--only`` on
runs p21 and t38 in another checkout during the partition's layout. ``make signoff`` now builds
release 1.4 from the RTL at both levels: the error mask is in the RTL and the ECO stage is gone.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, record

Both levels passed their power goals (19.52 mW against 22.0, 96.28 mW against 110) and the
top's faults check caught the error mask's six planted faults. Two of the project's own checks
failed, with the same cause::

    loop through grant                           flops  registers on the loop
    u_record_arbiter.record_grant_q[0]           -      no data path from FIFO write to level
    count_flops: FAIL (0 pass-through bits, 9 stop-loop misses)
    FAIL: grants and stop: no stop loop found

The FIFO's write pointer now loads through a clock gate enabled by ``write_valid``, where it had
a hold multiplexer. The stop-loop trace followed data pins only, so the landing registers'
valid no longer reached the pointer, and the bus plan, which uses the same trace, found no loop.
The trace now also follows a clock gate's enable into the clock pins of the flops behind the
gate (commit 5adc03f), since the enable decides whether they load at the next edge, as the
multiplexer's select did. On c6's netlists the loop is again 7 flops through each of the 8 grant
registers, and the bus plan passes. A third bad copy for ``make count-flops-bad`` cuts the
pointer gate's enable and must fail with no data path. Every other own check passed. The
``pass-through`` count in the summary line is the number of missed bits (0 of 144).

``make handoff`` and ``make check-handoff`` then passed in the same clone. The manifest named
runs p18 and t36, the last final runs in ``runs/runs.csv`` at that commit. Runs p22 and t39,
added after, name c6's layouts, so that the hand-off of the next clean run names them.

Run c7
------

Commit b3ed455 (release 1.4), ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``,
wall time 6,943 s (116 minutes). The CI run of the same commit (560 s) shared the machine from
22:02 to 22:12, during the partition's layout. Both final DEFs are the same, byte for byte, as
run c6's (runs p22 and t39), and every figure of both sign-off reports is c6's but for the bench
times.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, record

The goals check passed at both levels: 19.52 mW per partition (goal 22.0) and 96.28 mW for the
top with its four partitions (goal 110). The top's faults check caught the error mask's six
planted faults.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Own check
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits, stop loop 7 flops through each of the 8 grant
       registers, now traced through the FIFO pointer's clock gate
   * - scan-shift
     - PASS
     - 12 of 12 partition chains, and 55 of 55 chains flat on the top, the error mask's five
       flops among them
   * - reset-x
     - PASS
     - RTL and netlist of both levels, the top's RTL with the error mask
   * - check-spares
     - PASS
     - 160 of 160 in the partition, 126 of 126 at the top
   * - flat-timing
     - PASS
     - func slow +0.987 / +0.199 ns, func fast hold +0.076 ns, shift slow setup +1.964 ns
   * - bus-plan
     - PASS
     - 17 buses
   * - level-checks
     - PASS
     - the top's earliest ``rec_clk`` flops 0.221 ns before the mean (limit 0.300 ns)
   * - current-density
     - PASS
     - 34.3% (VDD) and 31.3% (VSS) of the LEF limit at the top, 17.6% in the partition
   * - port-budgets
     - PASS
     - both sides of every partition boundary path within their shares

Against release 1.3 (run c5), the partition's setup slack went from +0.408 to +0.425 ns and its
hold slack from +0.069 to +0.076 ns, and the top's from +0.956 to +1.461 ns and from +0.082 to
+0.076 ns. The top's worst setup path in release 1.3 ran through the ECO's gates to the hold
fields' clock gate, which the RTL now maps afresh. Static IR drop stayed at 0.030% in the
partition and went from 0.060% to 0.062% at the top. The partition has 16,389 placed cells
(15,997) and 339,627 um2 of cells (339,525), and the top 12,939 (13,527) and 241,001 um2
(247,188). The power figures are in the specification's section Power.

The mutants check caught 30 of 30 and 18 of 20 in the partition, with survivors 106 and 108, and
27 of 30 and 19 of 20 at the top, with survivors 8, 12, 29 and 90 (``runs/mutants.rst``). The
top's bench ran 44.6 s of simulation and the partition's 6.3 s; sign-off notes the top's as over
40 s.

Run c8
------

Commit b4b802d (the 125 MHz grade), wall time 12,243 s (204 minutes), ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record``, which now signs off both levels at 125 MHz, runs every own check, and
then signs off the same layouts at 115 MHz and runs the timing checks again at 8.695 ns. The CI
run of the same commit shared the machine during the layouts and the partition's first checks.
Both final DEFs are the same, byte for byte, as those of runs p24 and t41.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rle_part_115: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle_115: 31 passed; not applicable: frozen, rebuilt, record

The goals check passed at both levels at 125 MHz: 21.12 mW and 168.9 pJ a cycle per partition
(goals 23.9 mW and 191.29 pJ), and 106.0 mW and 848.0 pJ a cycle for the top with its four
partitions (goals 119.5 mW and 956.45 pJ). The top's faults check caught the error mask's six
planted faults. The mutants are those of run c7, with the same survivors (106 and 108 in the
partition, 8, 12, 29 and 90 at the top); the tests of our own that catch the first four are in
``runs/mutants.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Own check at 8.000 ns
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits, stop loop 7 flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains, 55 of 55 chains flat on the top
   * - reset-x
     - PASS
     - RTL and netlist of both levels
   * - check-spares
     - PASS
     - 160 of 160 in the partition, 126 of 126 at the top
   * - flat-timing
     - PASS
     - func slow +0.424 / +0.126 ns, func fast hold +0.003 ns, shift slow setup +1.227 ns
   * - bus-plan
     - FAIL
     - fail ingress: 7.2 um of ``fail_data[58]`` on TopMetal1, which the plan does not give it
   * - level-checks
     - PASS
     - the top's latest ``clk`` flops 0.278 ns after the mean of both levels (limit 0.300 ns),
       utilization 55.3%, channels 29.76 um
   * - current-density
     - PASS
     - 28.6% (VDD) and 37.0% (VSS) of the LEF limit at the top, 16.7% and 19.5% in the partition
   * - port-budgets
     - PASS
     - smallest partition margin 0.460 ns (north feed, setup), smallest hold margin 0.054 ns

At 115 MHz on the same layouts the partition's setup slack is +0.422 ns and the top's +1.584 ns,
with the same hold figures, 19.43 mW per partition and 97.61 mW for the top, and the same energy
per cycle (168.9 and 848.7 pJ). The timing checks at 8.695 ns gave flat func slow +1.119 /
+0.126 ns, func fast hold +0.003 ns, shift slow setup +1.922 ns, level checks and port budgets
PASS (smallest partition margin 0.634 ns), and the same bus plan finding.

So ``make signoff`` failed, and release 1.5 is not signed off by this run. Commit 497dcf3 puts
an antenna diode beside every gate that a top input port drives, and its layout run t42 passes
the bus plan (``runs/speed_grade.rst``); a clean run with it has not been made. The bus plan lets the
router lift a wire onto another layer for no more than that layer's track pitch (2.28 um on
TopMetal1). The north input ``fail_data[58]`` enters on Metal4 at the die's north edge, and its
port cell, which the hold repair made an ``sg13g2_dlygate4sd2_1``, stands 108 um east and 158 um
south of the pin. The wire between them broke the antenna rule during detailed routing, and the
router's antenna repair (``Inserted 86 jumpers for 86 nets`` in the route log) lifted it to
TopMetal1 for 7.2 um at (2123.5, 1727.7 to 1734.8). In release 1.4
the same net had a diode instead. The flat hold of +0.003 ns at ``fail_data[23]`` is the other
thin figure of this run: the north inputs' minimum delay counts from the mean clock arrival over
both levels, and the top's repair works against its own mean.


Run c9
------

Commit 1f6f732 (release 1.5, the 125 MHz grade with the port diodes of commit 497dcf3),
``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, wall time 12,568 s
(209 minutes). The CI run of the same commit shared the machine for its first 13 minutes. The
partition's sign-off figures are those of run c8 but for the bench time, and the top's timing
figures are those of layout run t42.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rle_part_115: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle_115: 31 passed; not applicable: frozen, rebuilt, record

The goals check passed at both levels at 125 MHz: 21.11 mW and 168.9 pJ a cycle per partition,
and 106.0 mW and 848.0 pJ a cycle for the top with its four partitions. The top's faults check
caught the error mask's six planted faults. Mutants: 30 of 30 and 18 of 20 in the partition
(survivors 106 and 108), 28 of 30 and 19 of 20 at the top (survivors 8, 12 and 90). Mutant 29
did not survive in this run. The tests of our own that catch 106, 108, 8 and 12 are in
``runs/mutants.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Own check at 8.000 ns
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits, stop loop 7 flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains, 55 of 55 chains flat on the top
   * - reset-x
     - PASS
     - RTL and netlist of both levels
   * - check-spares
     - PASS
     - 160 of 160 in the partition, 126 of 126 at the top
   * - flat-timing
     - PASS
     - func slow +0.424 / +0.153 ns, func fast hold +0.018 ns, shift slow setup +0.873 ns
   * - bus-plan
     - PASS
     - 17 buses, no port net on TopMetal1
   * - level-checks
     - PASS
     - the top's latest ``clk`` flops 0.273 ns after the mean of both levels (limit 0.300 ns)
   * - current-density
     - PASS
     - 27.9% (VDD) and 39.7% (VSS) of the LEF limit at the top, 16.7% and 19.5% in the partition
   * - port-budgets
     - PASS
     - smallest partition margin 0.459 ns (north feed, setup), smallest hold margin 0.055 ns

At 115 MHz on the same layouts the partition's setup slack is +0.422 ns and the top's
+1.483 ns, with the same hold figures, 19.43 mW per partition and 97.61 mW for the top. The
timing checks at 8.695 ns gave flat func slow +1.119 / +0.153 ns, func fast hold +0.018 ns,
shift slow setup +1.568 ns, and the bus plan (17 buses), level checks and port budgets (smallest
partition margin 0.632 ns) passed.

The top has 13,481 placed cells and 246,962 um2 of cells (13,299 and 245,737 in c8), the 357
port diodes among them, and 28,508 decap cells of 985.4 pF. Its static IR drop is 0.088%
(0.080% in c8). The flat hold at the north inputs rose from +0.003 ns in c8 to +0.018 ns, at
``fail_data[3]``. The top's bench took 25.5 s of simulation and the partition's 3.5 s.

``make handoff`` and ``make check-handoff`` then passed in the same clone, every model within
5 ps of its netlist, the manifest naming runs p24 and t42. ``doc/bus_plan.rst`` was written by
``make bus-plan-doc`` in an unchanged clone of the same commit on c9's build folder.


Run c10
-------

Commit a4964f8 (the RTL of release 1.6: the record queue's first-map flag and the FIFO's power-on
reset on both sides), ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``,
stopped after 3,379 s in its 115 MHz part. It built partition layout p25 and top layout t43.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL ornans_rle (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, record
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst rec_clk 10 (at most 8)

The same fanout failure stood in both modes at all three corners. The tree builder had hung ten
first-level buffers on the ``rec_clk`` port, with no root buffer. Of our own checks, the level
check failed with the top's latest ``clk`` flop 0.310 ns after the mean of both levels (limit
0.300 ns), and the others passed. Cause, fix and trial run t44 are in ``runs/release_1_6.rst``.


Run c11
-------

Commit d6fec3d (release 1.6: c10's RTL, and a buffer per even group of loads on a clock port
with more than eight), ``make signoff FLOW_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, wall
time 4,887 s. The project's mutant tests shared the machine for about two minutes. It built layouts p25 and t44 again, with the same
figures as c10's partition and the t44 trial.

::

    SIGNOFF PASS rle_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rle_part_115: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ornans_rle_115: 31 passed; not applicable: frozen, rebuilt, record

The goals check passed at both levels at 125 MHz: 21.18 mW and 169.5 pJ a cycle per partition,
and 104.7 mW and 837.5 pJ a cycle for the top with its four partitions. The top's faults check
caught the error mask's six planted faults. Mutants: 30 of 30 and 18 of 20 in the partition
(survivors 106 and 108), 28 of 30 and 18 of 20 at the top (survivors 8, 12, 90 and the new 101,
which ``make mutant-tests`` now catches, ``runs/mutants.rst``). Coverage was 100% of lines and
branches at both levels.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Own check at 8.000 ns
     - Result
     - Figures
   * - count-flops
     - PASS
     - 2 flops on each of 144 pass-through bits, stop loop 7 flops
   * - scan-shift
     - PASS
     - 12 of 12 partition chains, 55 of 55 chains flat on the top
   * - reset-x
     - PASS
     - RTL and netlist of both levels
   * - check-spares
     - PASS
     - 160 of 160 in the partition, 126 of 126 at the top
   * - flat-timing
     - PASS
     - func slow +0.277 / +0.184 ns, func fast hold +0.029 ns, shift slow setup +0.881 ns
   * - bus-plan
     - PASS
     - 17 buses
   * - level-checks
     - PASS
     - the top's latest ``clk`` flops 0.297 ns after the mean of both levels (limit 0.300 ns)
   * - current-density
     - PASS
     - 41.0% (VDD) and 45.6% (VSS) of the LEF limit at the top, 18.9% and 18.6% in the partition
   * - port-budgets
     - PASS
     - smallest partition margin 0.383 ns (reset, setup), smallest hold margin 0.036 ns (scan
       inputs, top side)

At 115 MHz on the same layouts the partition's setup slack is +0.602 ns and the top's
+1.435 ns, with the same hold figures, 19.49 mW per partition and 96.43 mW for the top. The
timing checks at 8.695 ns gave flat func slow +0.972 / +0.184 ns, func fast hold +0.029 ns,
shift slow setup +1.577 ns, and the bus plan (17 buses), level checks (0.297 ns) and port
budgets (smallest partition margin 0.661 ns) passed.

The partition has 16,733 placed cells and 346,251 um2 of cells at 55.5% (17,062 and 344,092 um2
in c9), and 29,019 decap cells of 975.7 pF; its static IR drop is 0.051%. The top has 13,189
placed cells and 243,209 um2 of cells, 27,800 decap cells of 960.6 pF, and a static IR drop of
0.093%. The top's worst current density is now on VSS, a Metal1 link under the north strip at
(2215.2, 1689.7) (45.6%), and on VDD the Metal1 link into the via stack at (2015.2, 22.7), 17 um
from the two new ``rec_clk`` port buffers (41.0%). The top's bench took 23.1 s
of simulation and the partition's 3.7 s.


Release bars
------------

``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` in the checkout of run c1
(commit eb1ebe8) gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, faults

In the checkout of run c2 (commit df6d993, release 1.0), after the hand-off views were built,
the partition's release run and then the top's (``-j 8``, 1,448 s) gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, faults

What the release bars leave open, from the notes of the top's run:

- frozen, rebuilt and faults are not applicable: the configuration freezes nothing, lists no
  rebuilt view and no fault.
- drc and lvs take the partition and the FIFO macros as black boxes, the partition having passed
  in its own release run. The kit's extra DRC rules were not run on a release of over 10,000
  cells, and density was not checked.
- crossings takes the reset inputs as listed with a reason, not verified, and leaves Gray coding,
  pulse widths and data stability to the bench. Scan paths are not searched (scan_en taken as 0).
- equiv and rtl compare with scan_en and test_mode at 0, without the scan outputs.
- The bench runs took 41 s in all, just over the 40 s after which sign-off notes that gatesim and
  mutants slow down.
- Power leaves out glitch power and counts each partition with the 32.9 mW of its own run.
- Mutants: 29 of 30 caught and 18 of 20 in control, with survivors 12 (all), 90 and 93 (control)
  as in run c2. Mutant 29, which run c2 counted as a survivor because its proof had not ended,
  was proved equivalent here and replaced by a caught one (``runs/mutants.rst``).

In the checkout of run c3 (commit beff50f, release 1.1), after the hand-off views were built, the
partition's release run and then the top's (``-j 8``) gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, faults

They leave open what the runs at df6d993 left open, listed above, but for the bench time: neither
run noted its bench runs as over 40 s. The top's mutants check caught 28 of 30 and 18 of 20, with
mutant 29 counted as a survivor again beside 12, 90 and 93, and the partition's 29 of 30 and 18
of 20 in control, with survivors 24, 106 and 109.

In the checkout of run c4 (commit ca26977, release 1.2), after the hand-off views were built, the
partition's release run (984 s) and then the top's (1,732 s), each with ``-j 8``, gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 31 passed; not applicable: frozen, rebuilt, faults

The layout runs of other checkouts were paused for both, so the machine ran nothing else. They
leave open what the runs at df6d993 left open, listed above. The top's bench runs took 43 s in
all, and sign-off noted them as over 40 s. The partition's mutants check caught 30 of 30 and 19
of 20 in control, with mutant 106 proved equivalent where the clean run had counted it as a
survivor, and 109 the one survivor. The top's caught 28 of 30 and 18 of 20, with survivors 12,
29, 90 and 93, as in the clean run.

A first attempt of the same runs failed at the partition's record check, which compares the
figures with ``runs/signoff.csv``: that file had been set back to the commit's version, which
holds release 1.1's figures, to write ``doc/bus_plan.rst`` from an unchanged checkout. With the
file as run c4 recorded it (the version committed after the release commit), both runs passed.


In the checkout of run c7 (commit b3ed455, release 1.4), after the hand-off views were built
(``make handoff`` and ``make check-handoff`` passed, every model within 3 ps of its netlist, the
manifest naming runs p22 and t39), the partition's release run (990 s) and then the top's
(1,903 s), both with ``-j 8`` on an otherwise idle machine, gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 32 passed; not applicable: frozen, rebuilt

The top's faults check caught the error mask's six planted faults, and both levels passed their
power goals. The mutants were those of the clean run: 30 of 30 and 18 of 20 in the partition
(survivors 106 and 108), 27 of 30 and 19 of 20 at the top (survivors 8, 12, 29 and 90). They
leave open what the earlier release bars left open, listed above: the kit's extra DRC rules
(not run on a release of over 10,000 cells) and density, the partition and SRAMs as black boxes
in the top's DRC and LVS, scan paths in the crossing search, and glitch power. The top's bench
runs took 45 s, over the 40 s that sign-off notes.


In the checkout of run c9 (commit 1f6f732, release 1.5), after the hand-off views were built,
the partition's release run and then the top's, both with ``-j 8`` on an otherwise idle
machine, gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 32 passed; not applicable: frozen, rebuilt

Both levels passed their power goals at 125 MHz, and the top's faults check caught the six
planted faults. The mutants were those of the clean run (survivors 106 and 108 in the
partition, 8, 12 and 90 at the top). They leave open what the earlier release bars left open,
listed above. The release bars were run at 125 MHz only, not at 115 MHz.

In the checkout of run c11 (commit d6fec3d, release 1.6), after ``make handoff`` and
``make check-handoff`` had passed, the partition's release run and then the top's, both with
``-j 8``, gave:

::

    SIGNOFF PASS rle_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ornans_rle: 32 passed; not applicable: frozen, rebuilt

Both levels passed their power goals at 125 MHz and their record check against c11's
``runs/signoff.csv``, and the top's faults check caught the six planted faults. The hand-off's
manifest of that first ``make handoff`` named release 1.5's runs p24 and t42, since the table of
runs at d6fec3d did not yet hold p25 and t44. ``make handoff HANDOFF_RUNS="rle_part=p25
ornans_rle=t44"`` and ``make check-handoff`` were then run again in the same checkout and passed,
every model within 4 ps of its netlist. The release bars were run at 125 MHz only.
