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
No bench run tells this mutant apart, and the next section shows that none can.

Top mutant 29
-------------

The run finder builds its reach from sixteen copies of ``{1'b0, gap} + 5'd1``, one per distance
``k`` in ``gen_reach``, and the mutant sits in one of them. The mutated netlist of the mutants
check feeds the stuck bit only into the adder of ``reach[3]``. That term is ``3 <= gap + 1``,
which holds exactly for a gap of 2 or more and so does not depend on bit 0 (gaps 0 and 1 give 0,
gaps 2 and 3 give 1). Bit 0 of the gap decides a term only where ``k = gap + 1`` is even, so
mutant 29 changes no output and no case can kill it.

We checked this by simulation in copies of the RTL under the build folder, with the change in
partition 0 alone (a parameter on ``u_part0``), running the twelve bench runs through sign-off's
bench check:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bit 0 of the gap held at 0 in
     - Bench runs
   * - no term (the copy unchanged)
     - all twelve pass
   * - ``reach[3]`` alone (mutant 29)
     - all twelve pass
   * - ``reach[2]`` alone
     - workload, dr1 and dr4 fail
   * - every term
     - workload, random 1 to 3, dr1 and dr4 fail

The bench therefore already has cases in which bit 0 of the gap decides a merge in partition 0,
and we added none. In dr4, column 0 of partition 0 fails at rows 31, 32 and 34, and band 1 runs
at gap 1. The model gives one run from row 31 to 34, and the copy with ``reach[2]`` changed sends
two:

.. code-block:: text

   CHECK FAILED at time 73017000: partition 0 sent record 053000000f800100 that the model does not
   have at or after its place 32

The mutants check proved mutant 29 equivalent in ``signoff run signoff/ornans_rle.toml --only
bench,coverage,mutants -j 4`` on commit 28a7724, whose RTL, bench and cases are those of
df6d993, and drew another mutant in its place, which the bench caught. In run c2 the proof had
not finished within its time, so the mutant counted as a survivor. The partition was run the
same way afterwards.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - ``ornans_rle``
     - c2 (df6d993)
     - 28 of 30
     - 18 of 20
     - 12, 29, 90, 93
   * - ``ornans_rle``
     - 28a7724
     - 29 of 30
     - 18 of 20
     - 12, 90, 93
   * - ``rle_part``
     - c2 (df6d993)
     - 29 of 30
     - 19 of 20
     - 24, 109
   * - ``rle_part``
     - 28a7724
     - 29 of 30
     - 19 of 20
     - 24, 109

Coverage stayed at 100% of lines and branches at both levels. The bench's twelve runs took
39.0 s together in the top's bench check and 40.9 s in the partition's, against the 40 s that
sign-off's bench check allows before it warns that gatesim and mutants slow down. The machine was
shared with other jobs during these runs (load average 4 to 10), where 34.3 s was measured
earlier, so the bench has no room left for a longer case. Gatesim and the rest of sign-off were
not run.

Release run at df6d993
----------------------

The top's release run (``signoff run signoff/ornans_rle.toml --release``, same draw) also proved
mutant 29 equivalent and caught the mutant drawn in its place: 29 of 30, and 18 of 20 in control.
The survivors are 12, 90 and 93, as above.

Partition bench of release 1.2
------------------------------

Up to release 1.1 the partition was tested where it stands in the top, by the top's bench, and
mutant 24 could not be caught there. Release 1.2 gives the partition a bench of its own,
``tb/rle_part_tb.sv``, which drives ``rle_part`` at its ports from the cases of
``model/gen_part_cases.py`` (Ornans-RLE specification, section Verification). The partition's
sign-off runs it, and the top's sign-off keeps the top's bench.

Run ``part_reset`` sends flushes with no map open while ``stop`` is high, each with a map number
that never runs. The interface says that such a flush is ignored. With mutant 24 the first of them
makes an empty band, and ``stop`` turns it into an overflow record that names the unused map:

.. code-block:: text

   CHECK FAILED at time 81047000: overflow record 2e20001c4000c006 names a map that never ran

The first version of the bench (commit 8a2b0e0) caught 24 but let mutant 104 through, which the
top's bench catches in its run review. Its covering case was needed at the ports as well, so
run ``part_overflow`` now keeps an overflow record waiting through three stalled maps and grants
it while the next map's first band passes the queue. With mutant 104 the record names the new
map with the old map's last band:

.. code-block:: text

   CHECK FAILED at time 277768000: overflow record 3 ends at map 5 band 4, which was never processed

The same change added a waiting record whose first band is lowered by a run carried from an
earlier band, the two lines of ``record_queue.sv`` that the first version left uncovered.

The figures come from ``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 4``
with the output folder named in the table. The bench time is sign-off's simulation time of all
runs together (figure ``rtl_simulation_s``), against its 40 s.

.. list-table::
   :header-rows: 1
   :widths: 11 19 14 9 9 9 16 13

   * - Level
     - Run, commit
     - Bench
     - All
     - Control
     - Coverage
     - Survivors
     - Bench time
   * - ``rle_part``
     - c3, beff50f (release 1.1)
     - top's, 12 runs
     - 29 of 30
     - 18 of 20
     - 100%, 100%
     - 24, 106, 109
     - 40.9 s at 28a7724
   * - ``rle_part``
     - so_part_before, 35d6c94
     - top's, 12 runs
     - 29 of 30
     - 19 of 20
     - 100%, 100%
     - 24, 109
     - 34.8 s
   * - ``rle_part``
     - so_part_fn, 8a2b0e0
     - own, 8 runs
     - 30 of 30
     - 17 of 20
     - 99.5%, 99.3%
     - 104, 106, 109
     - 3.8 s
   * - ``rle_part``
     - so_part_fn, dd60d74
     - own, 8 runs
     - 30 of 30
     - 18 of 20
     - 100%, 100%
     - 106, 109
     - 4.0 s
   * - ``rle_part``
     - so_part_fn, 036e126
     - own, 8 runs
     - 30 of 30
     - 18 of 20
     - 100%, 100%
     - 106, 109
     - 3.9 s
   * - ``rle_part``
     - so_part_fn, 488428e and 7ac1cd8
     - own, 9 runs
     - 30 of 30
     - 18 of 20
     - 100%, 100%
     - 106, 109
     - 4.8 s, 4.7 s
   * - ``ornans_rle``
     - c3, beff50f (release 1.1)
     - top's, 12 runs
     - 28 of 30
     - 18 of 20
     - 100%, 100%
     - 12, 29, 90, 93
     - 39.0 s at 28a7724
   * - ``ornans_rle``
     - so_top_fn, 036e126
     - top's, 12 runs
     - 29 of 30
     - 18 of 20
     - 100%, 100%
     - 12, 90, 93
     - 38.0 s
   * - ``ornans_rle``
     - so_top_fn, 354362e
     - top's, 12 runs
     - 28 of 30
     - 18 of 20
     - 100%, 100%
     - 12, 29, 90, 93
     - 36.6 s
   * - ``rle_part``
     - c4, ca26977 (release 1.2)
     - own, 9 runs
     - 30 of 30
     - 18 of 20
     - 100%, 100%
     - 106, 109
     - 4.0 s
   * - ``ornans_rle``
     - c4, ca26977 (release 1.2)
     - top's, 12 runs
     - 28 of 30
     - 18 of 20
     - 100%, 100%
     - 12, 29, 90, 93
     - 41.5 s
   * - ``rle_part``
     - c7, b3ed455 (release 1.4)
     - own, 12 runs
     - 30 of 30
     - 18 of 20
     - 100%, 100%
     - 106, 108
     - 6.3 s
   * - ``ornans_rle``
     - c7, b3ed455 (release 1.4)
     - top's, 12 runs
     - 27 of 30
     - 19 of 20
     - 100%, 100%
     - 8, 12, 29, 90
     - 44.6 s

The top's figures are those of release 1.1, whose RTL, bench and cases it keeps, so the draw is
the same. Only the proof of mutant 29 went either way. It was proved equivalent at 036e126, as in
the release run of 1.0 and at 28a7724, and undecided within its minute at 354362e, as in run c3.
The other survivors are 12, 90 and 93 of the table at the head of this record.

The partition's survivors are these:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why it survives
   * - 106
     - ``loading`` of the transposer is never reset
     - It changes no output. Its proof took 13 s in run p6 and finished in c2 and in
       so_part_before, but on the loaded machine of the later runs it did not finish within its
       minute, so it counts as a survivor.
   * - 109
     - ``band_stopped`` is never reset
     - It changes no output, as the table at the head of this record explains: column 0 of
       every band loads it from ``stop_q`` alone, and ``band_done`` is reset.

Sign-off's own draw leaves only mutants 106 and 109, so we also ran a second draw (``--only mutants
--seed 2``) with the partition's own bench and, from an export of commit 35d6c94, with the top's
bench. The top's bench caught 24 of 30 and 16 of 20 in control on the partition, below the bar
of 26. The first version of the partition bench did the same, with the same survivors. Three of
them changed the overflow record: bit 12 of the lowest dropped start band stuck at 0 (1), bit 3 of
the map number held at 0 where a waiting record's first band is lowered (12), and a stuck
comparison in the run finder's search for run starts (19). Commit 608e8af added what catches
them: a check that each overflow record starts at the band that made it or at the lowest start
band of a record it lost in its first map, a stall high in the row range followed by a map whose
number differs in bit 3 alone, and run ``part_patterns``, whose columns close one to six runs at
random rows and gaps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Bench, run and commit
     - All
     - Control
     - Survivors
   * - top's, so_part_seed2_old, 35d6c94
     - 24 of 30
     - 16 of 20
     - 1, 7, 10, 12, 15, 19, 98, 99, 103, 104
   * - own, so_part_seed2, f3c2011
     - 24 of 30
     - 16 of 20
     - the same
   * - own, so_part_seed2, 488428e
     - 27 of 30
     - 16 of 20
     - 7, 10, 15, 98, 99, 103, 104

The seven that remain change nothing that the interface lets a user of the partition see. In
mutants 10 and 15 a clock gate of the transposer is always open, or opens for every column of a
band's first tile. The extra loads take either values nothing reads any more or the same
descriptor again, because a read-out never pauses within a band. Mutant 103 lets the transposer
drain while a tile is half loaded, which again needs a pause within a read-out. Mutants 7 and
98 move or repeat a write into the engine's 512 x 16 record macro (its write clock inverted, its
write register not reset), like top mutant 12 above, and the band after a reset is always a
map's first band, which ignores the record macros. Mutant 99 leaves ``column_valid`` unreset,
and it falls at the first edge in reset because the drain flag behind it is reset, while the
engine's own stages are held in reset. Mutant 104 is mutant 109 of sign-off's draw.

Other jobs shared the machine during all of these runs except the start of so_part_before. That
run began at a load average of 0.2, which rose to about 5 by its mutants check. The runs in
so_part_fn saw load averages of 5 to 24, and so_top_fn 24 to 31 at 036e126 and 9 to 15 at
354362e, on 15 cores. The bench times and
the outcome of mutant 106's proof are therefore those of a shared machine, and the release run
will repeat the counts on an idle one. The runs at 488428e saw load averages of 14 to 21, and the one at 7ac1cd8 9 to 15.
Gatesim and the rest of sign-off were not run. The nine partition runs also pass in the
simulator, four-state, in 1 to 5 s each.

Clean run c4
------------

The whole sign-off of clean run c4 (commit ca26977, release 1.2) gave the rows marked c4 in the
table above. Its partition runs the partition's own bench, and its top the top's, as in every
row since 488428e. Against release 1.1 (run c3) the partition went from 29 to 30 of 30, with
mutant 24 caught, and kept 18 of 20 in control. The top kept 28 of 30 and 18 of 20 with the same
survivors, because its RTL, bench and cases are those of release 1.1.

The machine was otherwise idle while each level's mutants check ran. Layout runs of another
branch shared it from 12:40 to 12:46 during the partition's first checks (the bench among them),
and were paused 11 s after the mutants check started its first bench run, and again for the
whole of the top's bench and mutants checks (13:08 to 14:22). The load average then came from
the sign-off run alone, 1.7 to 4.0. Mutant 29 survived again. Its proof ran under a limit of
20 s of processor time (``mutants/proofs/proof29.log.cmd`` in the run's folder) and wrote no
verdict, so the load of a shared machine, which earlier records named as the cause, does not
explain its outcome in this run. The top's bench took 41.5 s of simulation (sign-off notes 42 s), over the 40 s beyond
which sign-off says that gatesim and mutants slow down, where run c3 measured 39.0 s on a shared
machine.


The release bars at the same commit, on an idle machine, drew the same mutants. The partition's
check proved mutant 106 equivalent and caught 30 of 30 and 19 of 20, with 109 the one survivor.
The top's caught 28 of 30 and 18 of 20, with the survivors of the clean run.


Clean run c7
------------

Release 1.4 changed the RTL of both levels, so sign-off drew new mutants, and the numbers below
are those of run c7 (commit b3ed455), not the ones of the table at the head of this record.
Clean run c6, one commit earlier with the same RTL, drew and scored the same.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Level
     - Mutant
     - Change
     - Why no output changes
   * - partition
     - 106
     - ``column_valid & ~first_of_map`` stuck at 1 in the record read enable
     - The engine reads the record macros in more cycles, but takes the open bit at E3 only
       behind the same terms, so every extra read is dropped. Only power changes.
   * - partition
     - 108
     - ``feed_valid`` stuck at 1 in the enable of the feed's input clock gate
     - The input registers load in every cycle instead of in cycles with a beat or a flush, and
       nothing reads them in the other cycles. Only power changes.
   * - top
     - 8
     - ``done_band[8]`` of partition 3's record queue stuck at 0
     - No top run sends partition 3 a band of number 256 or more while its queue loses records,
       so no overflow record carries that bit. Both benches have the twelve runs that sign-off
       allows, and every top case is a locked file, so no run was added.
   * - top
     - 12
     - the 512 x 32 record macro's write enable register stuck at 1 in partition 2
     - The macro is written in every cycle, and the words of columns whose record is not kept
       take stale start and last fields. A record whose open bit (in the 512 x 16 macro) is clear
       is read as all zeros, so those fields are never used. Only power changes.
   * - top
     - 29
     - ``gap[0]`` stuck at 0 in the run finder's reach of partition 0
     - As before: proved equivalent in earlier runs, undecided within 20 s of processor time
       here.
   * - top
     - 90
     - ``~bank`` stuck at 0 in the bank store's ``done_bank`` of partition 2
     - As before (table at the head of this record).

Mutants 106, 108 and 12 come from the power measures, and a bench that checks outputs cannot
catch a change that moves only power. They are listed, not mended: the design is not changed to
remove them.

Tests for the survivors of c7
-----------------------------

Four of the six survivors of run c7 can be caught by a test of our own. Mutants 106, 108 and 12
change only when a macro or a clock gate is enabled, which no output shows, and mutant 8 needs a
case that no locked run has. Both benches already hold the twelve runs that sign-off allows and
their cases are locked, so the tests run beside sign-off's bench check (Ornans-RLE
specification, section Verification, which also gives every access rule):

* ``make access-check`` binds checkers into the SRAM wrappers, ``rle_part`` and ``ornans_rle``,
  which stop a run with ``$error`` at the first macro access or clock gate enable that its rule
  does not need.
* ``make own-cases`` runs case ``high_band_loss`` on the top's bench. Partition 3 loses records
  in band 256 and under ``stop`` in bands 300 to 303, so its overflow records end at bands
  whose number has bit 8 set.
* ``make mutant-tests`` applies each mutant, kept as a patch in ``tests/cases/mutants/``, to a
  copy of the RTL and requires its test to fail with that test's message, after the clean RTL
  has passed both tests.

The mutants are written as sign-off's list gives them. A mutant of one partition of the top
(8 and 12) is a ``force`` of the register in that partition alone, and a partition mutant (106
and 108) changes the expression in ``rle_part``'s RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 48

   * - Level
     - Mutant
     - Test that catches it
     - Runs that fail
   * - partition
     - 106
     - ``make access-check``, partition bench
     - 11 of the 12 partition runs. The mutant makes no extra read in ``part_overflow``.
   * - partition
     - 108
     - ``make access-check``, partition bench
     - all 12 partition runs, in the first idle cycle after the first reset
   * - top
     - 12
     - ``make access-check``, top bench
     - ``workload`` (the only run that ``make mutant-tests`` gives it)
   * - top
     - 8
     - ``make own-cases``
     - ``high_band_loss``. The twelve locked top runs still pass with it.

``make own-cases access-check mutant-tests`` on commit 956838f, whose RTL and benches are those of
run c7 (b3ed455), at the 8.0 ns main clock of the design description, in Verilator 5.046, took
22 s, 38 s and 72 s from an empty build folder. The mutants failed as follows (the first failing
run of each, and its summary):

.. code-block:: text

   FAIL part_workload           0.1 s  [74180000] %Error: partition_access_check.sv:255: Assertion failed in rle_part_tb.dut.u_access_check: access check: rle_part_tb.dut.u_access_check: 512 x 32 record read enabled when no column at E0 of a band after a map's first has an open run in its tile
   runs: 1 of 12 pass at clk 8 ns (build/own/mutant_rle_part_106_record_read)
   FAIL part_workload           0.0 s  [44000] %Error: partition_access_check.sv:333: Assertion failed in rle_part_tb.dut.u_access_check: access check: rle_part_tb.dut.u_access_check: feed input gate enabled when the pins carry no beat and no flush
   runs: 0 of 12 pass at clk 8 ns (build/own/mutant_rle_part_108_feed_input_gate)
   FAIL workload                0.1 s  [92000] %Error: macro_pin_check.sv:29: Assertion failed in ornans_rle_tb.dut.u_part2.u_run_engine.u_record_low.u_check_write: access check: ornans_rle_tb.dut.u_part2.u_run_engine.u_record_low.u_check_write: B_MEN enabled with no request in the cycle before
   runs: 0 of 1 pass at clk 8 ns (build/own/mutant_ornans_rle_12_record_write_register)
   FAIL high_band_loss          0.3 s  CHECK FAILED at time 8907000: overflow record bd00201a00000024 ends before it starts
   runs: 0 of 1 pass at clk 8 ns (build/own/mutant_ornans_rle_8_done_band_bit_8)
   mutant-tests: all four mutants failed their tests as they must

Without the mutants the same tests passed first:

.. code-block:: text

   runs: 1 of 1 pass at clk 8 ns (build/own/cases)
   runs: 12 of 12 pass at clk 8 ns (build/own/access_rle_part)
   runs: 13 of 13 pass at clk 8 ns (build/own/access_ornans_rle)

In ``high_band_loss`` the clean RTL sends partition 3's overflow records for bands 256 to 256,
300 to 300 and 301 to 303, and mutant 8 turns them into 256 to 0, 300 to 44 and 301 to 47. The
checkers also report what each run exercised. On the top's workload every partition writes its
banks 8,192 times and reads them 8,704 times (17 bands), reads its record macros 608 to 1,088
times and writes the 512 x 16 macro 550 to 577 times and the 512 x 32 macro 21 to 36 times.

To see that the rules are not looser than they look, we also tried 16 one-line changes of our
own, each of which enables one port or gate more often than needed (the E3 gate always, the 512
x 16 write for every column, the 512 x 32 write without the open bit, bank reads outside a
read-out, the link register and committed pointer gates on ``load`` and ``link_valid``, and ten
more). Each failed ``make access-check`` with the rule of its port or gate, in all runs of its
bench but the committed pointer's, which failed in 8 of 12. These changes were not kept.

Sign-off's mutants check still draws its mutants from the design description's bench, which is
locked and runs neither the checkers nor our own case. A sign-off run of these commits will
therefore again list partition mutants 106 and 108 and top mutants 8 and 12 as survivors, as c7
did. Sign-off was not run for this record, nor were the checkers run in the simulator or on
a netlist.


Clean run c8
------------

Clean run c8 (commit b4b802d, the 125 MHz grade) has release 1.4's RTL, so sign-off drew the
mutants of run c7 and scored them alike at 125 MHz and at 115 MHz: in the partition 30 of 30 and
18 of 20 (survivors 106 and 108), at the top 27 of 30 and 19 of 20 (survivors 8, 12, 29 and 90).
As said above, the first four are caught by ``make mutant-tests``, which CI ran on the same
commit (own-cases, access-check and mutant-tests passed), and sign-off still lists them.


Clean run c11
-------------

Clean run c11 (commit d6fec3d, release 1.6's RTL) drew new mutants at the top. In the partition
it scored 30 of 30 and 18 of 20 (survivors 106 and 108, as before), at the top 28 of 30 and 18
of 20 (survivors 8, 12, 90 and 101). Mutant 101 is new:

.. code-block:: text

   survivor 101 (control): rtl/record_queue.sv:232: bit 0 of a constant inverted in
   'first_map_open <= 1'b0;', in the logic of u_part1.u_record_queue.first_map_open

The first column of a map's first band then sets the record queue's flag instead of clearing it,
so a later map's band lowers a waiting overflow record's first band, which is the defect that
release 1.6 mends. The locked benches name a map by its number and never stall two maps that
could tell it. ``tests/cases/mutants/ornans_rle_101_first_map_open_clear.patch`` applies the
mutant to a copy of the RTL, and ``make mutant-tests`` requires the directed bench
``rle_part_repeated_map_tb`` to fail on it:

.. code-block:: text

   FAIL repeated_map  CHECK FAILED at time 33104000, cycle 4138: RUNS_PER_BAND 3: overflow record
   20500060a000c068 has first map 5 band 3, last map 5 band 3, lost 104, expected first map 5 band
   100, last map 5 band 3, lost 104
   own_bench: the copy fails as it must, in repeated_map
   mutant-tests: all five mutants failed their tests as they must

The clean RTL passes the same bench (``make directed-tests``). Sign-off's draw will still list
101, as it lists 8 and 12.


Link buffer tail pointer
------------------------

A fault outside sign-off's draw was reported for the FIFO's read side. The link buffer's tail
pointer is left out of the read side's reset, while its head pointer and count clear:

.. code-block:: text

   rtl/record_fifo_read.sv:146, in the if (!rst_n) branch of the link buffer's pointers:
   'tail_q <= '0;' becomes ';'

After ``rec_rst_n`` alone, taken while the tail pointer is not 0, the buffer writes its records
to one entry and reads them from another, so the link sends stale records as soon as it stalls
with a read in flight. The twelve locked top runs pass with it. Their three ``rec_rst_n`` pulses
(one in ``dr3``, two in ``dr5``) all find the tail pointer at 0, because the buffer took a
multiple of four records (4 or 8) since the reset before.

Case ``record_reset_partial_link`` (``make own-cases``) pulses ``rec_rst_n`` 15 times, for 2 to
150 cycles, with random fails at a density of 0.004 in one map of seven bands and ``link_ready``
high in 30 to 70% of the cycles before and after each pulse.
``tests/cases/mutants/ornans_rle_link_buffer_tail_reset.patch`` applies the fault to a copy of
the RTL, and ``make mutant-tests`` requires the case to fail on it with a record that the model
does not have at or after its place:

.. code-block:: text

   FAIL record_reset_partial_link    0.2 s  CHECK FAILED at time 5477000: partition 2 sent record 2e01e0000a0000a0 that the model does not have at or after its place 9
   runs: 0 of 1 pass at clk 8 ns (build/own/mutant_ornans_rle_link_buffer_tail_reset)
   own_bench: the copy fails as it must, in record_reset_partial_link
   mutant-tests: all six mutants failed their tests as they must

The first failure follows the first pulse by 85 ns. To see that the case does not rest on one
timing, we ran it with seeds 1 to 8 (each gives ``rec_clk`` another phase and the link another
pattern) at both main clock periods, with a probe bound into the read side that counts the
buffer's reads from an entry other than the oldest one written:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Main clock period
     - Clean RTL
     - With the fault
   * - 8.0 ns
     - 8 of 8 seeds pass
     - 8 of 8 seeds fail, 8 to 13 of the 15 pulses followed by stale records (13 with seed 1)
   * - 8.695 ns
     - 8 of 8 seeds pass
     - 8 of 8 seeds fail, 10 to 13 of the 15 pulses followed by stale records

On the clean RTL, 9 to 15 of the 15 pulses find the tail pointer away from 0 with the buffer
read again before the next pulse, so each of them would show the fault on its own. The numbers
come from commit 80da902 in Verilator 5.046, on which ``make own-cases`` (2 of 2 runs) and
``make mutant-tests`` passed. The probe was not kept, and sign-off was not run for this
record. Sign-off's draw does not contain this fault, so it will not list it.


Arbiter fault outside the draw
------------------------------

A one-line fault in the arbiter was reported from outside sign-off's draw, and every CI test
passed with it. In ``record_arbiter.sv`` the count of grants in flight (``fifo_in_flight``, 4
bits) starts at all ones instead of 0, so it reads 15 with no grant in flight and one less than
the grants otherwise. The fault shows at the ports in two ways.

With no grant in flight, the room check for overflow and error records (``fifo_claim``, the FIFO
level plus the count) finds no room from level 241 on, so it holds those records out while the
level is 241 to 255. With the link stalled the read pointer does not move, so they wait while the
FIFO still has free entries. The interface document (section Arbiter, FIFO and stop) states that
the room check is exact apart from the lag of the synchronized read pointer and that these
records may take the last entry, so a stalled FIFO that stops short of its last entry with such
records waiting breaks a stated rule, without any reset of ``rec_clk``. This effect is read from
the RTL; no case of our own checks it, and this record has no run of it.

With grants in flight the count allows one record too many: when the last run grants bring the
FIFO to 255 and two overflow records wait, the first takes the last entry and the second is
written into the full FIFO (the 257th record), over the entry at the committed read pointer.
Case ``fifo_last_entry`` checks this effect, as follows.

While the link is stalled the read side already holds that entry in its link register, so the
link still sends the old record and nothing shows at the ports until the read side fetches the
entry again. A reset of ``rec_clk`` alone does that, and the interface requires the withdrawn
record to be offered again first. Case ``fifo_last_entry`` stalls the link in 16 maps, fills the
empty FIFO with one run a column from column 240 to 270 (in steps of 2) of every partition, and
resets ``rec_clk`` alone after each band, by ``rec_rst_n`` held low or pulsed in test mode in
turn. With the fault, the maps starting at columns 252 to 258 overfill the FIFO, and the first
fails at the link:

.. code-block:: text

   FAIL fifo_last_entry         1.2 s  [105484000] %Error: record_fifo_write.sv:97: Assertion failed in ornans_rle_tb.dut.u_record_fifo.u_write: 'assert' failed.
   CHECK FAILED at time 107687000: record 2e67e00005000050 offered before rec_rst_n was not offered again first (got ae60001cc00000b4)
   BENCH FAIL 11 checks failed, first: record 2e67e00005000050 offered before rec_rst_n was not offered again first (got ae60001cc00000b4)
   own_bench: the copy fails as it must, in fifo_last_entry
   mutant-tests: all six mutants failed their tests as they must

The RTL's assertion that the FIFO is never written when full runs in these Verilator builds and
stops the run at the overfill, before the ports show it. The test's run therefore raises the
simulator's error limit to go on past it, and ``make mutant-tests`` accepts only the bench's
check at the link. The same run built without assertions fails with the same first check. The
fault is kept as ``tests/cases/mutants/ornans_rle_fifo_in_flight_start.patch``.

The clean RTL passes the case at both speed grades' main clock periods (8.0 ns and 8.695 ns) and
rec_clk phases of seeds 1 to 3, and the fault fails it at both periods. ``make own-cases`` and
``make mutant-tests`` passed on commit 61ee835 in Verilator 5.046, the case taking about 1 s of
the 2 min 20 s. Sign-off was not run for this record.
