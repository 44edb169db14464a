Mutant survivors
================

The whole sign-off runs of the frozen RTL (layout runs p6 and t9) left seven mutants alive in the
mutants check: 24, 104 and 109 in the partition, and 12, 90, 93 and 105 at the top. The draw
comes from sign-off's seed, so the same mutants come back in every run. We read each one against
the RTL and asked whether it changes anything at the ports.

Two of them change the overflow record. Partition mutant 104 loads ``last_map`` in every cycle
instead of only at an overflow band, and top mutant 105 (in ``u_part3``) loads it in every cycle
but those, so the register follows the map of the column in stage E5. A waiting overflow record
that is granted while the next map's first band passes the queue then names the new map with the
old map's last band. No run did that, because every stall in the bench ended after the last
band. Bench run review now stalls the link through a third map and brings it back 160 cycles
after the next map's band 0 has its last beat, and the testbench checks on every overflow record
that it ends at a later (map, band) than the partition's record before it (assertion
``overflow_last_band_advances``). Both mutants now fail it in all four partitions:

.. code-block:: text

   CHECK FAILED at time 126307000: overflow record 8940001280000003 of partition 0 ends at map 4
   band 0, not after the one before it (map 4 band 3)

The other five change nothing at the top's ports.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Level
     - Mutant
     - Change
     - Why no output changes
   * - partition
     - 109
     - ``band_stopped`` is never reset
     - It reaches an output only through ``band_overflow`` in the cycle after a band's column
       511. The engine hands over a band's columns on consecutive cycles from column 0, and
       column 0 loads ``band_stopped`` from ``stop_q`` alone, so no value from before a reset
       or from power-up gets through.
   * - top
     - 93
     - ``band_lowest`` also loads in cycles without ``in_valid``
     - With ``in_valid`` low nothing is offered, so it loads its own value, or ``in_band`` when
       ``in_column`` is 0. The E5 column register holds 511 between bands and holds 0 with
       ``in_valid`` low only after a reset cut a band. Column 0 of every band reloads
       ``band_lowest``, and it is read only after column 511 of the same band.
   * - top
     - 12
     - the 512 x 32 record macro's write enable stuck at 1
     - The macro is written in every cycle from the wrapper's address and data registers, which
       keep the last column of stage E5. Between bands that writes again what is already there.
       After a reset that cuts a band it also writes the cut column's record, but the next band
       is a map's first band, which ignores what the record macros hold.
   * - top
     - 90
     - an empty last band reads bank 0 instead of bank 1
     - Every row of an empty band is masked, so the words read never reach the engine. The bank
       alternation comes from the feed's own bank register, which is unchanged, and a write
       takes the bank before a read in the same cycle.
   * - partition
     - 24
     - a flush no longer clears ``map_open``
     - ``map_open`` only gates ``feed_flush``. The ingress sends a flush only in state MAP, which
       it enters with the beat that carries ``feed_first``, and that beat reaches the partition
       two cycles before any flush, with the same reset behind both.

Mutant 24 is not equivalent at the partition's own ports. A ``feed_flush`` with no map open,
which the interface says is ignored, would make an empty band, and with ``stop`` high an overflow
record of count 0. The bench tests the partition where it stands in the top, which never sends
such a flush, so no run can catch it, and we leave it as a survivor.

We confirmed the five verdicts by simulation as well: each mutant, written by hand into a copy of
the RTL and so applied to all four partitions, passes all twelve bench runs from all-zero and
all-one starts.

The figures come from ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4`` on
commit c2c2d51, against the whole runs of p6 and t9 before it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``rle_part``
     - 29 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - ``ornans_rle``
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 18 of 20

In the partition, mutant 104 is now caught, but mutant 106 (``loading`` of the transposer never
reset) counted as a survivor, because its equivalence proof did not finish within its minute on
a loaded machine. The run of p6 had proved it in 13 s. The bench's twelve runs take 34.3 s
together in sign-off's bench check of the top, against 40 s allowed, and coverage stays at 100%
of lines and branches at both levels.

Clean run c2
------------

The whole sign-off of clean run c2 (commit df6d993) caught 29 of 30 and 19 of 20 in the
partition, where mutant 106 was proved equivalent again. At the top it caught 28 of 30 and 18 of
20. Its survivors were 12, 90 and 93 of the table above, and a new one, 29, which holds bit 0 of
``u_part0.u_transposer.gap`` at 0 where the run finder forms ``{1'b0, gap} + 5'd1`` for its reach.
No bench run tells this mutant apart, and the case that would has not been written yet: a merge
in partition 0 that bit 0 of the gap decides.

Release run at df6d993
----------------------

The top's release run (``signoff run signoff/ornans_rle.toml --release``, same draw) proved
mutant 29 equivalent, where run c2 had counted it as a survivor because its proof had not ended,
and caught the mutant drawn in its place: 29 of 30, and 18 of 20 in control. The survivors are
12, 90 and 93, as above.
