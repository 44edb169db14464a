Power of release 1.3 (run c5 at c92d4a9)
========================================

We broke down sign-off's power of clean run c5 (commit c92d4a9) before any change for power.
Sign-off reports 137.75 mW on the bench's workload, 19.88 mW in the top's own cells and 29.47 mW
per partition. The tables of section Power in the specification come from these commands, run on
copies of the run's power table, routed netlist, activity and macro Liberty files::

    python3 scripts/power_breakdown.py rle_part/instances.tsv --netlist rle_part/final.v \
        --activity rle_part/activity.tcl --liberty sg13g2_stdcell_typ_1p20V_25C.lib rle_part/macro*.lib \
        --units u_feed_in u_transposer u_band_store u_run_engine u_record_queue
    python3 scripts/power_breakdown.py ornans_rle_eco/instances.tsv --netlist ornans_rle_eco/final.v \
        --activity ornans_rle_eco/activity.tcl --liberty sg13g2_stdcell_typ_1p20V_25C.lib \
        ornans_rle_eco/macro*.lib --clocks clk rec_clk --units u_fail_ingress u_record_arbiter \
        u_record_fifo u_exp_station_a u_exp_station_b u_feed_station0 u_feed_station1 \
        u_feed_station2 u_feed_station3 u_reset_main u_reset_main_por u_reset_record \
        u_reset_record_por u_part0 u_part1 u_part2 u_part3
    python3 model/workload_stats.py tests/cases/part_workload.stim
    python3 model/workload_stats.py tests/cases/workload.stim

.. list-table:: Breakdown (mW)
   :header-rows: 1

   * - Level
     - SRAM
     - Clock network
     - Registers
     - Combinational
     - Total
   * - rle_part
     - 14.168
     - 5.295
     - 9.629
     - 0.354
     - 29.468
   * - ornans_rle (own cells)
     - 0.425
     - 5.773
     - 7.875
     - 5.782
     - 19.877

Both totals match the tables' sums (fill, decap and antenna cells take the remaining 0.02 mW).

One partition SRAM line from the script::

    u_run_engine.u_record_low.u_macro                   6.008 mW  (leakage 0.000 mW)
      port A  MEN 0.815 WEN 0.000 REN 0.815  read 0.815 x 36.01 pJ, write 0.000 x 42.32 pJ
             clock-edge power: independent pins 2.759 mW (est.), as driven 3.377 mW (est.: read 3.377, write 0.000)

Weighing the Liberty's clock-edge entries with independent enable probabilities reproduces each
sign-off macro figure within 0.04 mW, so sign-off evaluates them as independent, while the RTL
ties the enables together. Weighed as driven, the partition's macros take about 18.5 mW instead
of 14.2 mW and the top's about 2.1 mW instead of 0.43 mW, so the chip would be near 157 mW. These
are estimates from the typical SRAM model and were not checked against any other power run.

Both scripts were seen to fail on a bad input: a table without its ``total_w`` column
(``power_breakdown: build/c5/bad.tsv lacks column(s) total_w``) and a stimulus with an unknown
line (``workload_stats: build/c5/bad.stim line 2: cannot read 'X 1'``), each with exit code 1.

Not done: no power run was repeated, the savings of section Power are estimates from this
breakdown with their cost still open, and the gating estimate for free-running flops is an upper
bound, since the share of cycles in which each register holds was not extracted.
