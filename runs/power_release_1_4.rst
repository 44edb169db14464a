Power recovery, release 1.4 (runs t37, p19 to p21, t38 and clean run c6)
=========================================================================

Release 1.3 signed off at 29.47 mW per partition and 137.75 mW for the top with its partitions
(clean run c5, ``runs/power_release_1_3.rst``). The breakdown put 9.32 mW of a partition in the
two record macros, which release 1.3 read and wrote for every column, while the workload needs a
record in under 5% of (column, band) pairs. These runs took the partition to 19.52 mW and the top
to 96.28 mW. Every power figure here is sign-off's ``power_mw`` on the workload, typical corner,
no window, as in release 1.3.

Runs
----

Run t37 (commit 3f92d4a) is the top with release 1.3's error mask folded into the RTL. Only the
flow's final report was read (setup +0.220 ns), since the runs below replaced it.

Run p19 (commit b862784) reads the record macros only behind a tile flag and writes them only
for kept records (specification, section Record macro access). The record macros fell from 6.01
and 3.31 mW to 0.058 and 0.046 mW, and the partition to 19.709 mW. In that run the read enable
was high in 11.1% of cycles (1,184 column visits of 8,704), which matches the model's count.

The power run weighs a macro's clock-edge energy with the product of its enable pins'
activities. The wrappers drove MEN and REN (or WEN) from one flop, so p19 counted a read at
0.111 x 0.111 instead of 0.111. Run p20 (commit af3e737) ties each two-port port's read or write
enable high, so that MEN alone starts the access and is counted at its rate: 20.833 mW, and the
record macros 0.490 and 0.576 mW. The breakdown script estimates 0.40 mW for both read ports as
driven, so the figure is now at or above the as-driven estimate, since idle edges with REN high
cost 0.3 to 1.2 pJ.

Run p21 (commit b57089f) adds seven clock gates in the feed and the record queue (238 flops that
ran free): 19.521 mW, 1.31 mW less than p20. Run t38 on p21's views adds eight gates at the top
(357 flops): the top's own cells take 18.194 mW. Sign-off's slack with ``--only`` on p21 was
+0.425 ns setup and +0.076 ns hold, and on t38 +1.461 ns and +0.076 ns, with structure,
crossings, electrical and clocks passing at both levels and equivalence in the partition.

.. list-table:: Partition power per group (mW)
   :header-rows: 1

   * - Group
     - c5 (1.3)
     - p19
     - p20
     - p21
     - c6, c7 (1.4)
   * - record macros
     - 9.32
     - 0.10
     - 1.07
     - 1.07
     - 1.07
   * - banks
     - 4.85
     - 4.85
     - 4.78
     - 4.78
     - 4.78
   * - clock network
     - 5.30
     - 4.91
     -
     - 4.77
     - 4.77
   * - registers
     - 9.63
     -
     -
     - 8.55
     - 8.55
   * - total
     - 29.47
     - 19.71
     - 20.83
     - 19.52
     - 19.52

Clean run c6 (commit 3ac225c) rebuilt both levels with the decap targets of the new powers and
gave the same partition figure, and clean run c7 at the release commit (b3ed455) built the same
DEFs, byte for byte, with the same power figures. Its breakdown (``scripts/power_breakdown.py`` on the
run's power table, routed netlist and activity, as in ``runs/power_release_1_3.rst``)::

    u_run_engine.u_record_high.u_macro                  0.490 mW
      port A  MEN 0.111 WEN 0.000 REN 1.000  read 0.111 x 19.57 pJ
      port B  MEN 0.055 WEN 1.000 REN 0.000  write 0.055 x 23.47 pJ
    u_run_engine.u_record_low.u_macro                   0.576 mW
      port A  MEN 0.111 WEN 0.000 REN 1.000  read 0.111 x 36.01 pJ
      port B  MEN 0.004 WEN 1.000 REN 0.000  write 0.004 x 42.32 pJ
    all SRAM                                            5.847 mW
    all clock                                           4.772 mW
      u_transposer             1139      4.407          0.039      4.446
      u_run_engine              819      2.594          0.029      2.623
      u_band_store              308      0.873          0.021      0.894
      u_record_queue           1119      0.373          0.080      0.453
      u_feed_in                 134      0.306          0.030      0.336

The script was extended for ports with REN or WEN tied high. It stops on a port with both tied
high, or with one tied high beside an active other one. With c6's activity copied and the 512 x 16
macro's A_WEN set high, it stopped with ``power_breakdown: u_run_engine.u_record_high.u_macro
port A: REN and WEN both tied high`` (exit 1).

Not done
--------

Zero-word bank access and downsizing were not tried (specification, section Power, Measures).
The power of p20 and t38's clock network and registers per unit was not broken down. The banks'
figures keep the product weighting, since a single-port macro's MEN is REN or WEN, so the script's
as-driven estimate (3.46 and 3.66 mW) stays above sign-off's 2.27 and 2.52 mW.
