Top sign-off
============

The top of run t9 (routed partition views, register regions left out of the final database) was
signed off whole twice with ``signoff run signoff/ornans_rle.toml -j 4``.

The first run passed 28 checks, among them slack (setup +1.249 ns, hold +0.040 ns), clocks,
electrical, routing, LVS and DRC, and failed three:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: %Error: record_queue.sv:213: Assertion failed in
           ornans_rle_tb.dut.u_u_part0.u_record_queue.grant_overflow_with_record
   FAIL  levels       0 of 1 items passed
           fail rle_part: build/signoff/rle_part/report.json says OPEN, but changed since: rtl/band_store.sv, ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ornans_rle: run once with --record, and commit it
   SIGNOFF FAIL ornans_rle (not signed off): 28 passed; failed: gatesim, levels, record

The gate simulation failed on register invariants that the RTL asserted before any reset, from
two of the four start states. The RTL then held them until a first reset, which changed no
synthesized netlist, so the layouts of both levels stand. The partition was signed off again on
that RTL (PASS), which also answers the levels check, and the top was run again with
``--record``.

The DRC's tiled deck reported twelve Metal2 markers (M2.a and M2.b), four at one place in each
partition copy, where the router left a 5 nm patch between two via pads. Sign-off keeps only
the partition's own shapes near its edge for the top's spacing checks, without its via cells,
so the patch stood alone there. The partition's own DRC is clean, and the check's verdict did
not count them (drc passed 3 of 3).

The second run, with ``--record``, passed every check:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.9745e+05 ... power_mw=146.05 period_ns=8.695 setup_slack_ns=1.2491 hold_slack_ns=0.039914
   SIGNOFF PASS ornans_rle: 30 passed; not applicable: frozen, rebuilt, faults, record
