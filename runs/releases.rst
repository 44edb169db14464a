Releases
========

Each release is one commit of main, signed off by a clean run at that commit
(``runs/clean_signoff.rst``) and by sign-off's release bars in the same checkout. The tags
``v1.0``, ``v1.1`` and ``v1.2`` were made in a working copy and are not part of the landed
repository, so a clone may not have them: the commit is the name that always holds.

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 18 53

   * - Release
     - Commit
     - Clean run
     - Layout runs
     - Verdicts
   * - 1.0
     - df6d993
     - c2
     - p11, t14
     - SIGNOFF PASS at both levels (29 and 30 checks passed), every own check PASS; release
       bars SIGNOFF PASS at both levels (30 and 31 passed)
   * - 1.1
     - beff50f
     - c3
     - p11, t19
     - SIGNOFF PASS at both levels (29 and 30 checks passed), every own check PASS; release
       bars SIGNOFF PASS at both levels (30 and 31 passed)
   * - 1.2
     - ca26977
     - c4
     - p18, t36
     - SIGNOFF PASS at both levels (29 and 30 checks passed), every own check PASS; release
       bars SIGNOFF PASS at both levels (30 and 31 passed)
   * - 1.3
     - c92d4a9
     - c5
     - p18, t36, m4
     - SIGNOFF PASS at both levels (29 and 32 checks passed, the ECO'd top's frozen and faults
       among them), every own check PASS; release bars not run
   * - 1.4
     - b3ed455
     - c7
     - p22, t39
     - SIGNOFF PASS at both levels (29 and 31 checks passed, the power goals and the top's
       faults among them), every own check PASS; release bars SIGNOFF PASS at both levels (30 and 32 passed)
   * - 1.5
     - 1f6f732
     - c9
     - p24, t42
     - SIGNOFF PASS at both levels at 125 MHz and at 115 MHz on the same layouts (29 and 31
       checks passed), every own check PASS at both grades; release bars SIGNOFF PASS at both
       levels at 125 MHz (30 and 32 passed)
   * - 1.6
     - d6fec3d
     - c11
     - p25, t44
     - SIGNOFF PASS at both levels at 125 MHz and at 115 MHz on the same layouts (29 and 31
       checks passed), every own check PASS at both grades; release bars SIGNOFF PASS at both
       levels at 125 MHz (30 and 32 passed)

Release 1.1 changed the top alone: the partitions' reset branch behind the clock tree and the tree
drivers sized to a 0.15 ns edge (``runs/top_reset_branch.rst``). The partition's layout is the
same in both releases.

Release 1.2 changed both levels: decap and spare cells at both, the top's large clock drivers
over the grid's via stacks, its tree from buffers and a hold margin on the pass-through inputs in
the flow's mode. It added the partition's own bench and the check of the LEF against the GDS.

Release 1.3 keeps release 1.2's layouts and adds the error mask as a metal-only ECO on the top
(run m4). At its commit, ``make signoff RELEASE=1.2`` builds and signs off release 1.2.

Release 1.4 recovers power on the workload, 137.75 to 96.28 mW at the top and 29.47 to 19.52 mW
per partition: the record macros are read and written only where a record can matter, 16 more
register groups are clock gated, and the two-port macros count each access at its rate. It folds
release 1.3's error mask into the RTL and builds both levels afresh (``runs/power_release_1_4.rst``).

Release 1.5 runs ``clk`` at 8.000 ns (125 MHz) and keeps the 115 MHz grade on the same layouts
(specification, section Speed grade). The RTL is release 1.4's. The layout flow repairs against
8.000 ns, the decap targets follow the 8.000 ns powers, and every gate that a top input port
drives has an antenna diode (``runs/speed_grade.rst``).

Release 1.6 mends two defects of release 1.5: an overflow record's first band is lowered only
within the map in which the record was made, and a power-on reset from both reset pins, however
brief, clears what follows the FIFO's pointers on each side. The top's flow buffers a clock port
with more than eight loads (``runs/release_1_6.rst``).
