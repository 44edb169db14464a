Design review
=============

Before any design work the plan was reviewed against the requirements by reviews that had no part
in writing it. Each fault below was shown with a concrete case worked through the plan, and the
plan was fixed before the RTL was written. One more fault was found while the RTL was written,
and it is listed after the reviews' findings. The fixes are part of the Ornans-RLE specification
and interface documents.

A bench run is a run of the top-level testbench selected with ``+test=NAME``. The runs are
workload, random (with ``+seed=1`` to ``3``), dr1, dr2, dr3, dr4, dr5, dr6, dr11 and review.
Run review also holds the error mask's cases (section Error mask, release 1.3). A partition run
is a run of the partition's testbench, named after its case (``part_NAME``).
Every run checks the pass-through delay, the link protocol through resets, each partition's
records as an in-order subsequence of the model's, the coverage of every lost record by overflow
records with their lost counts, the order of each partition's overflow records (each ends at a
later band than the one before it), and the error records. All twelve runs pass on the RTL at
``RUNS_PER_BAND`` = 3 in sign-off's bench check.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR-1
     - Rows 0 to 31 then 56 to 63 make a 128-beat band, so band 2 writes bank 0 while it is still
       read. A flush followed at once by a map start left both banks busy, and the map-start sweep
       cleared records that the old map's last band still needed.
     - serious
     - Rows within a map are consecutive and a skip is a sequence error. A new map starts at
       least MIN_GAP = 1,100 cycles after a flush. No sweep: first-of-map bands ignore the stored
       record.
     - bench run dr1 (row 71 skipped, a map starting at row offset 31, a map start 1,099 cycles
       after a flush and one at exactly 1,100), the bank assertion in every run
     - passes
   * - DR-2
     - A failing row closes 2,048 runs in one band. The FIFO gains only about 67 records a band,
       so stop stays low for about four bands while about 1,500 records a band are dropped and
       never reported.
     - serious
     - An overflow record for every band with stop high or a dropped record. Record rates
       stated.
     - bench run dr2 (one failing row across all 2,048 columns, two failing rows in one
       partition, drops against the overflow records)
     - passes
   * - DR-3
     - With ``link_ready`` low for more than a band, three of four partitions have a second
       overflow record and nowhere to keep it.
     - serious
     - The waiting overflow record absorbs later bands (last band, saturating count).
     - bench run dr3 (``link_ready`` low through five bands, ``rec_rst_n`` held for three
       bands, a lost count saturating at 16,383, a waiting record's first band lowered)
     - passes
   * - DR-4
     - A gap-0 packet after a flush reached the old map's last band at gap 2, so rows 4, 6 and 8
       became dense (at ``RUNS_PER_BAND`` = 2) instead of one run 4 to 8. A packet in mid-band
       split a band.
     - serious
     - The gap is latched into each band's descriptor.
     - bench run dr4 (gap changes in mid-map, right after a flush and next to a band's first
       beat)
     - passes
   * - DR-5
     - A reset of one domain jumped the Gray write pointer from 0x56 to 0 under a live
       synchronizer, which could decode 123 and send 23 stale records.
     - serious
     - A single-domain reset keeps the pointers and contents. The read side re-reads from a
       committed pointer. Pointers clear only under both resets.
     - bench run dr5 (each reset alone in mid-traffic with a record offered and not taken,
       beats one cycle before and at the first accepted cycle after release), sign-off's
       crossing check at the top
     - passes, the crossing check in the top's sign-off (run t9)
   * - DR-6
     - At gap 2 and ``RUNS_PER_BAND`` = 2, a run on rows 28 to 30 stays open past band 0 and
       closes in band 1 with two more, so the dense record for band 1 lost rows 28 to 30.
     - serious
     - The dense record carries the start row of the run open at the band's start.
     - bench run dr6 (a carried run on rows 30 and 31 closing with three more at
       ``RUNS_PER_BAND`` = 3), the model's tests of the pattern at 1, 2 and 3
     - passes
   * - DR-7
     - The FIFO macros have their supplies only as vertical Metal4 stripes, which neither the
       Metal1 followpins nor the vertical TopMetal1 straps cross.
     - serious
     - Horizontal Metal5 straps across the FIFO macros, joined to TopMetal1.
     - sign-off's grid, macro and LVS checks at the top
     - passes in the top's sign-off (run t9)
   * - DR-8
     - A read decided in cycle c is usable in c+3, so a two-entry buffer gave two records in
       three ``rec_clk`` cycles.
     - minor
     - The prefetch covers the whole read loop with five records in hand.
     - bench run dr6 (a burst that must reach 200 back-to-back handshakes)
     - passes with 228
   * - DR-9
     - SRAM hold times of about 1 ns at the slow corner against a clock-to-output of 0.27 to
       0.39 ns, and an access time of 6.86 ns, were understated.
     - minor
     - Maxima quoted, about 280 delay cells per partition counted.
     - synthesis counts (``make synth-counts``), hold repair and timing at both corners per level
     - passes, with 293 delay cells in the routed partition (run p6) and 311 in the routed top
       (run t9)
   * - DR-10
     - The banks' orientation was misstated, since IHP SRAM pins lie on the lower edge.
     - minor
     - Banks R0, 512 x 32 record macro MX, 512 x 16 record macro R0.
     - the floorplan check in CI (``make ci-place``), seen to fail on a mirrored bank
       (``make check-floorplan-bad``)
     - passes
   * - DR-11
     - An error record could reach the FIFO write in the same cycle as a granted record.
     - minor
     - The ingress error register is a fifth requester of the arbiter.
     - bench run dr11 (out-of-sequence beats while every partition is backlogged, 68 errors
       merged into 19 records)
     - passes

The pass-through budgets, the seven-flop stop loop, the registered SRAM read path, one column per
cycle through read-out and engine, the partition area and the die's aspect ratio held up.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - SR-1
     - A long run that started bands earlier was dropped, and the overflow record named only the
       band of the loss, so the run's earlier bands went unreported.
     - serious
     - The overflow record's first band reaches back to the earliest start of a dropped run or
       carried start.
     - bench run review (every column fails rows 0 to 207, and the overflow records reach back
       to band 0)
     - passes
   * - SR-2
     - An asynchronous reset assertion could reach a retained FIFO pointer inside its setup
       window and corrupt it.
     - serious
     - Single-domain resets are synchronized on both edges. Only both resets together clear the
       pointers asynchronously, and with them what follows the pointers in each domain.
     - bench run dr5, sign-off's crossing check at the top, ``make directed-tests``
       (``ornans_rle_power_on_reset_tb``, reset pins overlapping between clock edges)
     - passes, the crossing check in the top's sign-off (run t9)
   * - SR-3
     - An 8-entry queue lost records of a cluster of five columns, each closing two runs, with the
       FIFO empty.
     - serious
     - 16 entries. A cluster of C columns closing n runs each passes if (n - 1) * C + 4 <= 16,
       so 12 columns at two runs or 6 at three.
     - bench run dr6 (clusters of 5 and 12 columns closing two runs each)
     - passes
   * - SR-4
     - A flush that came after a complete band was too late to mark that band as last, so its
       open runs were never closed.
     - serious
     - The flush creates an empty last band with every row masked, however long after the band
       it comes.
     - bench run dr4 (a flush 600 cycles after a complete band)
     - passes
   * - SR-5
     - Losses of two maps merged into one overflow record lost bands, and no record named its
       map.
     - serious
     - An 8-bit map number in every record. The overflow record carries first and last map.
     - bench run review (one overflow record covering two stalled maps, and records sent while
       the next map's first band is in the engine), ``make directed-tests``
       (``rle_part_repeated_map_tb``, two stalled maps with the same number)
     - passes
   * - SR-6
     - A reset released in mid-row let old SRAM data of the row's missing beats appear as new
       fails.
     - serious
     - After reset beats are dropped silently until a beat 0, and a row counts as written only
       after its beat 15.
     - bench run dr5 (release in mid-row)
     - passes


Found in RTL work
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - RT-1
     - With the gap lowered between bands, a run carried into a band whose last fail lay more than
       g + 1 rows before the band's first row never met the close condition x - last = g + 1, so
       it never closed. At gap 15 then 0, a run on row 25 took in a fail on row 40 as one run
       25 to 40.
     - serious
     - Such a run closes at the band's first row and counts in that band, in the engine and the
       model alike.
     - bench run dr4 (lowered gaps at band edges, every gap against every distance), the model's
       test of the case
     - passes


Error mask, release 1.3
-----------------------

The error mask was reviewed as a change to the architecture before the model and the RTL were
changed, by working concrete cases through the change's description and release 1.2's interface.
Unlike the reviews above, this review was made with the change and not by reviewers who had no
part in it. The cases below are in the bench run review unless the table says otherwise, and the top's
sign-off configuration plants six faults of the mask that the run must catch (the ECO's own
configuration did so in release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - EM-1
     - With code 3 masked, a beat 0 sampled 200 edges after a flush is read as allowed and starts
       the map, so the new map's band 0 writes the bank whose read-out of the old map's last band
       is still running (DR-1 again). A masked sequence error that moved the expected tag would
       likewise take the next row's beats for new data.
     - serious
     - The mask acts on the record alone. The beat or packet is dropped and the state and the
       expected tag move as without the mask.
     - a whole early row with every code masked, a masked beat 0 one edge before MIN_GAP and the
       map starting at exactly MIN_GAP, masked sequence errors in mid-row with the rows after them
       checked against the model, the model's tests
     - passes
   * - EM-2
     - A tester that writes the mask to a release 1.2 part gets an error 5 (row 0xFFFFF, beat 4)
       for every mask packet and no masking. In the interface document's example the record
       counts 9 errors instead of 5, and nothing at the ports tells the releases apart.
     - serious
     - The interface document says that release 1.2 lacks the mask and reports select 4 as
       error 5. The release must be known from the part.
     - the ECO's bench on release 1.2's RTL (``ECO_ERROR_MASK_PATCHES=tests``)
     - fails there as it must, first on the record ``ca05fffff4000004``
   * - EM-3
     - ``rst_n`` rises before edge N and the tester sends its mask at edge N+1. The packet is
       ignored, the reset has cleared the mask, and records of codes that the tester takes as
       masked arrive.
     - minor
     - The interface document says that a main reset clears the mask and that the mask must be
       sampled at edge N+2 or later.
     - a reset in a map with every code masked and mask packets at edges N and N+1, then errors
       of codes 1, 4 and 5 in the next map, and a second reset with a mask packet at edge N+2
     - passes
   * - EM-4
     - A record of code 1 with count 3 waits while the FIFO is full, and mask 0x01 arrives. If the
       mask were applied at the grant, the record and its three errors would be lost, and two
       later unmasked errors would start a record of their own.
     - minor
     - The mask acts when an error is counted. A waiting record is sent as it is, with its code
       and count.
     - with the FIFO full, masked errors between unmasked ones of every code, a mask that covers
       the waiting record's code, and packets and errors alternating in consecutive cycles
     - passes
   * - EM-5
     - A mask packet at edge N and an out-of-sequence beat at edge N+1. Masking at the holding
       register's load, one stage after the check, would let the beat at N+1 see the old mask
       and the beat at N+2 the new one.
     - minor
     - The mask applies to errors at edges after the edge that sampled its packet, as the other
       registers do.
     - the alternating packets and errors above, each code masked alone and unmasked alone in a
       map and between maps
     - passes
   * - EM-6
     - The change is made in metal only on release 1.2's top. Masking the error event after its
       final gate needs 5 flops with asynchronous reset and 13 gates, 9 of them multiplexers, at
       the ingress in the north strip's centre, and adds about three gate levels to the path from
       the I0 registers into the holding register's clock gate enables. Spare cells far from the
       ingress lengthen that path further.
     - serious
     - The specification's section Error mask ECO puts each mask bit into an input of the
       event's own gates that arrives early, copies the code gates for the code register and
       gives code 5 one multiplexer, in 23 spares of the three clusters near the ingress. The
       mask flops hold through their own scan multiplexer.
     - the layout ECO's sign-off in release 1.3 (frozen base layers, equivalence with the
       patched RTL's synthesis, timing) and own checks. From release 1.4 the mask is in the RTL
       and the whole top's sign-off covers it.
     - passes in run m4 (commit 3665872, +0.956 ns) with DRC, LVS, gate simulation and IR drop
       not yet run, after the first mapping missed setup (-0.200 ns in run m1)


Power recovery, release 1.4
---------------------------

Release 1.4 reads and writes the run engine's record macros only where a record can matter
(specification, section Record macro access) and gates the clocks of registers that hold their
value. A skipped access must never change an output, so each case below names the partition run
that exercises it. The partition's bench is the release's own, unchanged, and the three runs
``part_map_edges``, ``part_band_edges`` and ``part_stop_records`` were written for these rows from
the specification. Each was seen to fail on copies of the engine with a planted gating fault
(a carried record ignored for columns without a fail, a missing map-start write, a wrong tile
flag bit, a dense column not written back, among others). A review that had no part in the change
then worked these cases and others through the specification and the interface document alone.
It found no functional fault, one gap in the tests (RP-8) and three stale passages of the
specification, which are corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 22 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - RP-1
     - A map start with records left open by the map before: a column that takes no fail in the
       new map's first band must not continue the old run.
     - serious
     - A map's first band reads no record and writes every column's open bit.
     - ``part_map_edges`` map 0xA2, after 0xA1 left runs open at row 63 and gap tails at row 59,
       with the old columns failing again at rows 64 and 70
     - passes in clean run c7
   * - RP-2
     - A reset in mid band leaves open bits in the macros while the tile flags are cleared.
     - serious
     - The first band after a reset is a map's first (interface, section Partition ports), and
       its write clears every open bit.
     - ``part_map_edges`` maps 0xA0 and 0xA1: the reset falls while band 1 is written back to
       about column 210, and map 0xA1's first beat comes in the first cycle after release
     - passes in clean run c7
   * - RP-3
     - Stop and overflow: records dropped while stop holds must not change the kept record.
     - serious
     - The record's state follows the run, whether or not its records were queued.
     - ``part_stop_records`` maps 0xC0 and 0xC1, stop held over two bands with the queue full and
       released in mid band, and over a map's empty last band and the next map's first band
     - passes in clean run c7
   * - RP-4
     - A dense column keeps its carried run, and a dense column's last run may stay open.
     - serious
     - Dense state is not stored in the macros, and the open run is written like any other.
     - ``part_band_edges`` map 0xB1 at gap 0, dense with and without a carried run, dense with
       the last run open at the band's end, dense in two bands in a row and in the last band
     - passes in clean run c7
   * - RP-5
     - A gap change between maps moves the rows from which a run can still merge across the
       band edge, and with it the tile flag.
     - serious
     - The kept state and the flags come from the band's own gap.
     - ``part_map_edges`` maps 0xA2 (gap 4), 0xA3 (gap 15) and 0xA4 (gap 0), with fails 0 to
       15 rows before the band edge, alone or with a fail 16 or 17 rows later
     - passes in clean run c7
   * - RP-6
     - A run that ends in a band's last row, or within the gap of it, must be read in the next
       band.
     - serious
     - Such a run stays open and sets its tile's flag.
     - ``part_band_edges`` map 0xB0 at gap 3, runs ending in rows 27 to 31 followed by no fail,
       a fail at row 0 or 1, or fails up to the next band's row 31
     - passes in clean run c7
   * - RP-7
     - Sparse words: all-zero tiles, a tile with one nonzero word, and a word nonzero in one band
       and zero in the same bank two bands later.
     - minor
     - The banks are written and read as before (no zero-word measure in this release).
     - ``part_band_edges`` map 0xB2
     - passes in clean run c7
   * - RP-8
     - Found by the review: map A at gap 0 leaves column 5 open at rows 30 and 31; a reset comes
       before band 1 reaches column 5; in map B column 5 passes, and column 6 keeps tile 0's
       flag, so band 1 reads column 5. Without the map-start write its stale open bit would send
       a false run record.
     - serious (test gap)
     - The map-start write of RP-2; a run written for the case.
     - ``part_map_edges`` maps 0xA5 and 0xA6 (reset) and 0xA7 and 0xA8 (the same after a flush).
       With the map-start term dropped from a copy of the engine, the reset section fails.
     - passes in clean run c7
   * - RP-9
     - A tile flag looked up while E4 is at a tile boundary, with carried runs only in columns
       32t, 32t + 1, 32t + 3, 32t + 4 and 32t + 31 and both neighbouring tiles empty.
     - serious
     - E0 and E3 take bit 1 of the flags until E4 has finished the tile before, then bit 0. The
       engine's assertion ``read_flag_kept`` checks at E3 the flag that issued the read at E0.
     - ``part_band_edges`` map 0xB3, bands back to back and with pauses of 1 to 5 cycles. It
       loses carried runs on a copy whose lookup ignores E4's progress, where every older run
       passes once the assertion is removed.
     - passes in clean run c7
   * - RP-10
     - A partition that takes ``feed_first`` while a map is still open, without a flush, would
       start a band that is not cleared and could write a bank still being read.
     - minor
     - The top never sends it (MIN_GAP after a flush, or the first beat after a reset), and the
       interface now states it as the partition's rule.
     - the top's bench runs, whose ingress enforces MIN_GAP (dr1, review)
     - passes in clean run c7
