Partition to GDS at RUNS_PER_BAND 3
===================================

The partition was taken from the RTL with ``RUNS_PER_BAND`` at 3 through synthesis, placement,
the clock tree, global and detailed routing, fill and the GDS merge (``make final-rle_part``,
runs p5 and p6), with four threads. Synthesis gave 12,056 cells. The outline grew with the
netlist to 969.6 x 1,406.2 um, and the placed utilization is 53.1%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
     - Cell area (um2)
   * - placement
     - +0.348
     - (ideal clock)
     -
     -
     - 314,093
   * - clock tree and repair
     - +0.905
     - +0.095
     -
     -
     - 328,858
   * - global route and repair
     - +1.085
     - +0.086
     - 0
     -
     - 336,438
   * - final, extracted
     - +1.121
     - +0.060
     - 0
     - 0
     - 336,438

Figures are the flow's own, in sign-off's functional mode at both corners
(``make report-STAGE-rle_part``). The tree has 988 buffers, a latency of 1.78 to 1.92 ns and
142 ps of skew by the builder. Hold repair with 0.1 ns of margin added 399 buffers after the
tree and 34 at global route, most of them at the SRAM inputs. The first global routes
overflowed by 504 tracks, and the router's own rounds cleared them. Antenna repair placed 3
diodes at global route and cleared the 33 faults found after detailed routing.

The whole sign-off, ``signoff run signoff/rle_part.toml -j 4``, first on run p5 and then on
run p6 with ``--record``, reported for p6:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  gatesim      0 of 24 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3.3652e+05 ... power_mw=32.368 period_ns=8.695 setup_slack_ns=1.1161 hold_slack_ns=0.064191
   SIGNOFF OPEN rle_part (not signed off): 27 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults, record

The gate simulation was open on its own listed cause: the top's FIFO read assertions fired
before the reset had acted, from three of the four start states. Run p5 had the same verdict but
for the record check, which asked for a first row in ``runs/signoff.csv``. Between the two runs
only the scan port buffers were marked as not to be touched, and the layout came out the same to
within 5 ps of slack.

Once the RTL held its register invariants until a first reset (a change to assertions alone,
which left both synthesized netlists as they were), the same layout was signed off again with
``--record``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1417 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rle_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
