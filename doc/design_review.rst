Design review
=============

Before any design work the plan was reviewed against the requirements by reviews that had no part
in writing it. Each fault below was shown with a concrete case worked through the plan, and the
plan was fixed before the RTL was written. The fixes are part of the Ornans-RLE specification and
interface documents. A bench run is a run of the top-level testbench selected with
``+test=NAME``.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Rows 0 to 31 then 56 to 63 make a 128-beat band, so band 2 writes bank 0 while it is still
       read. A flush followed at once by a map start left both banks busy, and the map-start sweep
       cleared records that the old map's last band still needed.
     - serious
     - Rows within a map are consecutive and a skip is a sequence error. A new map starts at
       least MIN_GAP = 1,100 cycles after a flush. No sweep: first-of-map bands ignore the stored
       record.
     - bench run sequence (skipped row, map at offset 31, map start one cycle early and exactly
       at MIN_GAP), bank assertion
   * - DR-2
     - A failing row closes 2,048 runs in one band. The FIFO gains only about 67 records a band,
       so stop stays low for about four bands while about 1,500 records a band are dropped and
       never reported.
     - serious
     - An overflow record for every band with stop high or a dropped record. Record rates
       stated.
     - bench run overflow (one and two failing rows in a partition, drops against the model)
   * - DR-3
     - With ``link_ready`` low for more than a band, three of four partitions have a second
       overflow record and nowhere to keep it.
     - serious
     - The waiting overflow record absorbs later bands (last band, saturating count).
     - bench runs stall (``link_ready`` low for four band times) and reset_rec
   * - DR-4
     - A gap-0 packet after a flush reached the old map's last band at gap 2, so rows 4, 6 and 8
       became dense instead of one run 4 to 8. A packet in mid-band split a band.
     - serious
     - The gap is latched into each band's descriptor.
     - bench run config (gap changes in mid-map and right after a flush)
   * - DR-5
     - A reset of one domain jumped the Gray write pointer from 0x56 to 0 under a live
       synchronizer, which could decode 123 and send 23 stale records.
     - serious
     - A single-domain reset keeps the pointers and contents. The read side re-reads from a
       committed pointer. Pointers clear only under both resets.
     - bench runs reset_main and reset_rec (mid-traffic, record offered and not taken, beat in
       the first cycle after release), sign-off crossing check
   * - DR-6
     - At gap 2 a run on rows 28 to 30 stays open past band 0 and closes in band 1 with two
       more, so the dense record for band 1 lost rows 28 to 30.
     - serious
     - The dense record carries the start row of the run open at the band's start.
     - bench run dense, model at ``RUNS_PER_BAND`` 1, 2 and 3
   * - DR-7
     - The FIFO macros have their supplies only as vertical Metal4 stripes, which neither the
       Metal1 followpins nor the vertical TopMetal1 straps cross.
     - serious
     - Horizontal Metal5 straps across the FIFO macros, joined to TopMetal1.
     - top placement in CI (unconnected supply), sign-off grid, macro and LVS checks
   * - DR-8
     - A read decided in cycle c is usable in c+3, so a two-entry buffer gave two records in
       three ``rec_clk`` cycles.
     - minor
     - The prefetch buffer covers the whole read loop.
     - bench run burst (one record per ``rec_clk`` cycle)
   * - DR-9
     - SRAM hold times of about 1 ns at the slow corner against a clock-to-output of 0.27 to
       0.39 ns, and an access time of 6.86 ns, were understated.
     - minor
     - Maxima quoted, about 280 delay cells per partition counted.
     - first synthesis cell count, placed timing at both corners and both levels
   * - DR-10
     - The banks' orientation was misstated, since IHP SRAM pins lie on the lower edge.
     - minor
     - Banks R0, 512 x 32 record macro MX, 512 x 16 record macro R0.
     - floorplan check in CI
   * - DR-11
     - An error record could reach the FIFO write in the same cycle as a granted record.
     - minor
     - The ingress error register is a fifth requester of the arbiter.
     - bench run errors (out-of-sequence beat while every partition has records queued)

The pass-through budgets, the seven-flop stop loop, the registered SRAM read path, one column per
cycle through read-out and engine, the partition area and the die's aspect ratio held up.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A long run that started bands earlier was dropped, and the overflow record named only the
       band of the loss, so the run's earlier bands went unreported.
     - serious
     - The overflow record's first band reaches back to the earliest start of a dropped run or
       carried start.
     - bench run overflow (long runs dropped, first band checked)
   * - SR-2
     - An asynchronous reset assertion could reach a retained FIFO pointer inside its setup
       window and corrupt it.
     - serious
     - Single-domain resets are synchronized on both edges. Only both resets together clear the
       pointers asynchronously.
     - bench runs reset_main and reset_rec, sign-off crossing check
   * - SR-3
     - An 8-entry queue lost records of a cluster of five columns, each closing two runs, with the
       FIFO empty.
     - serious
     - 16 entries, and the guaranteed cluster (12 such columns) is specified.
     - bench run cluster
   * - SR-4
     - A flush that came after a complete band was too late to mark that band as last, so its
       open runs were never closed.
     - serious
     - The flush creates an empty last band with every row masked, however long after the band
       it comes.
     - bench run sequence (flushes at once and long after a complete band)
   * - SR-5
     - Losses of two maps merged into one overflow record lost bands, and no record named its
       map.
     - serious
     - An 8-bit map number in every record. The overflow record carries first and last map.
     - bench run stall (a stall across several maps)
   * - SR-6
     - A reset released in mid-row let old SRAM data of the row's missing beats appear as new
       fails.
     - serious
     - After reset beats are dropped silently until a beat 0, and a row counts as written only
       after its beat 15.
     - bench run reset_main (release in mid-row)
