Ornans-RLE specification
========================

Ornans-RLE is the column-run fail-map engine of the fail-capture ASIC, one per device site. The
compare block to the north sends one 128-bit fail beat per cycle with no back-pressure. The top
descrambles each beat and hands 32 bits to each of four identical partitions, which together own
the 2,048 columns of a row. Each partition buffers a 32-row band in SRAM, transposes it, and runs
one column per cycle through the run engine, which keeps an open-run record per column. Closed
runs leave as 64-bit records, which the top merges into an asynchronous FIFO and sends south over
a valid/ready link on the controller's clock. The block also carries the pattern generator's
144-bit expected-data bus from west to east through exactly two flops per bit.

The design is implemented in IHP SG13G2 at 115 MHz, with about 73,000 placed cells and 18 SRAM
macros. What is seen at the ports (formats, sequence rules, record order and the outcome wherever
requests meet) is fixed in the Ornans-RLE interface document, and this specification does not
repeat it.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 28 42

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``ornans_rle``
     - 1
     - ingress and descrambler, four feed stations, pass-through stations, landing registers,
       arbiter, FIFO, read side and link, reset synchronizers
   * - partition
     - ``rle_part``
     - ``u_part0`` to ``u_part3``, west to east
     - bank store, transposer, run engine, record queue, overflow record

The partition is hardened once and placed four times in orientation R0. Partition k owns
physical columns 512k to 512k + 511. Its parameter ``RUNS_PER_BAND`` (2, with 1 to 3 allowed) is
the number of runs a column may close in one band before the engine reports it as dense, and
``QUEUE_DEPTH`` is 16. The top instantiates the partition with the defaults.

SRAMs, clock gates and synchronizers sit behind wrappers. Each SRAM wrapper registers every
address, data and enable input and puts a flop right on the read data output. It ties A_DLY and
B_DLY to 1 as the datasheet requires, ties the BIST pins off and sets the bit masks to all ones.

.. list-table::
   :header-rows: 1
   :widths: 22 36 12 30

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``sram_1p_512x32``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 per partition
     - bank store, one bank each
   * - ``sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1 per partition
     - open-run records, 32 bits
   * - ``sram_2p_512x16``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1 per partition
     - open-run records, 16 bits
   * - ``sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 in the top
     - FIFO, 64-bit records

That is 16 macros in the partitions and 2 in the top.


Data flow and pipeline
----------------------

A beat is registered beside the north pins, checked and descrambled in the north strip's centre,
and registered again just north of each partition. In the partition it is written into the bank
of its band. Once a band is complete, its 512 words are read in tile order, transposed and fed to
the engine one 32-row column per cycle. The engine reads the column's open-run record, merges it
with the column's fails, writes it back and hands the closed runs to the queue. Records return
south through the partition's output register and the top's landing register to the arbiter and
the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Work
   * - I0
     - ``fail_ingress``
     - registers ``fail_*`` beside the north pins
   * - I1
     - ``fail_ingress``
     - decodes the tag, takes packets, checks the sequence, descrambles the 16 groups
   * - I2
     - feed station k
     - registers partition k's 32 bits, row, beat and command just north of the partition
   * - P0
     - ``feed_in``
     - partition input registers, band position, row-written mask
   * - P1
     - ``band_store``
     - writes word {``row[4:0]``, ``beat``} of the band's bank
   * - R0, R1
     - ``band_store``
     - reads the complete band in tile order, 512 reads in 512 cycles, output registered at the
       macro
   * - T
     - ``transposer``
     - 32 x 32 flops whose shift direction alternates each tile, one column out per cycle
   * - E0 to E5
     - ``run_engine``
     - reads the column's record, merges the column's fails, finds and counts closed runs, writes
       the record back
   * - Q
     - ``record_queue``
     - up to ``RUNS_PER_BAND`` run records or one dense record in per cycle, one out per grant
   * - O, L
     - partition, top
     - partition output register, top landing register
   * - A
     - arbiter
     - one grant per cycle among five requesters
   * - W
     - FIFO write side
     - write register, port A of the FIFO macros, level and ``stop``
   * - B
     - FIFO read side
     - read address flop, port B, output flop, prefetch buffer, ``link_*`` registers

The banks alternate by band. The read-out of a band starts once its last beat is written and the
previous read-out has ended, and takes 512 cycles. Every band except the first and last of a map
has 512 beats, so a single-port bank is never read and written in one cycle. Each column is
visited once per band, so the engine's read-modify-write of a record from E0 to E5 has no hazard.
In a map's first band the engine ignores what it reads, so neither reset nor map start needs a
clearing sweep.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 16 40

   * - Clock
     - Mode func
     - Mode shift
     - Setup uncertainty
     - Logic
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - 0.261 ns
     - everything but the FIFO read side and the link
   * - ``rec_clk``
     - 10.0 ns (100 MHz)
     - 40 ns
     - 0.300 ns
     - FIFO read side and south link

The clocks are asynchronous to each other. Setup uncertainty is 3% of each period (1.2 ns in mode
shift) and hold uncertainty is 0.05 ns. Timing is signed off at slow_1p08V_125C and
fast_1p32V_m40C with 5% OCV, early and late, on cells and nets. Mode func has ``scan_en`` and
``test_mode`` at 0. Mode shift holds ``test_mode`` at 1 and runs both clocks at 40 ns (25 MHz).
We leave ``scan_en`` free in it, so capture paths are timed at 25 MHz too.

The only crossings are the FIFO's Gray pointers, each through a two-flop ``sync_bit`` per bit,
and the resets. Each reset pin goes through a ``reset_sync`` of two flops on its own clock that
synchronizes both its assertion and its release, so no retained pointer or FIFO write control
sees a reset edge inside its setup window (design review case SR-2). The synchronized reset
clears the domain's flops asynchronously, and the partitions get the synchronized main reset on
their ``rst_n`` port. The FIFO's pointers and pointer synchronizers are cleared only while both
resets are low, through ``por_n = rst_n | rec_rst_n`` with an asynchronous-assert,
synchronous-release synchronizer in each domain. With ``test_mode`` at 1 the synchronizers pass
their pins through, so scan controls the resets. What each reset does at the pins is given in the
interface document, section Clocks and resets.


Floorplan
---------

.. code-block:: text

    north edge: fail_*, clk (centre), rst_n, test and scan pins
   +------------------------------------------------------------------------+
   | exp_in > A ......................................... B > exp_out      |  north strip
   | feed 0          feed 1     ingress, descrambler   feed 2     feed 3    |  about 170 um
   +---------------+  +---------------+  +---------------+  +---------------+
   | bank 0 | bank 1|  |               |  |               |  |               |
   | transposer    |  |               |  |               |  |               |
   | run engine    |  |   u_part1     |  |   u_part2     |  |   u_part3     |  partitions
   | rec16         |  |               |  |               |  |               |  about 940 x 1,370 um
   | (engine)      |  |               |  |               |  |               |  30 um channels
   | rec32   queue |  |               |  |               |  |               |
   +---------------+  +---------------+  +---------------+  +---------------+
   | landing, arbiter, FIFO (2 x 256x32 two-port, pins north), read side     |  south strip
   +------------------------------------------------------------------------+  about 250 um
    south edge: link_*, rec_clk (centre), rec_rst_n

The die is about 3,880 by 1,820 um. The four partitions stand in a row between a north strip and
a south strip, with 30 um channels between them and 15 um margins to the die edge. The channels
carry the clock, reset and test nets between the strips.

Inside a partition the two banks stand on the north edge in orientation R0, one at the west end
and one at the east end, so that their pins (all on the macro's lower edge) face south towards
the transposer. The gap of about 100 um between them holds the feed pins and the wires from them
to P0. The 512 x 32 record macro lies at the south-west corner in MX with its pins facing north,
and the 512 x 16 record macro stands above it in R0 with its pins facing south. The engine's
macro-side flops sit in the channel between the two. The queue lies east of the 512 x 32 macro,
with the record, grant and stop pins on the south edge below it. Every IHP SRAM has all its pins
on one edge on Metal2, so no macro edge with pins faces another macro or the partition's edge.

In the top, the ingress and descrambler sit at the north strip's centre, with a feed station
above each partition's feed pins and the two pass-through stations at about a quarter and three
quarters of the die's width. The landing registers sit just south of each partition's record
pins. The arbiter, the FIFO's write and read sides and the two FIFO macros sit at the south
strip's centre. The macros stand side by side in MX with their pins facing north towards the
logic, and the link wires reach the south pins on TopMetal1 over them or through the gap between
them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - north
     - ``fail_valid``, ``fail_tag``, ``fail_data`` and ``clk`` at the centre, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
   * - west
     - ``exp_in``
   * - east
     - ``exp_out``
   * - south
     - ``link_valid``, ``link_data``, ``link_ready`` and ``rec_clk`` at the centre,
       ``rec_rst_n``, ``scan_in[37]``, ``scan_out[37]``

Partitions route on Metal1 to Metal5 and have their grid on Metal5 and TopMetal1. The top adds
TopMetal1 for signals and uses TopMetal2 for power only. The pass-through bus and the feeds run on
Metal3 and Metal5 in the north strip and never over a partition, since a partition owns Metal1
to Metal5 and the top's TopMetal1 is vertical.


Power grid
----------

A partition's grid has Metal1 followpins, horizontal Metal5 straps that cross the SRAMs' Metal4
supply pins (VDD!, VDDARRAY! and VSS!), and vertical TopMetal1 straps, which are its supply pins.
The top adds Metal1 followpins in the strips and channels, TopMetal1 straps over its own area,
horizontal Metal5 straps across the FIFO macros' Metal4 supply pins (DR-7), and horizontal
TopMetal2 straps over the whole die that join the partitions' TopMetal1 pins.

Static IR drop is held to 1.5% in a partition and 1.5% in the top. A partition's supply comes
through the top's grid, so the two drops add, and together they stay within the 3% that a rail
may lose. Current density is checked by our own script against the technology LEF's
DCCURRENTDENSITY limits.


Scan and clock gating
---------------------

Every flop is a scan flop. Chains are stitched by placement, each within one clock domain, and
none ends on a synchronizer's first stage. A partition has 8 chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The top has 5 chains on ``clk`` and 1 on ``rec_clk``, and its ports
``scan_in`` and ``scan_out`` carry all 38 (the interface document gives the layout). The chains
of one domain are of about equal length, near 300 flops by the estimate.

Every register group with an enable (transposer, engine stages, queue entries, configuration) is
clock gated through ``clock_gate``, whose test enable is ``scan_en``. The pass-through flops are
not gated.


Port budgets
------------

Top-level ports are driven by sg13g2_buf_2 and loaded with 20 fF. Budgets count from the mean
clock arrival at the registers. The inside budget below is the period less the outside delay and
the setup uncertainty, before the flop's setup or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 14 22

   * - Interface
     - Ports
     - Clock
     - Outside (max)
     - Inside
   * - north fail stream
     - ``fail_valid``, ``fail_tag``, ``fail_data``
     - ``clk``
     - 3.5 ns in
     - 4.93 ns
   * - west pass-through
     - ``exp_in``
     - ``clk``
     - 4.35 ns in
     - 4.08 ns
   * - east pass-through
     - ``exp_out``
     - ``clk``
     - 4.35 ns out
     - 4.08 ns
   * - south link
     - ``link_valid``, ``link_data``, ``link_ready``
     - ``rec_clk``
     - 4.5 ns in and out
     - 5.20 ns
   * - other ports, mode func
     - ``scan_out``
     - ``clk``
     - 3.5 ns
     - 4.93 ns
   * - every port, mode shift
     - all
     - 40 ns
     - 25% of the period
     - 28.8 ns

Minimum outside delays are 0. Test ports are ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. Resets are asynchronous inputs with a bounded delay.

The top has 342 input and 247 output pins (589 in all). The partition has 86 inputs and 77
outputs. Its ``clk``, ``rst_n``, ``feed_*``, ``cfg_*`` and test pins are on its north edge and its
``record_*``, ``record_grant*`` and ``stop`` pins on its south edge.

Every partition port is registered on both sides, so each crossing is a flop-to-flop path with
one boundary. The starting budget gives the outside 60% of the period on each side, which leaves
the partition 8.695 - 5.22 - 0.261 = 3.21 ns inside. The budgets are tightened from flat timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Partition ports
     - Edge
     - Outside (max)
     - Inside
     - Top-side register
   * - ``feed_*``, ``cfg_*``
     - north
     - 5.22 ns in
     - 3.21 ns
     - feed station I2
   * - ``record_*``
     - south
     - 5.22 ns out
     - 3.21 ns
     - landing register
   * - ``record_grant``, ``record_grant_overflow``
     - south
     - 5.22 ns in
     - 3.21 ns
     - arbiter grant register
   * - ``stop``
     - south
     - 5.22 ns in
     - 3.21 ns
     - stop register


Pass-through bus
----------------

``exp_in[143:0]`` enter on the west edge and leave on the east edge as ``exp_out[143:0]`` after
exactly two flops per bit, the stations ``u_exp_station_a`` and ``u_exp_station_b`` of module
``exp_station`` (register ``exp_q``). The stations have no reset, clock gate or logic. Synthesis
must not retime, merge or duplicate them, and hold repair adds only buffers.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * - Segment
     - From, to
     - Length
     - Budget
   * - input
     - west pins to station A
     - about 970 um
     - 8.695 - 4.35 - 0.261 = 4.08 ns less setup
   * - middle
     - station A to station B
     - about 1,940 um
     - 8.695 - 0.261 = 8.43 ns less clock-to-output and setup
   * - output
     - station B to east pins
     - about 970 um
     - 4.08 ns less clock-to-output

Station A stands at about a quarter of the die's width and station B at about three quarters,
both in the north strip. The 1:2:1 spacing matches the budgets, so each segment has about 4.2 to
4.3 ns per millimetre and the repeaters are spread evenly. Repeated Metal5 is far faster than
that. The bus plan records each bit's width, layers, stations and repeaters with the flat slack
at every station.


Sizes and margins
-----------------

Figures here that rest only on Liberty tables, LEF sizes or the cell estimate are estimates. They
are replaced by measured figures as synthesis and layout give them.

Partition area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 28

   * - Macro
     - Size (LEF)
     - Count
     - Area
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34 um
     - 2
     - 159,440 um2
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77 um
     - 1
     - 150,650 um2
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77 um
     - 1
     - 88,482 um2
   * - total
     -
     -
     - 398,572 um2

The estimate of 15,000 cells at about 18 um2 each with scan flops gives 270,000 um2 (estimate).
At 52% utilization the partition needs (398,572 + 270,000) / 0.52 = 1,285,700 um2, about
1.29 mm2, which an outline of about 940 x 1,370 um provides. The banks side by side take 833 um of
the 940 um width, and the macros stacked at the west end take 192 + 220 + 220 um of the height
plus the engine's channel, which leaves the middle of the partition to the transposer and the
engine. The cell figure is corrected from the first synthesis.

Die outline
~~~~~~~~~~~

The width is four partitions, three channels and two margins, 4 x 940 + 3 x 30 + 2 x 15 =
3,880 um. The height is a partition, the two strips and two margins, 1,370 + 170 + 250 + 2 x 15
= 1,820 um. The aspect ratio is 3,880 / 1,820 = 2.13, a little over twice as wide as tall, and
the die is about 7.06 mm2.

The north strip's height comes from its horizontal wiring. Just west of the centre it carries the
144 bits of the pass-through bus and the feeds of two partitions (2 x 71 bits), 286 wires. On
Metal3 and Metal5 at a pitch of 0.42 um that is 60 um of tracks at full use, about 120 um at
half, plus a row for the stations. The south strip holds the FIFO macros (137 um high) and about
110 um of logic between them and the partitions, where the four record returns converge on the
arbiter. The top's 13,000 cells (estimate) and the two FIFO macros (192,535 um2) fill about a
quarter of the strips and channels.

SRAM access
~~~~~~~~~~~

Every SRAM output goes straight into a flop at the macro's pins. The margin left for that flop's
setup and the wire to it is the period less the setup uncertainty less the access time with 5%
derate.

.. list-table::
   :header-rows: 1
   :widths: 36 14 20 30

   * - Macro (read clock)
     - Access
     - Derated
     - Margin
   * - 1P 512x32 (``clk``)
     - 6.69 ns
     - 7.02 ns
     - 8.695 - 0.261 - 7.02 = 1.41 ns
   * - 2P 512x32 (``clk``)
     - 6.86 ns
     - 7.21 ns
     - 8.695 - 0.261 - 7.21 = 1.23 ns
   * - 2P 512x16 (``clk``)
     - 6.67 ns
     - 7.00 ns
     - 8.695 - 0.261 - 7.00 = 1.43 ns
   * - 2P 256x32 (``rec_clk``)
     - 5.57 ns
     - 5.85 ns
     - 10.0 - 0.300 - 5.85 = 3.85 ns

Access is the largest clock-to-output in the slow Liberty tables (estimate). About 1.2 ns is the
tightest margin, so no logic may stand between a macro and its output flop.

SRAM hold
~~~~~~~~~

The macros' input hold times are large. At the slow corner, with a clock slew of 0.1 to 0.2 ns
and a data slew of 0.03 ns, the address pins need 0.92 to 1.00 ns, the data pins 0.94 to 1.07 ns
and the enables 0.45 to 0.56 ns. A scan flop (sg13g2_sdfrbpq_1) gives 0.27 to 0.39 ns from clock
to output at 1 to 23 fF. With 0.05 ns of hold uncertainty the address and data pins thus lack up
to about 0.85 ns at the slow corner. The fast Liberty (characterized at -55 C) gives address and
data holds of 0.37 to 0.42 ns against a clock-to-output of 0.12 to 0.17 ns, up to 0.35 ns short.
One sg13g2_dlygate4sd3_1 adds 0.54 to 0.66 ns at the slow corner and 0.24 to 0.29 ns at the fast
one, so the enables need one delay cell and the address and data pins up to two (estimate).

A partition drives 180 such pins: 44 on each bank (9 address, 32 data, 3 enables) and, on the
record macros, 11 on each read port and 43 and 27 on the write ports of the 512 x 32 and 512 x 16
macros. That is between 180 and 360 delay cells per partition, and the cell estimate counts about
280. The top's FIFO has 104 such pins and needs about 150. Placed timing at both corners gives the
real figures.

FIFO headroom and stop level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop from the FIFO level back to the level holds seven flops: the level register, the stop
register, the arbiter's grant register, the partition's grant input, the partition's output
register, the landing register and the FIFO write register. When the level register first shows
the stop level, each of the other six flops can still hold one record or one grant made before
stop acted, and no more, since at most one record per cycle enters the loop. The stop level is
therefore 256 - 7 = 249, and the level reaches at most 249 + 6 = 255 through run and dense
records. The last entry is left to overflow and error records, which are granted under stop only
while an entry is free beyond the grants in flight. A script checks the seven flops on the flat
netlist.

Record rates
~~~~~~~~~~~~

The FIFO takes at most one record per ``clk`` cycle (115 M records/s). The link moves one per
``rec_clk`` cycle, 100 / 115 = 0.87 per ``clk`` cycle. A band time is 512 ``clk`` cycles
(4.45 us), in which the FIFO can take 512 records and the link drain 445. One band of one
partition can produce up to 512 x ``RUNS_PER_BAND`` = 1,024 records.

A fully failing row closes one run in each of the 2,048 columns, 2,048 records in one band time.
The FIFO then gains about 512 - 445 = 67 records a band, so from empty it reaches the stop level
after about four bands, while about 2,048 - 512 = 1,536 records a band are dropped at the queues
and reported in overflow records (DR-2). Heavy fail patterns lose records by design, and every
loss is reported.

Record queue depth
~~~~~~~~~~~~~~~~~~

A cluster of C adjacent columns that each close R runs puts R records a cycle into the queue for
C cycles. The first grant that these records cause empties an entry L cycles after the first of
them enters, where L is the grant latency of the loop: the queue's level flop, the landing
register, the grant register and the partition's grant input, so L = 4 as planned. From then on
one record leaves per cycle while the partition is the only requester and the FIFO is below stop.
At the end of the cluster the queue holds R x C - (C - L) = (R - 1) x C + L records.

With 16 entries and R = 2, this allows C = 16 - 4 = 12 columns without loss. With R = 3 it allows
6 columns, and with R = 1 the queue never holds more than 4. An 8-entry queue allowed only 4
columns, so it lost records of design review case SR-3's cluster of five columns even with the
FIFO empty. The RTL's measured grant latency will be entered here, and the guaranteed cluster
holds for L up to 4.

Minimum gap after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest case is a flush right after a complete band n, followed by a map whose first band is
a single row (start row at offset 31). Times here are taken at the bank store, where the beats and
the flush keep the spacing they had at the pins. Let band n's last write be at cycle C, at most
F - 1 for a flush at F. Band n is read from C + h to C + h + 511 in its bank, where h is the
hand-off from a band's last write to its first read. The empty last band n+1 is then read from the
other bank until C + h + 1,023 + k, where k is any idle cycle between two read-outs. The new map's
first band goes to band n's bank, which is free by then, and its second band starts to write band
n+1's bank 16 cycles after the map's first beat at S. So S + 16 must come after C + h + 1,023 +
k, which holds for all C when S - F >= 1,007 + h + k.

MIN_GAP = 1,100 therefore covers two band times and leaves 93 - h - k cycles for the hand-off.
The RTL's h and k will be entered here. A flush that follows a partly written band ends its
last read-out no later than in this case.

IR drop
~~~~~~~

A rail may lose 3% of its supply. The partition's current flows through the top's grid to the
pins, so a partition cell sees the top's drop and its own added. We give each level half,
1.5%, and each level's sign-off configuration holds to it.


RTL freeze
----------

The outline is fixed at RTL freeze from the measured partition area at 52% utilization, and then
joins the locked limits. The RTL is not frozen yet, so the outline and all area figures above
come from the estimate.
