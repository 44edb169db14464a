Hand-off views check
====================

First run
---------

The hand-off views were first built with ``make handoff HANDOFF_UNSIGNED=1`` at commit 75b4e10
from the layouts of runs p6 and t9, and read back with ``make check-handoff`` at commit a1c11ee.
The partition's layout is the one that its last whole sign-off passed. The top's layout is too,
but its constraints gained the ``PORT_DRIVERS`` switch after that sign-off, so the top was not
signed off as it stood and the manifest said so:

.. code-block:: text

   rle_part: run p6, sign-off PASS
   ornans_rle: run t9, sign-off PASS, changed since: constraints/ornans_rle.sdc
   24 files in build/handoff/manifest.json

Every check but one passed at both levels: the files against the manifest, the four copies of
the partition in the top's GDS (its 422 cells below the partition cell match the partition's
GDS), both netlists of each level linked against the LEFs, the SDC of each mode read back, and
every loaded net annotated at every corner. The func SDC read with the max RC SPEF at the slow
corner gives sign-off's setup slack, +1.249 ns at the top and +1.116 ns in the partition.

The top's models agreed with its netlist and parasitics within 6 ps at every corner. The
partition's models failed at every corner:

.. code-block:: text

   rle_part slow_1p08V_125C: clock-to-output max worst -0.154 ns at record_data[27] (netlist 2.814, model 2.660)
   rle_part slow_1p08V_125C: setup               worst +0.175 ns at record_grant_overflow (netlist -1.123, model -0.949)
   rle_part fast_1p32V_m40C: clock-to-output max worst +0.019 ns at record_data[40] (netlist 1.090, model 1.109)
   Result: FAIL, 12 findings

There were two causes. ``make abstract-rle_part`` wrote every corner from the flow's
``6_final.spef``, the router's own nominal extraction (123.14 pF in all, against 118.10 pF for
the nominal OpenRCX extraction and 132.27 pF at max RC). The timer's ``write_timing_model`` also
keeps the constraints' 5% derate in the setup and hold arcs while it leaves it out of the
clock-to-output arcs. The top's first model showed this at ``exp_in[93]``, whose setup and hold
times were -0.624 and 1.198 ns in the model, -0.623 and 1.197 ns in the netlist timed with the
derate, and -0.801 and 1.026 ns without it. The top's abstract script already removed the
derates before it wrote the model.

Views from each corner's parasitics without derates
---------------------------------------------------

Two changes had been made side by side. ``make parasitics-rle_part`` extracted the routed
partition with OpenRCX and wrote one SPEF per corner, scaling the capacitance unit of the SPEF's
header as sign-off does, and its abstract read them. ``make handoff`` had an extraction step of
its own for both levels, which scaled the values with ``adjust_rc`` and wrote them rounded (for
run p6 at the slow corner, 17,283,785 bytes against sign-off's 17,286,829). Both read the same
rule file, and neither partition model dropped the derates.

One step now serves both levels (commits b0fa071 and c2b91f7). ``make parasitics-LEVEL`` runs
``flow/scripts/extract_corners.tcl`` on the level's final DEF and writes ``6_final_CORNER.spef``,
again only when the DEF or the script is newer. ``make abstract-LEVEL`` runs
``flow/scripts/abstract.tcl`` for either level, one session a corner, reading that corner's SPEF.
The script removes the derates for both levels, and takes the one difference between them, the
partition's open TopMetal1, from ``ABSTRACT_OPEN_LAYERS``. The hand-off copies these SPEFs as
its views, and the hand-off's own extraction is gone.

``make final-rle_part`` at commit 8189b37 rebuilt the partition from the flow's scripts with the
Metal5 row straps, and gave the layout of run p8 again: 336,355 um2 of standard cells and a
func slack of +1.103 and +0.059 ns at the final stage, as run p8 recorded. Its three SPEFs, and
those of the top's run t9, equal sign-off's apart from the date line. The partition's LEF
differs from run p6's in antenna figures only, with the same pins and obstructions. The top was
not laid out again. Its GDS was only merged again with the partition's new GDS (the flow's
``do-gds``), since the check compares the partition cell, and its models were written again
from run t9's routed database with the partition's new models.

The views were built with ``make handoff HANDOFF_UNSIGNED=1 HANDOFF_RUNS="rle_part=p8
ornans_rle=t9"`` at commit 19d5de0 and read back with ``make check-handoff`` at the same
commit, which passed:

.. code-block:: text

   files: 24 of the views match their checksums in the manifest
   GDS: build/handoff/ornans_rle/ornans_rle.gds holds 4 copies of rle_part, whose 422 cells below it match build/handoff/rle_part/rle_part.gds
   rle_part: rle_part_func.sdc reads onto rle_part.v, worst slack at the slow corner with max RC max 1.076 ns, min 0.181 ns
   rle_part slow_1p08V_125C: clock-to-output min worst -0.002 ns at record_data[3] (netlist 2.607, model 2.605)
   rle_part slow_1p08V_125C: setup               worst -0.000 ns at cfg_gap[0] (netlist -1.083, model -1.083)
   rle_part fast_1p32V_m40C: hold                worst +0.000 ns at cfg_map[3] (netlist 0.500, model 0.500)
   ornans_rle slow_1p08V_125C: clock-to-output max worst +0.006 ns at exp_out[81] (netlist 3.975, model 3.981)
   Result: PASS

To separate the two causes on the same layout, the partition's models were also written with
the abstract script of commit b0fa071, which reads each corner's SPEF but keeps the derates, and
checked in a copy of the hand-off folder (``--levels rle_part --no-gds``). The largest
differences, model less netlist, over the 286 figures of each partition corner and the 708 of
each top corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Model
     - slow
     - typical
     - fast
   * - partition p6, 75b4e10: clock-to-output
     - -154 ps
     - -36 ps
     - +19 ps
   * - partition p6, 75b4e10: setup and hold
     - +175 ps
     - +96 ps
     - +58 ps
   * - partition p8, corner SPEF with derates: clock-to-output
     - -2 ps
     - -2 ps
     - ±1 ps
   * - partition p8, corner SPEF with derates: setup and hold
     - +113 ps
     - +71 ps
     - +47 ps
   * - partition p8, 19d5de0: clock-to-output
     - -2 ps
     - -2 ps
     - ±1 ps
   * - partition p8, 19d5de0: setup and hold
     - under 1 ps
     - under 1 ps
     - under 1 ps
   * - top t9, 19d5de0: clock-to-output
     - +6 ps
     - ±1 ps
     - -2 ps
   * - top t9, 19d5de0: setup and hold
     - ±2 ps
     - ±2 ps
     - ±1 ps

The top was laid out and signed off on the partition's models of run p6. Against those, the new
models move the partition's clock-to-output by +27 to +224 ps at the slow corner
(``record_data[56]`` the most) and by -18 to +27 ps at the fast corner, and the hold time at its
inputs by -78 to +26 ps at the fast corner (``feed_beat[1]`` +26 ps). Both the layout of run p8
and the new method are in these figures. The top's sign-off hold slack was +0.040 ns, so the top
must be built and signed off again on the new views.

``make check-handoff-bad`` at commit 19d5de0 failed as it must, on all three faults of its copy:

.. code-block:: text

   FAIL: ornans_rle slow_1p08V_125C: clock-to-output max of exp_out[5] differs by +0.954 ns between the Liberty model and the netlist with its parasitics, beyond 0.010 ns
   FAIL: ornans_rle slow_1p08V_125C: 1 loaded nets have no parasitics in ornans_rle_max_rc.spef, such as exp_out[5]
   FAIL: ornans_rle: no SPEF, min RC, ornans_rle/ornans_rle_min_rc.spef is missing

Sign-off state
--------------

Neither level is signed off as its views stand, and the manifest says so:

.. code-block:: text

   rle_part: run p8, sign-off PASS, changed since: build/flow/rle_part/results/ihp-sg13g2/rle_part/base/6_final.gds
   ornans_rle: run t9, sign-off None, changed since: no sign-off report

The partition's report comes from a whole sign-off that ``make -n signoff`` started in this
build folder by mistake. Make runs every recipe line that names the sub-make even under ``-n``,
and the sign-off runs shared such a line with the project's own checks. It passed on run p8's
layout with setup +1.076 ns and hold +0.065 ns, run p8's figures, and the flow has merged the
partition's GDS again since. The top's sign-off was stopped after two minutes, which removed its
earlier report. Commit c121bfc gives the sign-off runs a line of their own, so that ``make -n
signoff`` only prints them.

Not checked: the views in any timer or router other than OpenROAD and OpenSTA, the LEF's pin
shapes against the GDS, the model's arcs at the scan, reset and test ports, and the merged top
GDS in DRC or LVS. The top's layout, its sign-off, flat timing, the bus plan and the level checks
were not run again on the partition's new views.
