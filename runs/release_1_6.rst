Release 1.6: overflow records across repeated map numbers, and brief power-on resets
===================================================================================

Release 1.5 (commit 1f6f732) had two defects on legal input, and commit a4964f8 mends both in
the RTL. Both levels were then laid out again from synthesis.

Overflow record across two maps with the same number
----------------------------------------------------

The record queue lowered a waiting overflow record's first band whenever the finished band's map
number equalled the record's first map number. Map numbers repeat (a map start packet may set
any number, and they wrap at 256), so a later map numbered like the first moved the record's
start into itself. The queue now keeps a flag that is set when the record is made and cleared
by the first column of a map's first band, and the first band is lowered only while it is set.
The engine hands the band's first-of-map bit to the queue for this.

The directed bench ``tests/directed/rle_part_repeated_map_tb.sv`` feeds map 5 with 60 failing
columns in band 100 and, after 1,100 cycles, map 5 again with 60 in band 3, into a full queue.
On the RTL of 1fb8187 (``make directed-tests`` there, which ``make directed-tests-unmended`` now
repeats on a patched copy of the RTL):

::

    FAIL repeated_map  CHECK FAILED at time 33104000, cycle 4138: RUNS_PER_BAND 3: overflow record
    20500060a000c068 has first map 5 band 3, last map 5 band 3, lost 104, expected first map 5 band
    100, last map 5 band 3, lost 104

With the mend, ``make directed-tests`` passes at ``RUNS_PER_BAND`` 3, 2 and 1.

Reset pins low together between two clock edges
-----------------------------------------------

``por_n = rst_n | rec_rst_n`` cleared the FIFO's pointers asynchronously, but the write side's
level and stop and the read side's running flag, prefetch count, handshake flag, read pipeline,
link buffer and link register took only their own domain's reset, whose synchronizer never sees
a pulse between two edges. After such a pulse the read side delivered the records it had
prefetched, each handshake moved the committed pointer past the write pointer, the write side's
level wrapped to 507 and stop stayed high, so no record left the block again. Each side's
registers now take their own reset and the power-on reset together, so ``link_valid`` falls at
once when both pins are low.

The directed bench ``tests/directed/ornans_rle_power_on_reset_tb.sv`` holds 32 records in the
FIFO and five on the read side with ``link_ready`` low, overlaps the pins for 2 ns, and then
expects the 128 run records of a new map and nothing of the old one. On the RTL of 1fb8187:

::

    FAIL main_reset_long    CHECK FAILED at time 24522000, cycle 3065: record 0110000001000010
                            of the old map 17 was delivered after the power-on reset
    PASS record_reset_long
    FAIL both_resets_brief  CHECK FAILED at time 24362000, cycle 3045: record 0110000001000010
                            of the old map 17 was delivered after the power-on reset

The run with ``rec_rst_n`` long passes on the old RTL too, because that reset clears the read
side by itself, so ``make directed-tests-unmended`` leaves it out. With the mend all three runs
pass.

Clean run c10: the rec_clk port over its fanout limit
-----------------------------------------------------

Clean run c10 (commit a4964f8) built partition layout p25 and top layout t43. The partition
passed sign-off (29 checks). The top failed sign-off's electrical check in every mode and corner:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rec_clk 10 (at most 8)

The tree builder had hung ten first-level buffers of ``rec_clk`` on the port itself, with no
root buffer. It keeps the cells that it places within the kit's limit of 8, but not the port.
The own level check failed too, with the top's latest ``clk`` flop 0.310 ns after the mean of
both levels at the slow corner (limit 0.300 ns, 0.273 ns in release 1.5). The run was stopped
before its 115 MHz part.

Commit d6fec3d adds a first step behind the tree (``flow/scripts/clock_ports.tcl``): a clock
port with more loads than ``CTS_CLUSTER_SIZE`` gets one ``sg13g2_buf_16`` beside it for each
even group of its loads, split along x, so that every branch gains the same stage. Layout t44
ran the top again from t43's placement with it. ``rec_clk`` then drives two buffers of five
loads each, sign-off's electrical, slack, clocks, corners, parasitics, sdc and constrained
checks passed (setup +0.740 ns, hold +0.078 ns), and the level check passed with the latest
top flop 0.297 ns after the mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Top figure at 8.000 ns
     - t43 (c10)
     - t44
   * - ``rec_clk`` port fanout
     - 10
     - 2
   * - Sign-off setup / hold slack
     - +0.649 / +0.067 ns
     - +0.740 / +0.078 ns
   * - Latest top ``clk`` flop after the mean, slow corner
     - 0.310 ns
     - 0.297 ns

The clock balance predicts the top's leaves at 0.005 ns before the partitions' registers at the
slow corner, but the flat run on extracted parasitics puts their mean 0.15 ns after them, with
the latest behind the ingress's clock gates (``group_map_q``, ``hold_total_q``). That error of
the balance's trial route stays open, and the margin to the limit is 3 ps.
