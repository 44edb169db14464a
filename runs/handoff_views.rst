Hand-off views check
====================

The hand-off views were built with ``make handoff HANDOFF_UNSIGNED=1`` at commit 75b4e10 from
the layouts of runs p6 and t9, and read back with ``make check-handoff`` at commit a1c11ee. The
partition's layout is the one that its last whole sign-off passed. The top's layout is too, but
its constraints gained the ``PORT_DRIVERS`` switch after that sign-off, so the top is not signed
off as it stands and the manifest says so:

.. code-block:: text

   rle_part: run p6, sign-off PASS
   ornans_rle: run t9, sign-off PASS, changed since: constraints/ornans_rle.sdc
   24 files in build/handoff/manifest.json

Every check but one passed at both levels: the files against the manifest, the four copies of
the partition in the top's GDS (its 422 cells below the partition cell match the partition's
GDS), both netlists of each level linked against the LEFs, the SDC of each mode read back, and
every loaded net annotated at every corner. The func SDC read with the max RC SPEF at the slow
corner gives sign-off's setup slack, +1.249 ns at the top and +1.116 ns in the partition.

The top's models agree with its netlist and parasitics within 6 ps at every corner. The
partition's models fail at every corner:

.. code-block:: text

   rle_part slow_1p08V_125C: clock-to-output max worst -0.154 ns at record_data[27] (netlist 2.814, model 2.660)
   rle_part slow_1p08V_125C: setup               worst +0.175 ns at record_grant_overflow (netlist -1.123, model -0.949)
   rle_part fast_1p32V_m40C: clock-to-output max worst +0.019 ns at record_data[40] (netlist 1.090, model 1.109)
   Result: FAIL, 12 findings

There are two causes. ``make abstract-rle_part`` writes every corner from the flow's
``6_final.spef``, the router's own nominal extraction (123.14 pF in all, against 118.10 pF for
the nominal OpenRCX extraction and 132.27 pF at max RC). The timer's ``write_timing_model`` also
keeps the constraints' 5% derate in the setup and hold arcs while it leaves it out of the
clock-to-output arcs. The top's first model showed this at ``exp_in[93]``, whose setup and hold
times were -0.624 and 1.198 ns in the model, -0.623 and 1.197 ns in the netlist timed with the
derate, and -0.801 and 1.026 ns without it. The top's abstract now removes the derates before
it writes the model, and its setup and hold agree within 2 ps.

Two trials wrote the partition's models from a scratch copy of its abstract script outside the
repository, first with each corner's SPEF, then also without the derates. Differences are model
less netlist, the largest at each corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition model
     - slow
     - typical
     - fast
   * - as built: clock-to-output
     - -154 ps
     - -36 ps
     - +19 ps
   * - as built: setup and hold
     - +175 ps
     - +96 ps
     - +58 ps
   * - each corner's SPEF: clock-to-output
     - -2 ps
     - ±1 ps
     - ±1 ps
   * - each corner's SPEF: setup and hold
     - +112 ps
     - +70 ps
     - +47 ps
   * - also no derate: clock-to-output
     - -2 ps
     - ±1 ps
     - ±1 ps
   * - also no derate: setup and hold
     - under 1 ps
     - under 1 ps
     - under 1 ps

So the partition's views pass once its abstract reads each corner's parasitics and drops the
derates. The top was signed off with the partition's present models. With the corrected ones the
partition's outputs change by +154 ps at the slow corner and by up to -19 ps at the fast one,
where the top's hold slack was +0.040 ns, so the top must be signed off again on them.

``make check-handoff-bad`` failed as it must, on all three faults of its copy:

.. code-block:: text

   FAIL: ornans_rle slow_1p08V_125C: clock-to-output max of exp_out[5] differs by +0.954 ns between the Liberty model and the netlist with its parasitics, beyond 0.010 ns
   FAIL: ornans_rle slow_1p08V_125C: 1 loaded nets have no parasitics in ornans_rle_max_rc.spef, such as exp_out[5]
   FAIL: ornans_rle: no SPEF, min RC, ornans_rle/ornans_rle_min_rc.spef is missing

Not checked: the views in any timer or router other than OpenROAD and OpenSTA, the LEF's pin
shapes against the GDS, and the model's arcs at the scan, reset and test ports.
