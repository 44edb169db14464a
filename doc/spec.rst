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

The design is implemented in IHP SG13G2 at 125 MHz with 18 SRAM macros, and the same layout is
also signed off as a 115 MHz grade (section Speed grade). What is seen at the
ports (formats, sequence rules, latencies, record order and the outcome wherever requests meet)
is fixed in the Ornans-RLE interface document, and this specification does not repeat it. The
RTL is frozen, and both outlines with it (section RTL freeze). The error mask of the top
(section Error mask) came as a change in metal only in release 1.3 and is part of the RTL from
release 1.4.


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
physical columns 512k to 512k + 511. Its parameter ``RUNS_PER_BAND`` is the number of runs a
column may close in one band before the engine reports it as dense. It is 3, chosen from the
synthesis counts in section Sizes and margins, and 1 to 3 are allowed. ``QUEUE_DEPTH`` is 16. The
top instantiates the partition with the defaults.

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

The last column of the table counts edges from N, the edge at which the band's last beat is
sampled at the pins, for the records of the band's column c when nothing waits on the way.

.. list-table::
   :header-rows: 1
   :widths: 9 17 56 18

   * - Stage
     - Unit
     - Work
     - Edge
   * - I0
     - ``fail_ingress``
     - registers ``fail_*`` beside the north pins
     - N
   * - I1
     - ``fail_ingress``
     - decodes the tag, takes packets, checks the sequence, descrambles the 16 groups
     -
   * - I2
     - feed station k
     - registers partition k's 32 bits, row, beat and command just north of the partition
     - N+1
   * - P0
     - ``feed_in``
     - partition input registers, band position, row-written mask, bank write
     - N+2
   * - R
     - ``band_store``
     - read-out from the next cycle, 512 reads in tile order, each through the wrapper's input
       register, the macro and its output register
     - N+3 to N+6
   * - T
     - ``transposer``
     - 32 x 32 flops whose shift axis alternates each tile, one column out per cycle
     - N+7 to N+38
   * - E0
     - ``run_engine``
     - transposer output register, record read issued, masking and run starts and ends of the
       column alone
     - N+39+c
   * - E1 to E2
     - ``run_engine``
     - positions of the first starts and ends, last start and last fail, bounds for the gap
     - N+40+c, N+41+c
   * - E3
     - ``run_engine``
     - record arrives, joins the carried run and counts the closed runs
     - N+42+c
   * - E4
     - ``run_engine``
     - picks the run records or the dense record and the record to keep
     - N+43+c
   * - E5
     - ``run_engine``
     - writes the record back and hands the records to the queue
     - N+44+c
   * - Q
     - ``record_queue``
     - up to ``RUNS_PER_BAND`` run records or one dense record in per cycle, level register
     - N+45+c
   * - L
     - top
     - landing register of ``record_level``
     - N+46+c
   * - A
     - arbiter
     - grant register, one grant per cycle among five requesters
     - N+47+c
   * - Q, O
     - ``record_queue``
     - grant input register, then the partition's output register
     - N+48+c, N+49+c
   * - L
     - top
     - landing register of the record
     - N+50+c
   * - W
     - FIFO write side
     - write register and pointer, port A of the FIFO macros, level and ``stop``
     - N+51+c
   * - B
     - FIFO read side
     - read address register, port B, output register, four-entry buffer, ``link_*`` registers
     - six ``rec_clk`` edges later

The banks alternate by band. The read-out of a band starts in the cycle after its last write, or
right after the previous read-out ends, and takes 512 cycles. Every band except the first and
last of a map has 512 beats, so a single-port bank is never read and written in one cycle. Each
column is visited once per band, so the engine's read-modify-write of a record from E0 to E5 has
no hazard.

Record macro access
~~~~~~~~~~~~~~~~~~~

In a sparse map most columns neither carry an open run into a band nor leave one behind, so the
engine reads and writes the record macros only where a record can matter. A record whose open bit
(bit 8 of the 512 x 16 word) is clear is used as if it were all zeros, whatever its other bits
hold. A column that fails without a carried run therefore needs no read, and a closing run needs
only its open bit written.

One flag per tile of 32 columns says whether any column of the tile kept an open run after the
band before. E4 shifts each tile's flag into a 16-bit register at the tile's last column. E0 and
E3 are never more than one tile ahead of E4, so they find their tile's flag in bit 0 of that
register once E4 has finished the tile before, and in bit 1 until then.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - When
   * - read of both macros at E0
     - the column's tile kept an open run, and the band is not a map's first
   * - write of the 512 x 16 macro at E5
     - the record stays open, the record read at E0 was open, or the band is a map's first
   * - write of the 512 x 32 macro at E5
     - the record stays open

E3 takes the open bit as clear for a column that was not read, because the macro's read register
still holds an earlier column's record. In a map's first band the engine ignores what the macros
hold and writes every column's open bit, which clears what a reset or the power-up state left
behind. A run that stays open through a band always takes a fail in it, so every kept record
differs from the one stored, and outside a map's first band the writes above are exactly the
records that change.

We first looked at reading the 512 x 16 macro for every column and the 512 x 32 macro only behind
an open bit. The record is needed at E3, and E0 is the first stage that knows the column, so the
second read would add three stages to the engine and move every record. A flag per column would
cost 512 flops, about 33,000 um2 with scan, which the fixed outline could not take under the 52%
stop of the time (section RTL freeze gives the present bound). The tile flags, their selection and
the write enables add 19 flops and two clock gates.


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
     - 8.000 ns (125 MHz), 8.695 ns (115 MHz)
     - 40 ns
     - 0.261 ns
     - everything but the FIFO read side and the link
   * - ``rec_clk``
     - 10.0 ns (100 MHz)
     - 40 ns
     - 0.300 ns
     - FIFO read side and south link

In mode func the clocks are asynchronous to each other. Setup uncertainty is 3% of each period
(1.2 ns in mode shift), and ``clk`` keeps the 0.261 ns of the 115 MHz grade at 125 MHz as well,
3.3% of 8.000 ns and hold uncertainty is 0.05 ns. Timing is signed off at slow_1p08V_125C
and fast_1p32V_m40C with 5% OCV, early and late, on cells and nets. Mode func has ``scan_en`` and
``test_mode`` at 0.

Mode shift holds ``test_mode`` at 1 and runs both clocks at 40 ns (25 MHz). The tester drives
both clocks from one source in test, so in this mode we time ``clk`` and ``rec_clk`` together as
synchronous clocks. We leave ``scan_en`` free, so capture paths are timed at 25 MHz too. The
layout flow reads the constraints without a mode, and then keeps the functional clocks and leaves
``scan_en`` and ``test_mode`` free, so that repair sees the shift paths and the reset bypass as
well. There the paths between the two clocks through ``scan_en`` and ``test_mode`` are dropped,
because those pins change only while one source drives both clocks.

The only crossings are the FIFO's Gray pointers, each through a two-flop ``sync_bit`` per bit,
and the resets. Each reset pin goes through a ``reset_sync`` of two flops on its own clock that
synchronizes both its assertion and its release, so no retained pointer or FIFO write control
sees a reset edge inside its setup window (design review case SR-2). The synchronized reset
clears the domain's flops asynchronously, and the partitions get the synchronized main reset on
their ``rst_n`` port. The FIFO's pointers, pointer synchronizers and SRAM enable flops are
cleared only while both resets are low, through ``por_n = rst_n | rec_rst_n`` with an
asynchronous-assert, synchronous-release synchronizer in each domain. The registers that follow
the pointers (the write side's level and stop, the read side's prefetch count, read pipeline, link
buffer and link valid) take their domain's reset and its power-on reset together, because a pulse
of ``por_n`` that falls between two edges never reaches the domain's own synchronizer. With ``test_mode`` at 1
the synchronizers pass their pins through, so scan controls the resets. What each reset does at
the pins is given in the interface document, section Clocks and resets.

Each clock reaches its registers through one tree per level. The partition's tree starts at its
``clk`` pin, and its timing views give the latency from that pin to its registers as a minimum and
a maximum clock tree path at each corner (1.6 and 1.7 ns at the slow corner, 0.66 and 0.72 ns at
the fast one, in the views of run p6). The tree builder of the top takes each partition's ``clk``
pin as a sink with the slow view's maximum alone, and it is content once the top's registers lie
within its skew allowance of that. It also prices the trunks that run from the north strip over a
partition to the south strip by placement estimates, while the router takes them on TopMetal1 and
makes them about 0.25 ns faster at the slow corner. Without a correction, the landing registers,
the arbiter and the FIFO end up about 0.4 ns ahead of the partitions' registers at the slow
corner.

So the top's flow balances the tree once it is built and the bus repeaters are placed
(``flow/scripts/clock_balance.tcl``). It routes the design globally on trial, and first makes
larger any buffer of the tree whose edge there is slower than 0.3 ns, because such a driver's
delay moves most between the trial route and the extraction. It then takes, at every corner, the
arrival at the partitions' registers as the ``clk`` pin's arrival plus the middle of the two clock tree paths, read from the
partition's views at that run. Each leaf of the top's tree whose flops and macros arrive early
gets delay cells (``sg13g2_dlygate4sd1_1``, 0.16 ns at the slow corner and 0.06 ns at the fast one
in run t11) ahead of its driver, as many as leave it nearest to that arrival at its worst corner.
The partitions' ``clk`` pins keep the arrival the builder gave them. A new partition view changes
the balance at the top's next run, with no setting to follow it by hand.

Across both levels every register of a clock should be clocked within 2% of the period or 300 ps
(whichever is larger) of the mean arrival over all of them, and every macro within 3% or 500 ps.
These are the limits of ``make level-checks``, taken from sign-off's rule for port registers.

The crossings are bounded rather than cut. The paths from each reset pin, and from each bit of
the write and committed read pointers in Gray code to its synchronizer's first flop, have
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (the shorter period), and their hold checks are
dropped with ``set_false_path -hold``. With the bound, the far side samples either the old or the
new pointer. Each reset pin also has a zero input delay on its own clock, so that the timer starts
its paths. Apart from the flow's test-control paths above, there are no clock groups and no false
paths between the clocks, so any other path between them is timed and would show.


Speed grade
-----------

The block has two speed grades on one layout. At 125 MHz ``clk`` runs at 8.000 ns, and the layout
flow closes timing for that period. The same layouts are signed off at 115 MHz (8.695 ns) as well.
``rec_clk`` stays at 100 MHz and scan shift at 25 MHz in both grades, the partition's port budgets
stay shares of the period, and the top's budgets stay in nanoseconds. The constraints take the
main period from ``MAIN_PERIOD_NS`` and use 8.000 ns when it is unset. Sign-off's configurations
name the 125 MHz grade by default, and ``-D grade_suffix=_115 -D main_period_ns=8.695`` selects
the 115 MHz grade with its own design description and run name.

Before any change we timed release 1.4's routed layouts (clean run c7) at 8.000 ns (run g1):
sign-off's timing at each level, flat timing, and ``make timing-classes``, which sorts the flat
run's worst path to every endpoint in mode func by the class of the path. No endpoint failed. The
partition's sign-off gave +0.252 ns of setup slack, the top's +0.766 ns, and flat timing +0.292
ns, with hold at +0.076 ns at both levels.

.. list-table:: Flat slack by class at 8.000 ns, release 1.4 (run g1) and release 1.5 (clean run c9)
   :header-rows: 1
   :widths: 30 9 9 9 9 9 25

   * - Class
     - Endpoints (c9)
     - Setup g1 (ns)
     - Setup c9 (ns)
     - Hold g1 (ns)
     - Hold c9 (ns)
     - Worst path in c9
   * - Macro output to flop
     - 420
     - +0.292
     - +0.424
     - +2.155
     - +2.148
     - setup: a bank's read into its output flop
   * - Flop to macro input
     - 704
     - +6.075
     - +6.032
     - +0.078
     - +0.077
     - hold at the 512 x 16 macro's write enable, fast corner
   * - Partition: feed_in
     - 692
     - +3.277
     - +3.209
     - +0.130
     - +0.138
     - band counter carry
   * - Partition: band_store
     - 1,436
     - +2.873
     - +2.625
     - +0.129
     - +0.116
     - read-out count to the bank's clock gate enable
   * - Partition: transposer
     - 8,680
     - +2.899
     - +2.307
     - +0.116
     - +0.096
     - shift-axis select to the matrix
   * - Partition: run_engine
     - 5,676
     - +2.897
     - +2.178
     - +0.110
     - +0.088
     - end positions from E1 to E2
   * - Partition: record_queue
     - 7,596
     - +1.315
     - +1.617
     - +0.108
     - +0.093
     - level to the output record
   * - Partition: between units
     - 3,556
     - +1.212
     - +1.434
     - +0.104
     - +0.101
     - E5 column to the queue's dropped-band register
   * - Partition ports, input side: feed and configuration
     - 288
     - +5.615
     - +5.585
     - +0.222
     - +0.222
     - feed valid to the feed's input clock gate
   * - Partition ports, input side: grants and stop
     - 12
     - +4.936
     - +4.075
     - +0.312
     - +0.323
     - ``stop`` from the FIFO to partition 3
   * - Partition ports, input side: reset
     - 1,020
     - +2.490
     - +3.270
     - +1.031
     - +0.788
     - synchronized reset to the clears
   * - Partition ports, output side: records and levels
     - 280
     - +5.385
     - +5.263
     - +0.315
     - +0.303
     - record valid to the landing clock gate
   * - Partition ports, output side: scan
     - 48
     - +2.103
     - +2.296
     - +0.553
     - +0.461
     - a partition chain's scan output
   * - Top: north feed (fail ports, ingress, feed stations)
     - 1,328
     - +0.766
     - +1.145
     - +0.081
     - +0.018
     - setup: tag check to the expected row; hold: ``fail_data[3]`` at its sample flop
   * - Top: pass-through stations
     - 731
     - +1.397
     - +1.242
     - +0.141
     - +0.065
     - west pins to station A
   * - Top: arbiter
     - 469
     - +1.342
     - +1.243
     - +0.122
     - +0.108
     - grant to the FIFO room flag
   * - Top: FIFO write
     - 302
     - +2.219
     - +1.895
     - +0.076
     - +0.103
     - setup: landing valid to the write data; hold: write pointer to the level's scan input
   * - Top: FIFO read side and link (rec_clk)
     - 1,081
     - +2.411
     - +2.859
     - +0.094
     - +0.105
     - ``link_ready`` to the read count
   * - Top: reset synchronizers and pointer crossings
     - 312
     - +2.469
     - +2.026
     - +0.128
     - +0.129
     - ``rst_n`` to the power-on synchronizer
   * - Top: scan ports
     - 62
     - +0.807
     - +0.723
     - +0.159
     - +0.158
     - station A flop to a scan output (3.5 ns outside)

A first estimate put the partition about 0.7 ns short at 8.000 ns. It took release 1.4's partition
slack of +0.425 ns at 8.695 ns as a path that loses the whole 0.695 ns. That path runs from the
north pins to the feed's input clock gate, and its budget gives three quarters of the period to
the top, so the partition's share shrinks by a quarter of 0.695 ns only, to +0.252 ns. The paths
that lose the whole 0.695 ns are those from the record macros, which had +0.987 ns at 8.695 ns.
At 8.000 ns the 512 x 32 macro's read of 6.96 ns with derate, a repair buffer of 0.19 ns and the
flop's setup of 0.35 ns leave +0.29 ns, with the flop clocked 0.05 ns after the macro once the
common part of their tree is taken out.

No class fails, so the RTL is unchanged for the grade. No macro output gets a second register, no
unit path is split or retimed, and no useful skew is set. The pipeline, the seven cycles of the
stop loop, the two flops on each pass-through bit and the throughput of 128 fail bits per cycle
are those of release 1.4, so no read-after-write hazard changes and the design review gets no new
row. The layout flow now repairs against 8.000 ns. The classes with the least margin are the macro
outputs and the feed's input clock gate in the partition, and the error count and the scan
outputs at the top. Should a later change cost them their margin, the first fix for the macro
outputs is to place each output flop at its macro's pins, which saves the repair buffer, and the
next is a register after the output flop with the logic moved behind it.


Floorplan
---------

.. code-block:: text

    north edge: fail_*, clk, rst_n, test_mode (centre)
   +------------------------------------------------------------------------+
   | exp_in > A ......................................... B > exp_out      |  north strip
   | feed 0          feed 1     ingress, descrambler   feed 2     feed 3    |  170.1 um
   +---------------+  +---------------+  +---------------+  +---------------+
   | bank 0 | bank 1|  |               |  |               |  |               |
   | transposer    |  |               |  |               |  |               |
   | run engine    |  |   u_part1     |  |   u_part2     |  |   u_part3     |  partitions
   | rec16         |  |               |  |               |  |               |  969.60 x 1,406.16 um
   | (engine)      |  |               |  |               |  |               |  29.76 um channels
   | rec32   queue |  |               |  |               |  |               |
   +---------------+  +---------------+  +---------------+  +---------------+
   | landing registers under each partition, arbiter above the FIFO         |  south strip
   | read side   FIFO (pins north)  link  FIFO (pins north)   scan pins     |  253.3 um
   +------------------------------------------------------------------------+
    south edge: link_*, rec_clk, rec_rst_n (centre), scan ports

The die is 4,008.00 x 1,867.32 um. The four partitions stand in a row between a north strip and
a south strip, with 29.76 um channels between them and margins of 20.16 um (east and west) and
18.9 um (north and south) to the die edge. The channels hold no cell rows, because the supply
straps and their vias left too few vertical tracks for placed cells there. They carry the clock,
reset and test nets between the strips, and the centre channel also carries the error-record
bus (about 60 wires) from the ingress down to the arbiter. Section Sizes and margins derives
these figures, and section RTL freeze fixes the outlines.

Inside a partition the two banks stand on the north edge in orientation R0, one in each corner,
so that their pins (all on the macro's lower edge) face south towards the transposer. The
126.72 um between them hold the feed pins and the wires from them to P0. The 512 x 32 record
macro lies in the south-west corner in MX with its pins facing north, and the 512 x 16 record
macro stands 30 rows (113.4 um) above it in R0 with its pins facing south. The engine's
macro-side flops sit in the channel between the two. The queue lies east of the 512 x 32 macro,
with the record, grant and stop pins on the south edge below it and the scan pins at the east end
of that edge. Every IHP SRAM has all its pins on one edge on Metal2, so no macro edge with pins
faces another macro or the partition's edge. Each macro keeps cells 11.52 um (24 sites) and
11.34 um (3 rows) away, and its wrapper's registers are held in a region in front of its pin
edge.

In the top, the ingress and the main reset synchronizer sit at the north strip's centre, with a
feed station above each partition's feed pins and the two pass-through stations at a quarter and
three quarters of the die's width. The landing registers sit just south of each partition's
record pins. The two FIFO macros stand at the south strip's centre in MX, about 90 um apart, with
their pins facing north towards the arbiter, the FIFO's write side and the read pointer's
synchronizer, which sit above them. The read side and the write pointer's synchronizer sit west
of the west macro, from the macro's foot up to the rows of the read registers at its pin edge,
and the link pins leave under them. The record side's reset synchronizers sit between the macros,
where ``rec_clk`` and ``rec_rst_n`` enter. Nothing of the top lies south of the FIFO macros, so
no signal needs to cross them north to south, and TopMetal1, the only layer that runs that way
over a macro, is closed to signals there. Each port's buffer stands at its pin, because the top's
pins carry no diffusion and a long wire from an input pin to its buffer breaks the antenna rule.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - north
     - ``fail_valid``, ``fail_tag``, ``fail_data``, ``clk``, ``rst_n`` and ``test_mode`` at the
       centre
   * - west
     - ``exp_in``, level with the north strip
   * - east
     - ``exp_out``, level with the north strip
   * - south
     - ``link_valid``, ``link_data`` and ``link_ready`` under the read side, west of the west FIFO
       macro, ``rec_clk`` and ``rec_rst_n`` between the FIFO macros, ``scan_in[12k+11:12k]`` and
       ``scan_out[12k+11:12k]`` under partition k's scan pins, ``scan_en``, ``scan_in[54:48]`` and
       ``scan_out[54:48]`` east of the east FIFO macro

Partitions route on Metal1 to Metal5 and have their grid on Metal5 and TopMetal1. The top adds
TopMetal1 for signals and uses TopMetal2 for power only. The partition's abstract leaves
TopMetal1 free between its supply straps, so the top's vertical wires may cross a partition
there. The pass-through bus and the feeds run on Metal3 and Metal5 in the north strip and never
over a partition, since a partition owns Metal1 to Metal5 and the top's TopMetal1 is vertical.


Power grid
----------

A partition's grid has Metal1 followpins, vertical TopMetal1 straps, which are its supply pins,
and horizontal Metal5 straps that mesh with them. The TopMetal1 straps are 3.2 um wide, with a VDD
and a VSS strap every 45.6 um. Over the rows, a VDD and a VSS Metal5 strap of 1.2 um repeat every
45.36 um (12 rows), so the mesh is square. Each strap lies midway between two followpins, half a
row off the row edge, so that the via stacks from the followpins up to TopMetal1 pass beside it,
and it joins TopMetal1 at every crossing. Over the SRAMs, Metal5 straps of 2.4 um every 20 um
cross the macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and reach up to TopMetal1.

The pitch of the row straps is set by horizontal routing, since the drop stays far below its
budget at any pitch we tried.
Metal3 and Metal5 are the partition's horizontal signal layers. Before the row straps the global
router used 15.5% of Metal3's tracks and 10.1% of Metal5's, with the busiest windows where the
transposer hands its columns to the run engine and along the banks' pin edge (run p7). A 1.2 um strap takes four Metal5 tracks, so a pair
every 45.36 um takes about 7% of Metal5 over the rows, and the router moves that demand to Metal3
(Metal3 at 16.5% and Metal5 at 9.5% in run p8). A pitch of 22.68 um took twice as much from
Metal5 (17.7% and 8.9% in run p9). The drop comes from the followpins carrying each cell's current to the nearest
TopMetal1 strap, and it stays near 0.02% of the supply with the mesh (run p8).

The top adds Metal1 followpins in the strips, TopMetal1 straps over its own area
with a pair down the middle of each channel, horizontal Metal5 straps across the FIFO macros'
Metal4 supply pins (DR-7), and horizontal TopMetal2 straps over the whole die that join the
partitions' TopMetal1 pins and are the block's supply pins.

Static IR drop is held to 1.5% in a partition and 1.5% in the top. A partition's supply comes
through the top's grid, so the two drops add, and together they stay within the 3% that a rail
may lose. Current density is checked by our own script against the technology LEF's
DCCURRENTDENSITY limits.


Decoupling capacitance
----------------------

Both levels carry decoupling cells beside the cells that draw their charge at the clock edge:
the clock tree's drivers, the SRAMs and the registers, with the pass-through stations as a group
of their own in the top. The cells are the kit's ``sg13g2_decap_8`` and ``sg13g2_decap_4``, each
an NMOS and a PMOS gate of 1 um length tied across the supply. The Liberty gives them no
capacitance, so we simulated their transistor netlists from the kit with its typical models at
1.2 V and 25 C (small signal at 100 MHz). ``sg13g2_decap_8`` gives 35.5 fF in 12.70 um2 and
``sg13g2_decap_4`` 17.9 fF in 7.26 um2, about 2.8 and 2.5 fF per um2 (estimate). At 1.08 V both
lose less than 0.3%.

The decap goes in after global routing and before detailed routing (``flow/scripts/decap.tcl``),
so that the router works round its Metal1 and every check sees it. The rest of the rows gets
plain fill cells. Each group takes the free sites nearest to its objects first, up to its
capacitance and within its reach. The reach is 20 um from a clock driver or a register, a little
under half of the partition's 45.36 um mesh pitch, so that the decap hangs on the same followpins
between two straps. From an SRAM it is 60 um, the macro's 11.34 um halo and one mesh pitch. The
clock drivers go first, because their whole charge is drawn within the edge and a droop there
moves the edge itself. The SRAMs follow, then the registers, and in the top the pass-through
stations come before the other registers. Decap placed for one group also serves the objects of
the next that lie near it.

OpenROAD's ``insert_decap`` was not used. It fills the gaps next to the worst static drop, and with
the mesh that drop follows the distance to the straps rather than the cells that draw the charge.
On the global route of run p11 (commit beff50f) it put 40% of 150 pF within 20 um of a clock
buffer, as many as decap on every free site would have (41%), where the script fills those sites
first.

The capacitance of a group is the charge it draws per cycle over the droop we allow, C = Q / dV.
The slow corner times the cells at 1.08 V, 10% under the 1.2 V supply. The static drop may take 3%
of that (section IR drop), and we allow the clock edge a droop of 5% (60 mV), which leaves 2% to
the supply outside the block. The charge per cycle is Q = P x 8.000 ns / 1.2 V, where P is the
group's power at 125 MHz in layout runs p23 and t40 at commit 0d1c0b6 (typical corner, the
bench's workload). Since the charge is the energy of a cycle over the supply, it hardly changes
between the grades, and the needs hold for 115 MHz as well. A clock
driver is a cell that drives a clock net, clock gates and the top's balance delay cells included,
and a register is any other sequential cell, so the groups' powers are sign-off's clock,
sequential and macro figures. In the top the sequential figure is split by instance between the
pass-through stations and the other registers, and the macro figure is taken for the FIFO's SRAMs
alone. We count the whole cycle's charge as drawn at the edge, which overstates it for the
registers' data outputs but not for the clock tree or the SRAMs. The table gives each group's need
and what the script placed for it in runs p24 and t41 (commit 7ff869f), where the objects are
counted as the script found them (estimates, since the power rests on the Liberty tables).
Release 1.4's needs, from runs p21 and t38 at 8.695 ns, were 576, 706 and 1,042 pF in the
partition and 459, 281, 283 and 494 pF in the top.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 12 12 14 18

   * - Level
     - Group
     - Objects
     - Power (mW)
     - Charge (pC)
     - Need (pF)
     - Placed (pF)
   * - partition
     - clock drivers
     - 1,194
     - 5.08
     - 33.9
     - 564
     - 564.0
   * - partition
     - SRAMs
     - 4
     - 6.36
     - 42.4
     - 706
     - 149.1
   * - partition
     - registers
     - 3,539
     - 9.39
     - 62.6
     - 1,043
     - 229.5
   * - top
     - clock drivers
     - 1,433
     - 6.08
     - 40.5
     - 675
     - 518.8
   * - top
     - FIFO SRAMs
     - 2
     - 2.52
     - 16.8
     - 280
     - 134.8
   * - top
     - pass-through stations
     - 288
     - 2.54
     - 16.9
     - 282
     - 24.1
   * - top
     - other registers
     - 1,957
     - 4.39
     - 29.3
     - 488
     - 307.3

The partition's clock drivers get their whole need. The top's clock need rose from 459 to 675 pF
because the partition's tree came out about 0.4 ns longer at 125 MHz (section Speed grade), so
the top's balance put 992 delay cells on its early leaves, where release 1.4 had 240, and
those cells draw their charge at the edge too. Elsewhere the rows within reach hold far less than
the need, because the clock drivers' decap already fills most of the free sites beside the same
cells. Around the pass-through stations the rows within 20 um are nearly full. A partition
carries 942.6 pF in 28,081 cells against 2.31 nF needed, and the top carries 985.1 pF of its own
in 28,489 cells, so the die carries 4.76 nF. The charge that the decap doesn't hold comes through
the grid within the cycle and from the cells' own capacitance, which we don't count. Sign-off
checks the static drop alone, so the droop at the edge is not measured.


Scan and clock gating
---------------------

Every flop is a scan flop. The flops are swapped for their scan twins after the floorplan, and
the chains are stitched by location after global placement, each within one clock domain, with a
buffer at each chain's scan pin. No chain ends on a synchronizer's first stage, and the
floorplan check fails a chain of more than 330 flops.

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 16 30

   * - Level
     - Ports
     - Clock
     - Chains
     - Flops per chain
   * - partition
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - ``clk``
     - 12
     - 285 to 294 (3,519 flops)
   * - top
     - ``scan_in[52:48]``, ``scan_out[52:48]``
     - ``clk``
     - 5
     - 290 to 294
   * - top
     - ``scan_in[54:53]``, ``scan_out[54:53]``
     - ``rec_clk``
     - 2
     - 233 and 234

The top passes ``scan_in[12k+11:12k]`` and ``scan_out[12k+11:12k]`` to partition k. The chain
lengths are those stitched by ``make place-rle_part`` and ``make place-ornans_rle`` in clean run
c6.

Register groups that hold their value for many cycles are clock gated through ``clock_gate``,
whose test enable is ``scan_en``. A partition has 72 gates: one per transposer row and two more for
its output and descriptor, two for each engine stage from E1 to E5, one for the engine's tile flags
and one for the start and last of a kept record, four in the feed (its input registers, the band
number, the band's configuration and the row mask), one per queue entry, three for the queue's loss
sums, last-column band and overflow record, one for the queue's output, and two in the bank store.
The feed's input registers load only with a beat or a flush, since nothing reads them in between.
The top has 18: the group map, the error mask, the gap count, the error register's fields, its
count and its output, the landing registers of the four partitions' records and of the error
record, the FIFO's write and committed pointers, the four entries of the link buffer and the link
register. The I0 registers, feed stations, landed levels and flags and pass-through stations load
in most or all cycles and are not gated, and single flags keep a hold multiplexer.


Spare cells
-----------

Both levels carry spare cells, so that a functional change after tape-out can be made in the
metal layers alone. The spares stand in clusters, each built from a kit of cells: inverters,
buffers, NAND2, NOR2, AOI and OAI gates, MUX2 and scan flops of the one kind the design uses
(``sg13g2_sdfrbpq_1``), with free tie cells in the larger kits. Clusters stand on a regular grid
over each level's free area, and the top adds clusters beside the units where a change is most
likely. The configuration cluster holds six flops, and the error records get a cluster at each
end of their path, because such a change there was expected. Release 1.3 made one, the error
mask, with 23 of these spares (section Error mask), and release 1.4, which has the mask in the
RTL, has every spare of the plan in place again.

The spares are created right after the scan chains are stitched behind global placement. Each
spare's inputs are held by tie cells of its own (``spare_CLUSTER_hold_lo_N`` and
``spare_CLUSTER_hold_hi_N``), placed just ahead of it in its row, so that every tie net is a short
net of one spare and a change that takes a spare cuts only its own ties. Every input of a spare
gate is held low. Gates and ties are dont_touch, so that repair, buffer removal and resizing
leave them alone. The flops are not dont_touch, because the clock tree builder stops on a
dont_touch sink. Each spare flop is clocked by its cluster's clock, so that the tree balances it
with the other sinks and a flop taken by a change needs no new clock wiring. Its clock pin is its
only driven input. ``D``, ``SCD`` and ``SCE`` are held low and ``RESET_B`` high. The spare flops are on no scan chain, so a change that
uses one must stitch it into a chain itself.

A spare is named ``spare_CLUSTER_CELL_N``, where ``CELL`` is the kit's cell without its
``sg13g2_`` prefix and N counts from 0 in the cluster. A cluster's anchor is its grid point, or
the median position of its unit's instances at global placement, and its cells are placed in
rows of 30 um about the anchor before legalization. Every spare must lie within 60 um of its
cluster's anchor in x and in y. The later stages move a unit's own cells (the feed input's median
moved 130 um between global placement and the final layout of run p15), so in the final layout
a unit cluster's anchor is taken as the median of its spares, and it must lie within the same
distance of the box around its unit's instances. ``make check-spares`` holds each level's final
DEF to the tables below. A change that takes a spare renames it after its new function and lists
its spare name under Taken, so that the check holds the spares that are left.

We size each level at about 1% of its placed cells. The unit clusters get their kits first, and
the grid takes the rest.

Partition spares
~~~~~~~~~~~~~~~~

Run p11 placed 15,891 cells, so the partition gets about 159 spares. Its two unit clusters stand
beside the feed input (``u_feed_in``, which also takes the configuration) and the record queue,
28 spares. The grid has three columns 320 um apart and four rows 280 um apart, between the run
record macros and the banks, and each of its 12 clusters takes 11 spares, 132 in all. That gives
160 spares (1.01%), 16 of them flops, held by 172 tie cells (12 per grid cluster and 14 per unit
cluster).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Cell
     - grid
     - unit
   * - ``inv_1``
     - 2
     - 2
   * - ``buf_2``
     - 1
     - 1
   * - ``nand2_1``
     - 2
     - 2
   * - ``nor2_1``
     - 2
     - 2
   * - ``a21oi_1``
     - 1
     - 1
   * - ``o21ai_1``
     - 1
     - 1
   * - ``mux2_1``
     - 1
     - 1
   * - ``sdfrbpq_1``
     - 1
     - 2
   * - ``tiehi``
     - 0
     - 1
   * - ``tielo``
     - 0
     - 1
   * - total
     - 11
     - 14

.. list-table::
   :header-rows: 1
   :widths: 18 12 46 12 12

   * - Cluster
     - Kit
     - Anchor
     - Clock
     - Taken
   * - ``grid_1_1``
     - grid
     - (160, 310)
     - ``clk``
     - none
   * - ``grid_1_2``
     - grid
     - (160, 590)
     - ``clk``
     - none
   * - ``grid_1_3``
     - grid
     - (160, 870)
     - ``clk``
     - none
   * - ``grid_1_4``
     - grid
     - (160, 1150)
     - ``clk``
     - none
   * - ``grid_2_1``
     - grid
     - (480, 310)
     - ``clk``
     - none
   * - ``grid_2_2``
     - grid
     - (480, 590)
     - ``clk``
     - none
   * - ``grid_2_3``
     - grid
     - (480, 870)
     - ``clk``
     - none
   * - ``grid_2_4``
     - grid
     - (480, 1150)
     - ``clk``
     - none
   * - ``grid_3_1``
     - grid
     - (800, 310)
     - ``clk``
     - none
   * - ``grid_3_2``
     - grid
     - (800, 590)
     - ``clk``
     - none
   * - ``grid_3_3``
     - grid
     - (800, 870)
     - ``clk``
     - none
   * - ``grid_3_4``
     - grid
     - (800, 1150)
     - ``clk``
     - none
   * - ``feed``
     - unit
     - median of ``^u_feed_in\.``
     - ``clk``
     - none
   * - ``queue``
     - unit
     - median of ``^u_record_queue\.``
     - ``clk``
     - none

Top spares
~~~~~~~~~~

Run t19 placed 12,609 cells at the top, so the top gets about 126 spares. Its seven unit clusters
take 102: the ingress, the configuration registers (``gap_q``, ``group_map_q`` and the map
numbers), the error records on both sides (the error register in the ingress and its landing
register beside the arbiter), the arbiter's grant logic, and the FIFO's write and read control.
The FIFO's read side runs on ``rec_clk``, so its cluster's flops do too. The grid's remaining 24
spares stand as three gates at each of eight points, four columns 1,000 um apart along the
middle of the south strip (above the FIFO macros) and of the north strip, since the partitions
take the rest of the die. That gives 126 spares (1.00%), 18 of them flops, held by 130 tie cells
(3 per grid cluster, 14 per unit cluster and 22 for the configuration cluster).

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 22

   * - Cell
     - grid
     - unit
     - configuration
   * - ``inv_1``
     - 1
     - 2
     - 2
   * - ``buf_2``
     - 0
     - 1
     - 1
   * - ``nand2_1``
     - 1
     - 2
     - 2
   * - ``nor2_1``
     - 1
     - 2
     - 2
   * - ``a21oi_1``
     - 0
     - 1
     - 1
   * - ``o21ai_1``
     - 0
     - 1
     - 1
   * - ``mux2_1``
     - 0
     - 1
     - 1
   * - ``sdfrbpq_1``
     - 0
     - 2
     - 6
   * - ``tiehi``
     - 0
     - 1
     - 1
   * - ``tielo``
     - 0
     - 1
     - 1
   * - total
     - 3
     - 14
     - 18

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 12 12

   * - Cluster
     - Kit
     - Anchor
     - Clock
     - Taken
   * - ``grid_1_1``
     - grid
     - (500, 215)
     - ``clk``
     - none
   * - ``grid_1_2``
     - grid
     - (500, 1763)
     - ``clk``
     - none
   * - ``grid_2_1``
     - grid
     - (1500, 215)
     - ``clk``
     - none
   * - ``grid_2_2``
     - grid
     - (1500, 1763)
     - ``clk``
     - none
   * - ``grid_3_1``
     - grid
     - (2500, 215)
     - ``clk``
     - none
   * - ``grid_3_2``
     - grid
     - (2500, 1763)
     - ``clk``
     - none
   * - ``grid_4_1``
     - grid
     - (3500, 215)
     - ``clk``
     - none
   * - ``grid_4_2``
     - grid
     - (3500, 1763)
     - ``clk``
     - none
   * - ``ingress``
     - unit
     - median of ``^u_fail_ingress\.sample_``
     - ``clk``
     - none
   * - ``configuration``
     - configuration
     - median of ``^u_fail_ingress\.(gap|group_map|next_map|open_map)_q``
     - ``clk``
     - none
   * - ``error_records``
     - unit
     - median of ``^u_fail_ingress\.(hold|send)_``
     - ``clk``
     - none
   * - ``error_landing``
     - unit
     - median of ``^u_record_arbiter\.(landing_error|error_)``
     - ``clk``
     - none
   * - ``arbiter``
     - unit
     - median of ``^u_record_arbiter\.(priority|record_grant|room|fifo_flight|run_history|overflow_history)_q``
     - ``clk``
     - none
   * - ``fifo_write``
     - unit
     - median of ``^u_record_fifo\.u_write\.``
     - ``clk``
     - none
   * - ``fifo_read``
     - unit
     - median of ``^u_record_fifo\.u_read\.``
     - ``rec_clk``
     - none



Port budgets
------------

Top-level ports are driven by sg13g2_buf_2 and loaded with 20 fF. Budgets count from the mean
clock arrival at the registers. The inside budget below is the period less the outside delay and
the setup uncertainty, before the flop's setup or clock-to-output. On ``clk`` it is given at 8.000 ns,
with the figure at 8.695 ns in parentheses.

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
     - 4.24 ns (4.93 ns)
   * - west pass-through
     - ``exp_in``
     - ``clk``
     - 4.35 ns in
     - 3.39 ns (4.08 ns)
   * - east pass-through
     - ``exp_out``
     - ``clk``
     - 4.35 ns out
     - 3.39 ns (4.08 ns)
   * - south link
     - ``link_valid``, ``link_data``, ``link_ready``
     - ``rec_clk``
     - 4.5 ns in and out
     - 5.20 ns
   * - test ports, mode func
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` of the ``clk`` chains
     - ``clk``
     - 3.5 ns
     - 4.24 ns (4.93 ns)
   * - test ports, mode func
     - ``scan_in[54:53]``, ``scan_out[54:53]``
     - ``rec_clk``
     - 3.5 ns
     - 6.20 ns
   * - every port, mode shift
     - all
     - 40 ns
     - 25% of the period
     - 28.8 ns

Minimum outside delays are 0. Resets are asynchronous inputs, bounded as in section Clocks,
modes and resets.

The top has 359 input and 264 output pins (623 in all). The partition has 89 inputs and 81
outputs (170). Its ``clk``, ``rst_n``, ``feed_*`` and ``cfg_*`` pins are on its north edge, and
its ``record_*``, ``record_grant*``, ``stop`` and test pins on its south edge.

Every partition port is registered on both sides, so each crossing is a flop-to-flop path with
one boundary. The partition's ``rst_n`` comes from the top's reset synchronizer and is timed like
the feed, with recovery and removal at the clears. The partition started with 60% of the period
outside on every port. Each interface now has its own budget, set from flat timing
(``make flat-timing`` on runs t11 and p6 at 8.695 ns). The partition keeps its worst delay with
at least 0.75 ns to spare, the outside max is the rest rounded down to 5% of the period, and the
top must fit into it. No interface goes below the first 60%, which the partition's sign-off
configuration keeps as the loosest budget of any port. The budgets were set at 8.695 ns and kept as
shares at 125 MHz, where release 1.4's layouts (runs p22 and t39) leave the partition 0.275 ns on
the north feed, 0.498 ns on the reset and 0.653 ns on the south records.

Both sides are counted from the mean clock arrival at the copy's own flops, midway between early
and late, with macros and clock gates left out. The partition's constraints count their port
delays from the same point. The copy's ``clk`` pin is reached 1.75 ns earlier at the slow corner
and 0.71 ns earlier at the fast one (the partition's insertion delay), so a budget counted from
the pin would give that time to the top. For setup, the top side of an input is its arrival at
the partition pin, and the partition side is the rest of the flat path up to the period, less
the setup uncertainty. An output is split the other way round. So the top's share is the outside
max, and the partition's share is the period less the outside max and the setup uncertainty
(0.261 ns), as in the partition's own timing.

For hold, the outside min is the time at the pin, from the mean clock arrival, before which an
input does not change. It is the top's earliest change rounded down to 0.05 ns, and 0 where that
change comes later than the mean clock arrival. The partition must then hold its inputs from
that time on, with the hold uncertainty counted on its side. Outputs have an outside min of 0,
so the partition's outputs must not change before the mean clock arrival plus the hold
uncertainty, and the top must not need them for longer than that.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 16 20 5 8 9 10 10 10 8 10

   * - Interface
     - Ports
     - Dir
     - Top side (ns)
     - Partition side (ns)
     - Outside max, func at 8.000 ns
     - Setup margins (ns)
     - Outside max, shift at 40 ns
     - Outside min (ns)
     - Hold margins (ns)
   * - north feed and configuration
     - ``feed_*``, ``cfg_*``
     - in
     - 0.890
     - 1.464
     - 75% (6.000 ns)
     - 5.110, 0.275
     - 25% (10.000 ns)
     - 0.000
     - 0.074, 0.116
   * - reset
     - ``rst_n``
     - in
     - 2.809
     - 2.441
     - 60% (4.800 ns)
     - 1.991, 0.498
     - 25% (10.000 ns)
     - 0.000
     - 0.827, 0.200
   * - south records and levels
     - ``record_valid``, ``record_data``, ``record_level``, ``record_overflow``
     - out
     - 1.263
     - 1.486
     - 70% (5.600 ns)
     - 4.337, 0.653
     - 25% (10.000 ns)
     - 0.000
     - 0.036, 0.106
   * - grants and stop
     - ``record_grant``, ``record_grant_overflow``, ``stop``
     - in
     - 2.260
     - 0.578
     - 75% (6.000 ns)
     - 3.740, 1.161
     - 25% (10.000 ns)
     - 0.000
     - 0.264, 0.047
   * - scan inputs
     - ``scan_en``, ``scan_in``
     - in
     - 4.017
     - 1.379
     - 70% (5.600 ns)
     - 1.583, 0.760
     - 40% (16.000 ns)
     - -0.050
     - 0.036, 0.118
   * - scan outputs
     - ``scan_out``
     - out
     - 4.613
     - 1.316
     - 70% (5.600 ns)
     - 0.987, 0.823
     - 40% (16.000 ns)
     - 0.000
     - 0.281, 0.166

The sides are the worst over the four copies and both corners in mode func, and the margins
(top first) are those left to each side against its share. They were measured on release 1.4's
layouts (runs p22 and t39) at 8.000 ns, by ``make port-budgets`` at commit 62ecea2 on the
timing outputs of each level's sign-off. At 8.695 ns the same sides leave larger setup margins,
the smallest being the partition's 0.449 ns on the north feed, and the same hold margins.
The top side of a scan path holds the top's own scan port budget of 3.5 ns outside the die. In
mode shift every interface keeps a quarter of 40 ns, except the scan pins. There the top's scan
ports already take a quarter of the period, and the top side reaches 11.72 ns at the partition's
scan inputs (``scan_en`` through its buffer tree) and 10.42 ns at its scan outputs, so these pins
give the outside 40%. Also in mode shift, ``rst_n`` comes straight from the top's ``rst_n`` pin
through the synchronizer's bypass. The top bounds that path with ``set_max_delay`` rather than
the clock, so it has no sides to split.

``make port-budgets`` reads the boundary report of the last flat run, which holds the worst setup
and hold path through every port of each copy in both modes at both corners. It fails where the
top side or the partition side of a path exceeds its share, and where the partition's
constraints or its sign-off configuration give an interface another budget than this table.
The budgets are the percentages, at either speed grade. The check takes the period of ``clk``
from ``MAIN_PERIOD_NS`` (8.000 ns unless given, as in the table's figures in ns), and
``make signoff`` runs it again at 8.695 ns on a flat run of its own.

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
     - about 1,000 um
     - 8.000 - 4.35 - 0.261 = 3.39 ns less setup
   * - middle
     - station A to station B
     - about 2,000 um
     - 8.000 - 0.261 = 7.74 ns less clock-to-output and setup
   * - output
     - station B to east pins
     - about 1,000 um
     - 3.39 ns less clock-to-output

Station A stands at a quarter of the die's width and station B at three quarters, both in the
north strip. The 1:2:1 spacing matches the budgets, so each segment has about 3.3 to 3.7 ns per
millimetre and the repeaters are spread evenly. Repeated Metal5 is far faster than that. The bus
plan records each bit's width, layers, stations and repeaters with the flat slack at every
station.


Bus plan
--------

Every long connection of the top is planned as a bus. The plan gives each bus its width, the
layers it may use in each direction, its stations with the region each of them stands in, and
the longest distance that one driver may carry it. ``make bus-plan`` reads the three tables of
this section, holds the routed top and the flat timing run to them, and writes the comparison
into the document Bus plan check. It fails on a row that is missing or that it cannot read.

The top routes horizontally on Metal3 and Metal5 and vertically on Metal2 and Metal4. A
partition owns Metal1 to Metal5, so TopMetal1 is the only layer on which a top net may cross
one. Its tracks are 2.28 um apart and its via stacks block the layers below, so we keep them for
the nets that must go between the strips: the error records, the scan chains and the test
controls. Every other bus stays within its strip and never uses TopMetal1. Metal1 is left to
the cells, and TopMetal2 carries power only. The router may lift a wire onto another layer for
no more than that layer's track pitch, to cross a wire or to break an antenna. Such a bridge is
not counted as routing on that layer, and the check lists the bridges apart. Ahead of global routing
the top's flow puts an antenna diode at each partition input and beside each gate that a
partition output or a top input port drives, so that the router's antenna repair has no long wire
to lift. Without the diodes at the input ports, clean run c8 lifted 7.2 um of ``fail_data[58]``
onto TopMetal1, since the hold repair had left its first cell 190 um from the pin.

On Metal3 to Metal5 the flat run's slow extraction gives about 0.22 fF and 1.1 ohm per um. A
buffer of drive 2 turns 0.22 pF into a 0.69 ns edge at the slow corner, 9% of the 8.000 ns
period, and the wire adds about 0.12 ns. A bus within a strip therefore gets a repeater at least
every 1,000 um. The top's layout flow repeats every data net once the clock tree is built, ahead
of the timing repair, at 900 um of wire at most and to a 0.7 ns edge, a tenth inside these
figures to leave room for what placement and routing add, and the repair may not take those
repeaters out again. The pass-through's repeaters are then spread evenly between its stations. In
run t14, 125 of its 144 bits have a buffer about 140 um past station A and three repeaters on the
2,000 um to station B, 370 to 640 um apart for nine bits in ten and never over 760 um. The
channels have no rows, so a bus
that goes from one strip to the other can only be repeated within the strips, and crosses the
partitions' height of 1,406 um in one span. Such a bus may run 2,000 um, about the die's height,
between repeaters, and a driver of drive 4 keeps the 0.44 pF of that span to the same 0.7 ns
edge. The spacing of a net is the longest distance (x plus y) from its driver to a load that
belongs to the bus.

.. list-table::
   :header-rows: 1
   :widths: 14 7 31 14 18 16

   * - Bus
     - Width
     - From, to
     - Horizontal layers
     - Vertical layers
     - Repeater spacing (um)
   * - pass-through
     - 144
     - ``exp_in`` on the west edge through stations A and B to ``exp_out`` on the east edge
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - fail ingress
     - 153
     - ``fail_*`` on the north edge to stage I0
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - feed 0
     - 71
     - descrambler through feed station 0 to the feed pins of ``u_part0``
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - feed 1
     - 71
     - descrambler through feed station 1 to the feed pins of ``u_part1``
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - feed 2
     - 71
     - descrambler through feed station 2 to the feed pins of ``u_part2``
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - feed 3
     - 71
     - descrambler through feed station 3 to the feed pins of ``u_part3``
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - record return 0
     - 69
     - record pins of ``u_part0`` to its landing registers
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - record return 1
     - 69
     - record pins of ``u_part1`` to its landing registers
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - record return 2
     - 69
     - record pins of ``u_part2`` to its landing registers
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - record return 3
     - 69
     - record pins of ``u_part3`` to its landing registers
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - grants and stop
     - 9
     - arbiter's grant registers and the FIFO's stop register to every partition
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - error records
     - 54
     - ingress error register down the centre channel to the arbiter, and its grant back
     - Metal3, Metal5
     - Metal2, Metal4, TopMetal1
     - 2,000
   * - FIFO write
     - 64
     - landing registers through the arbiter's select to the FIFO's write registers
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - FIFO read
     - 64
     - FIFO's read registers at the macros to the read side's buffer
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - link
     - 66
     - link registers of the read side to the south pins, and ``link_ready`` back
     - Metal3, Metal5
     - Metal2, Metal4
     - 1,000
   * - scan chains
     - 110
     - ``scan_in`` and ``scan_out`` on the south edge to the ends of every chain
     - Metal3, Metal5
     - Metal2, Metal4, TopMetal1
     - 2,000
   * - test controls
     - 2
     - ``scan_en`` and ``test_mode`` to every flop, clock gate and reset synchronizer
     - Metal3, Metal5
     - Metal2, Metal4, TopMetal1
     - 2,000

The width counts the drivers of a bus's bits. The error records have 54, because the record's
kind and its empty fields are constants at the landing register.

A station is a group of registers or pins that a bus meets through repeaters alone. A station
reached through logic is met only through gates, so its bits are not counted. A register belongs
to the first station of its bus whose name matches. A station named by an instance (such as
``u_feed_station0``) takes every register inside it, and ``*`` matches any part of a name. A
region is one of the register regions that ``flow/floorplan.py`` places (such as
``exp_station_a``), a strip, channel or partition of the routed top, or corners in um. Regions
joined by "or" are alternatives. The north strip reaches from the partitions' north edge to the
die's, and the south strip from the die's south edge to the partitions. The west, centre and
east channels lie between partitions 0 and 1, 1 and 2, and 2 and 3, and partition k is the
outline of ``u_partk``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 32

   * - Bus
     - Station
     - Bits
     - Region
   * - pass-through
     - ``exp_in`` pins
     - 144
     - north strip
   * - pass-through
     - ``u_exp_station_a``
     - 144
     - ``exp_station_a``
   * - pass-through
     - ``u_exp_station_b``
     - 144
     - ``exp_station_b``
   * - pass-through
     - ``exp_out`` pins
     - 144
     - north strip
   * - fail ingress
     - ``fail_*`` pins
     - 153
     - north strip
   * - fail ingress
     - ``u_fail_ingress``
     - 153
     - ``ingress``
   * - feed 0
     - ``u_fail_ingress``
     - through logic
     - ``ingress``
   * - feed 0
     - ``u_feed_station0``
     - 71
     - ``feed_station0``
   * - feed 0
     - ``u_part0/u_feed_in``
     - 71
     - partition 0
   * - feed 1
     - ``u_fail_ingress``
     - through logic
     - ``ingress``
   * - feed 1
     - ``u_feed_station1``
     - 71
     - ``feed_station1``
   * - feed 1
     - ``u_part1/u_feed_in``
     - 71
     - partition 1
   * - feed 2
     - ``u_fail_ingress``
     - through logic
     - ``ingress``
   * - feed 2
     - ``u_feed_station2``
     - 71
     - ``feed_station2``
   * - feed 2
     - ``u_part2/u_feed_in``
     - 71
     - partition 2
   * - feed 3
     - ``u_fail_ingress``
     - through logic
     - ``ingress``
   * - feed 3
     - ``u_feed_station3``
     - 71
     - ``feed_station3``
   * - feed 3
     - ``u_part3/u_feed_in``
     - 71
     - partition 3
   * - record return 0
     - ``u_part0/u_record_queue``
     - 69
     - partition 0
   * - record return 0
     - ``u_record_arbiter.landing_*``
     - 69
     - ``landing0``
   * - record return 1
     - ``u_part1/u_record_queue``
     - 69
     - partition 1
   * - record return 1
     - ``u_record_arbiter.landing_*``
     - 69
     - ``landing1``
   * - record return 2
     - ``u_part2/u_record_queue``
     - 69
     - partition 2
   * - record return 2
     - ``u_record_arbiter.landing_*``
     - 69
     - ``landing2``
   * - record return 3
     - ``u_part3/u_record_queue``
     - 69
     - partition 3
   * - record return 3
     - ``u_record_arbiter.landing_*``
     - 69
     - ``landing3``
   * - grants and stop
     - ``u_record_arbiter.record_grant*``
     - 8
     - ``arbiter``
   * - grants and stop
     - ``u_record_arbiter.*_history_q``
     - 8
     - ``arbiter``
   * - grants and stop
     - ``u_record_fifo.u_write.stop_q``
     - 1
     - ``arbiter``
   * - grants and stop
     - ``u_part0/u_record_queue``
     - 3
     - partition 0
   * - grants and stop
     - ``u_part1/u_record_queue``
     - 3
     - partition 1
   * - grants and stop
     - ``u_part2/u_record_queue``
     - 3
     - partition 2
   * - grants and stop
     - ``u_part3/u_record_queue``
     - 3
     - partition 3
   * - error records
     - ``u_fail_ingress``
     - 54
     - ``ingress``
   * - error records
     - ``u_record_arbiter``
     - 55
     - ``arbiter``
   * - FIFO write
     - ``u_record_arbiter.landing_*``
     - through logic
     - ``landing0`` or ``landing1`` or ``landing2`` or ``landing3`` or ``arbiter``
   * - FIFO write
     - ``u_record_fifo.u_sram_*``
     - 64
     - ``sram_2P_256x32_0`` or ``sram_2P_256x32_1``
   * - FIFO read
     - ``u_record_fifo.u_sram_*``
     - 64
     - ``sram_2P_256x32_0`` or ``sram_2P_256x32_1``
   * - FIFO read
     - ``u_record_fifo.u_read``
     - 256
     - ``fifo_read``
   * - link
     - ``u_record_fifo.u_read.link_*``
     - 65
     - ``fifo_read``
   * - link
     - ``u_record_fifo.u_read``
     - through logic
     - ``fifo_read``
   * - link
     - ``link_*`` pins
     - 66
     - south strip
   * - scan chains
     - ``scan_*`` pins
     - 110
     - south strip
   * - scan chains
     - ``u_part0``
     - 24
     - partition 0
   * - scan chains
     - ``u_part1``
     - 24
     - partition 1
   * - scan chains
     - ``u_part2``
     - 24
     - partition 2
   * - scan chains
     - ``u_part3``
     - 24
     - partition 3
   * - scan chains
     - ``*``
     - 14
     - north strip or south strip
   * - test controls
     - none
     - 0
     - none

The test controls have no station. A scan chain's ends are met at their scan input or output,
where the flat run gives no slack, so the chains are judged at their pins. The flop count of the
pass-through is checked on every bit, and the stop loop is the one of section FIFO headroom and
stop level.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Bus
     - Path
     - Flops
   * - pass-through
     - each bit
     - 2
   * - grants and stop
     - stop loop
     - at most 7


Verification
------------

Both levels are verified against the reference model in ``model/rle_model.py``, which follows the
Ornans-RLE interface document beat by beat. The model writes each bench's stimulus and expected
records into ``tests/cases/``, and a bench reads them and checks every record it receives.
Sign-off's bench, coverage and mutants checks run the benches in Verilator, and they run in the
simulator as well.

The top's testbench ``tb/ornans_rle_tb.sv`` drives the fail stream, both resets and the link, and
its twelve runs (cases from ``model/gen_cases.py``) are those that the design review document
names for its cases. It is the bench of the top's sign-off.

The partition has a bench of its own, ``tb/rle_part_tb.sv``, because a hardened block is verified
at its own boundary and some faults can only be seen there. For example, a flush that reaches a
partition with no map open must be ignored, but the top never sends one. The bench drives the
ports of the interface document's section Partition ports as the top would, and also as the top
never does where the interface still defines the outcome:

* Beats come from consecutive rows in order, with ``feed_first`` on a map's first beat, and a
  map starts at least MIN_GAP cycles after the previous flush. Idle cycles carry random data on
  ``feed_*`` and ``cfg_*``.
* Grants come at a rate set by the case, never on an empty queue or on a record already
  granted, never both in one cycle, and no run or dense grant while ``stop`` is high. Overflow
  records go first, as at the top's arbiter, or mix with the queued records at random.
* ``stop`` is held over whole bands, raised in mid-band or toggled.
* ``rst_n`` falls between two edges and rises just after one, as the top's synchronizer drives
  it, and random grants are driven while it is low.
* ``scan_en`` and ``scan_in`` stay at 0.

Its cases come from ``model/gen_part_cases.py``, which builds the bands from the feed as the
interface's section Bands gives them and runs them through the model's run engine. It also marks
the bands that ``stop`` surely made overflow bands (high from the band's last write until well
after its read-out) and those it may have. ``model/test_part_model.py`` compares these bands'
records with those of the whole model and holds the committed cases to the generator.

.. list-table:: Checks of the partition bench
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - records
     - Run and dense records arrive in the model's order, as a subsequence of its records. No
       record of a map started before a reset arrives after the reset.
   * - grants
     - ``record_valid`` is high for exactly one cycle, two edges after each grant, with a run or
       dense record for ``record_grant`` and an overflow record for ``record_grant_overflow``.
       The grants and the records received are equal in number.
   * - queue level
     - ``record_level`` never exceeds 16, falls by one for a granted record and rises by at most
       three in a cycle.
   * - lost records
     - Every missing record lies in an overflow record's range. Each overflow record counts
       exactly the records missing from the bands after the previous record's last band up to
       its own (no more than that before a reset), unless its count saturates.
   * - overflow records
     - Their maps ran since the last reset, and each ends after the one before it at a band
       that was processed. Each starts at the band that made it or at the lowest start band of
       a record it lost in its first map. A record with a count of 0 starts and ends at bands
       that may have been processed under ``stop``. A band processed with ``stop`` high
       throughout is reported.
   * - reset
     - All outputs are 0 while ``rst_n`` is low, and grants given then return nothing.
   * - end
     - After the drain the queue is empty and no overflow record waits. A watchdog ends a run
       that hangs.

.. list-table:: Runs of the partition bench
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Cases
   * - ``part_workload``
     - one beat every cycle for 16 bands with sparse fails and long runs, every grant at once;
       gives the figure ``fail_bits_per_cycle``, 32 for the partition's share of a beat
   * - ``part_random``, seeds 1 to 3
     - four random maps each, with gaps changed in mid-map, dense columns, maps near the top of
       the row range, grant rates down to none and short ``stop`` pulses. Seed 2 loses records,
       and seed 3 resets in mid-map and starts the next map in the first cycle after the release.
   * - ``part_gaps``
     - every gap against every distance, gaps changed on and right after a band's first beat,
       carried runs at a lowered gap, columns closing one to six runs with and without a
       carried run, an empty last band 600 cycles after a complete band, a map of one row at
       offset 31, and a map at the top of the row range cut in mid-row
   * - ``part_overflow``
     - clusters under slow grants, twelve heavy bands without a grant (the lost count
       saturates), one overflow record over three stalled maps granted while the next map's
       first band passes the queue, a first band lowered by a carried run but not by a later
       map, drops at the top of the row range, and overflow grants while new bands update the
       record
   * - ``part_stop``
     - ``stop`` through whole bands with nothing lost, in mid-band, and toggling every few rows,
       and a heavy band under ``stop`` whose overflow records are granted under ``stop``
   * - ``part_reset``
     - ``rst_n`` in mid-row with records queued and an overflow record waiting, beats and a
       flush during reset, a map's first beat in the first cycle after each release, a reset of
       one cycle during a read-out and one right after a flush, and flushes with no map open,
       under ``stop`` and with a map number that never runs
   * - ``part_patterns``
     - 16 bands of random columns closing one to six runs each at every gap, in a third of the
       columns so that nothing is lost
   * - ``part_map_edges``
     - a reset while the engine is half through a band whose columns hold open runs and gap
       tails, the next map in the first cycle after the release with no fail in those columns
       until the next band's row 0, a map starting in mid-band after a map whose empty last band
       closed open runs, and one edge pattern in consecutive maps at gaps 4, 15 and 0. Then a
       map that leaves runs open at band 0's row 31 and ends by a reset or a flush, followed by
       a map at row 0 in which those columns pass band 0 while a neighbour in the tile keeps a
       run open, so that band 1 reads them.
   * - ``part_band_edges``
     - runs ending in row 31 and in rows 31 - gap to 30, followed by a band without a fail, a fail
       at row 0, or a run to the next band's row 31. Dense columns with and without a carried
       run, with their last run open, in two bands in a row and in the last band. Bank words that
       turn zero in the same bank two bands later or in the other bank during the read-out, tiles
       that never fail and a band without a fail. Carried runs in columns 0, 1, 3, 4 and 31 of
       every second tile, with bands back to back and 1 to 5 cycles apart.
   * - ``part_stop_records``
     - ``stop`` over two bands with the queue full, so that columns closing carried runs, opening
       runs and keeping them open lose their records, then released in the third band, where
       the columns that lost every record close their open runs. Then ``stop`` over a map's
       empty last band and the next map's first band.

The last three runs hold the cases in which a column's record or a bank word could matter
although the column has no fail in the band or the word is zero. They are written so that a
partition that skips record or bank accesses it still needs gives a wrong or missing record.

The twelve runs take about 6 s of simulation together in sign-off's bench check. Their coverage
and mutant figures are recorded in ``runs/mutants.rst``.

Access rules
~~~~~~~~~~~~

The power measures of release 1.4 skip memory accesses and register loads that nothing needs,
and a bench that checks outputs cannot tell when one of them comes back. Sign-off's mutants check
showed this in clean run c7, where mutants that read the record macros between bands, write the
512 x 32 macro in every cycle or load the feed's input registers in every cycle all survived.
We therefore hold every SRAM port and every clock gate of both levels to the rule below, which
says when the access is needed. A rule names only pins, the signals between the units of section
Data flow and pipeline, and the ports of the SRAM wrappers and clock gates, so that it holds
through a change inside a unit. Where the exact need depends on a unit's own state (an error at
I1, a dropped record in the queue) the rule gives the event that every needed access comes with.
A row that names registers stands for the enable of their clock gate. Stage Ek holds the column
that was at E0 k cycles before, and P0 and I0 hold what the pins carried at the edge before.

.. list-table:: Access rules of the partition
   :header-rows: 1
   :widths: 34 66

   * - Access
     - When it is needed
   * - any SRAM macro port (memory enable, and the read or write enable of a bank)
     - in the cycle after its wrapper's port asked for that access
   * - bank write
     - a beat is at P0, and only one bank takes it
   * - bank read
     - a band handed to the read-out still has words to read (512 each), one bank at a time
   * - record macro reads and writes
     - as the table of section Record macro access gives them. A read names the column at E0, a
       write the column at E5, and the 512 x 32 macro is written only with the 512 x 16 macro
       of the same column, its open bit set.
   * - feed input registers
     - the pins carry a beat or a flush
   * - feed band number
     - a band opens at P0, or a flush there makes an empty last band
   * - feed band configuration
     - a band opens at P0
   * - feed row mask
     - a band opens at P0, or beat 15 of a row is there
   * - pending band of the bank store
     - a band is handed over while a read-out runs
   * - band being read
     - a read-out starts, so word 0 is read in the next cycle
   * - transposer rows (32 gates)
     - a word enters, or a column leaves in the next cycle
   * - transposer output register
     - a column leaves in the next cycle
   * - transposer descriptor
     - column 0 of a band leaves in the next cycle
   * - column registers of Ek (E1 to E5)
     - a column is at E(k-1)
   * - band registers of Ek (E1 to E5)
     - column 0 of a band is at E(k-1)
   * - tile flags
     - the last column of a tile is at E4
   * - start and last of the kept record
     - the next cycle writes a record at E5 that stays open
   * - queue entries (16 gates)
     - no more entries load than the engine hands records to the queue in that cycle
   * - queue loss sums
     - column 0 of a band reaches the queue, or the records offered exceed the room that
       ``record_level`` leaves (a record may be dropped)
   * - queue band of the last column
     - a column reaches the queue
   * - overflow record
     - column 511 of a band reached the queue in the cycle before, and the band may have dropped
       a record or its registered ``stop`` was high at one of its columns
   * - queue output register
     - ``record_valid`` is high in the next cycle

.. list-table:: Access rules of the top
   :header-rows: 1
   :widths: 34 66

   * - Access
     - When it is needed
   * - FIFO write, both macros together
     - a landing register holds a record, that is a partition's ``record_valid`` or the error
       register's valid was high in the cycle before
   * - group map
     - a packet of select 0 is at I0
   * - error mask
     - a packet of select 4 is at I0
   * - gap count
     - a flush packet is at I0 or was there within the last MIN_GAP - 1 = 1,099 cycles
   * - fields and count of the waiting error record
     - a beat or packet is at I0
   * - error output register
     - the error record leaves in the next cycle
   * - landing register of partition k, and of the error record
     - partition k's ``record_valid``, or the error register's valid, is high
   * - FIFO write pointer
     - a record is written into the FIFO
   * - committed read pointer (``rec_clk``)
     - a record moves on the link (``link_valid`` and ``link_ready``)
   * - link buffer entries (``rec_clk``, 4 gates)
     - a word read from the FIFO reaches the read side's output register, three ``rec_clk``
       edges after its read request, and only one entry takes it
   * - link register (``rec_clk``)
     - ``link_valid`` is low or its record moves, and ``link_valid`` is high in the next cycle

The FIFO's read port is held only to the first row. Every rule is checked in a cycle in which
the domain's reset has been high since the edge before, so a reset between two edges never counts
against an access.

Tests beside the sign-off benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sign-off benches have the twelve runs that sign-off allows, and their cases are locked, so
the tests below run outside sign-off's checks. Each builds its bench in Verilator with the same
options as sign-off's bench check, with the kit's SRAM models and a model of the latch clock gate
(``tests/models/clock_gate_cell.sv``), at the main clock period of the design description
(``scripts/own_bench.py``). CI runs all five, the first three in about two and a half minutes
and the directed ones in about a minute.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Test
   * - ``make own-cases``
     - the top's bench on cases of our own from ``model/gen_cases.py``. Case
       ``high_band_loss`` makes partition 3 lose records in band 256, where 24 adjacent columns
       close three runs each with the link ready, and in bands 300 to 303, which pass the engine
       under ``stop`` with the link stalled. Every overflow record of partition 3 then ends at a
       band whose number has bit 8 set, which no locked case does. Case
       ``record_reset_partial_link`` pulses ``rec_rst_n`` 15 times, for 2 to 150 cycles, while
       random fails keep the FIFO filled and ``link_ready`` is high in 30 to 70% of the cycles
       before and after each pulse. Each pulse then finds the link buffer's pointers at another
       entry, and after release the records read again from the committed pointer must leave
       the buffer in order. Case ``fifo_last_entry`` fills the FIFO with run records while the
       link is stalled, in 16 maps whose runs start at column 240 to 270 of every partition, so
       that in some maps the band's overflow records meet the last run grants and one takes the
       FIFO's last entry. A reset of ``rec_clk`` alone then makes the read side fetch the oldest
       record again, which a write into the full FIFO would have overwritten.
   * - ``make access-check``
     - the checkers of ``tests/access/``, bound into the SRAM wrappers, ``rle_part`` and
       ``ornans_rle`` with ``bind``, on every run of both benches and on our own cases. A checker
       fails the run with ``$error`` at the first access that breaks its rule in the tables
       above, and prints at the end how many accesses it saw.
   * - ``make mutant-tests``
     - the mutants that sign-off's draw of clean run c7 left alive, each a patch in
       ``tests/cases/mutants/`` applied to a copy of the RTL. Each must fail the test made for
       it with that test's message, while the clean RTL passes both tests. Two faults reported
       from outside that draw are kept there too: the link buffer's tail pointer left out of
       the read side's reset, and the arbiter's count of grants in flight started at all ones.
   * - ``make directed-tests``
     - the directed benches of ``tests/directed/``, for rules that the sign-off benches can't
       drive, because they name a map by its number and move the reset pins only on clock
       edges. ``rle_part_repeated_map_tb`` feeds two maps numbered 5 (band 100, then band 3)
       into a full queue at ``RUNS_PER_BAND`` 3, 2 and 1, and the one overflow record must
       cover both, from map 5 band 100 to map 5 band 3 with 104 records lost.
       ``ornans_rle_power_on_reset_tb`` holds 32 records in the FIFO and five on the read side
       with ``link_ready`` low, then overlaps the reset pins for 2 ns, with ``rst_n`` long,
       ``rec_rst_n`` long, or both between clock edges. No old record may reach the link
       after that, and the 128 run records of the next map must.
   * - ``make directed-tests-unmended``
     - each directed bench on a copy of the RTL without the fix it covers, a patch in
       ``tests/cases/unmended/``, where it must fail with its own message. The run with
       ``rec_rst_n`` long is left out, because that reset clears the read side by itself and
       the run passes on the copy too.


Power
-----

Release 1.3 signed off at 137.75 mW on the bench's workload: 19.88 mW in the top's own cells and
29.47 mW in each of the four partitions (clean run c5 at c92d4a9, typical corner, 115 MHz).
Release 1.4 reads the run engine's record macros only where a record can matter, gates the clocks
of registers that hold their value, and drives the two-port macros so that power analysis counts
their accesses as they are. Sign-off gives it 96.28 mW, 19.52 mW per partition and 18.19 mW in
the top's own cells (clean run c6, commit 3ac225c), against the specification's goals of 22.0 mW
per partition and 110 mW for the top with its partitions. This section first breaks down release
1.3, then gives each measure with its cost and what it saved.

The tables split sign-off's figures by level with ``scripts/power_breakdown.py``, which reads
sign-off's per-instance power table with the routed netlist and the activity of the same run.

Clock network cells are found by tracing from the clock ports through buffers, inverters, delay
cells and clock gates to the register and macro clock pins. A register belongs to the unit of its
instance name. A combinational cell has a flat name, so it is split over the units as its loads
are: a register or SRAM input counts for its own unit, a combinational load passes on its own
split, and an output port counts as "ports". Fill, decap, tie and antenna cells take 0.02 mW per
level and are left out of the tables.

Partition in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: rle_part, run c5 at c92d4a9 (mW)
   :header-rows: 1
   :widths: 40 12 12 12

   * - Part
     - Flops
     - Registers
     - Combinational
   * - ``u_transposer``
     - 1,139
     - 4.411
     - 0.043
   * - ``u_run_engine``
     - 800
     - 2.770
     - 0.023
   * - ``u_band_store``
     - 308
     - 0.934
     - 0.022
   * - ``u_record_queue``
     - 1,119
     - 0.809
     - 0.065
   * - ``u_feed_in``
     - 134
     - 0.705
     - 0.035
   * - ports and spare cells
     -
     -
     - 0.166
   * - clock tree buffers and inverters
     -
     - 5.094
     -
   * - clock gates (63)
     -
     - 0.201
     -
   * - SRAM macros
     -
     - 14.168
     -

Register power is almost all clock-pin energy, since the workload's data hardly toggles. Of the
3,500 flops, 2,905 sit behind a clock gate and take 6.64 mW, most of it in the transposer, whose
row gates are open whenever words stream. The other 595 flops run free and take 2.99 mW.

.. list-table:: SRAM macros of the partition, run c5 at c92d4a9
   :header-rows: 1
   :widths: 34 12 16 16 22

   * - Instance
     - Sign-off (mW)
     - Port use per cycle
     - Energy per edge (pJ)
     - Estimate as driven (mW)
   * - ``u_run_engine.u_record_low``
     - 6.008
     - A read 0.815, B write 0.815
     - 36.01 read, 42.32 write
     - 3.38 + 3.97
   * - ``u_run_engine.u_record_high``
     - 3.308
     - A read 0.815, B write 0.815
     - 19.57 read, 23.47 write
     - 1.84 + 2.20
   * - ``u_band_store.gen_bank[0].u_bank``
     - 2.302
     - read 0.384, write 0.384
     - 36.01 read, 42.32 write
     - 1.59 + 1.87
   * - ``u_band_store.gen_bank[1].u_bank``
     - 2.550
     - read 0.432, write 0.384
     - 36.01 read, 42.32 write
     - 1.79 + 1.87

The energies are the typical SRAM Liberty's clock-edge values, so the last column is an estimate.
With the memory enable high, an edge costs 36.0 pJ for a read, 42.3 pJ for a write and 47.6 pJ
for both (512 x 32 words), against 0.32 to 1.22 pJ with the enable low and read or write enable
high, and nothing with all three low. The bit mask and data pins cost only 0.05 to 0.12 pJ per
toggle of the pin, and no clock-edge entry depends on them, so in this model neither the mask
nor the data values change the energy of a write.

The sign-off power run weighs each clock-edge entry with the product of the enable pins' own
probabilities, as if they were independent. The wrappers drive them together (the record ports
tie MEN to REN or WEN, and a bank's MEN is its REN or WEN, never both), so the sign-off figures
count an enabled edge at about 0.815 x 0.815 instead of 0.815. Weighed as driven, the four
macros take about 18.5 mW (estimate) where sign-off has 14.2 mW, and the top's two FIFO macros
about 2.1 mW where sign-off has 0.43 mW. Release 1.4 therefore ties each two-port macro's read
enable (port A) and write enable (port B) high, so that the memory enable alone starts an access
and the product becomes the access rate itself. That raises sign-off's figure of an idle port
slightly, since an edge with the memory enable low and the other enable high costs 0.3 to 1.2 pJ.

In release 1.3's RTL the run engine reads both record macros on port A for every
column that enters E0 and writes them on port B for every column at E5, so both ports are
enabled in exactly the cycles with ``column_valid``, 81.5% of the workload's cycles. A bank is
enabled in a cycle with a write of its band or a read-out of it, never both, and the 512 writes
and 512 reads of each band give each bank a read or write in about 38% of cycles apiece.

Top in release 1.3
~~~~~~~~~~~~~~~~~~

.. list-table:: ornans_rle without the partitions, run c5 at c92d4a9 (mW)
   :header-rows: 1
   :widths: 40 12 12 12

   * - Part
     - Flops
     - Registers
     - Combinational
   * - ``u_exp_station_a``, ``u_exp_station_b``
     - 288
     - 2.337
     - 4.114
   * - ``u_record_arbiter``
     - 378
     - 1.771
     - 0.029
   * - ``u_record_fifo``
     - 591
     - 1.262
     - 0.152
   * - ``u_fail_ingress``
     - 384
     - 1.073
     - 0.068
   * - ``u_feed_station0`` to ``u_feed_station3``
     - 284
     - 1.393
     - 0.210
   * - reset synchronizers
     - 8
     - 0.038
     - 0.001
   * - ports, spare and other cells
     -
     -
     - 1.210
   * - clock tree buffers and inverters
     -
     - 3.633
     -
   * - clock balance delay cells
     -
     - 2.125
     -
   * - clock gates
     -
     - 0.016
     -
   * - SRAM macros (``u_record_fifo``)
     -
     - 0.425
     -

At the top, 486 of the 1,933 flops are gated. The expected-data bus costs 6.45 mW in its two
stations and the 1,863 slew buffers of its long wires (counted as combinational power of the
station they feed, and as ports for the last stretch).

Workload
~~~~~~~~

``model/workload_stats.py`` runs a stimulus file through the reference model and counts what the
run engine and the banks see. A (column, band) pair is one column of one partition in one band.

.. list-table:: Workload statistics
   :header-rows: 1
   :widths: 52 24 24

   * - Share
     - ``part_workload``
     - ``workload`` (four partitions)
   * - pairs with a fail in the column's tile
     - 4.53% (394 of 8,704)
     - 4.33% (1,508 of 34,816)
   * - pairs with an open run carried in
     - 0.46%
     - 0.34%
   * - of them with the last fail on the band's last row
     - 0.20%
     - 0.14%
   * - of them in their gap, still able to merge
     - 0.26%
     - 0.20%
   * - pairs with an open run carried out
     - 0.46%
     - 0.34%
   * - dense pairs
     - 0
     - 0
   * - pairs that need their record (any of the above)
     - 4.87%
     - 4.64%
   * - zero bank words
     - 92.1% (7,548 of 8,192)
     - 94.6% (31,012 of 32,768)
   * - all-zero 32 x 32 tiles
     - 25.0% (68 of 272)
     - 26.4% (287 of 1,088)

Neither stimulus raises ``stop``, so no band overflows. A column needs to read its record only
when a run is carried in, and to write it only when one is carried out, which is under 0.5% of
pairs, while release 1.3 reads and writes the record for every column.

Measures
~~~~~~~~

A per-column flag costs one scan flop (``sg13g2_sdfrbpq_1``, 63.50 um2), so 512 flags take
32,514 um2 of cells and, at 52% utilization, 62,527 um2 of core. Release 1.3's netlist left 3,760
um2 of the fixed core (about 1,955 um2 of cells, 30 scan flops), so per-column flags do not fit,
and neither do 512 zero flags per bank. The measures below are what the fixed outline allowed
under the 52% stop, which section RTL freeze has since replaced by a bound from layout runs.
Savings are sign-off's figures for one partition unless a row says otherwise. Runs p19 to p21
and t38 are the layout runs between the releases (``runs/runs.csv``), and c6 is the clean run of
release 1.4.

.. list-table:: Measures of release 1.4
   :header-rows: 1
   :widths: 20 30 26 24

   * - Measure
     - What was done
     - Saving
     - Cost
   * - (a) record access only where a record can matter
     - 16 tile flags select the reads and the kept records select the writes (section Record
       macro access). Reads fall from 81.5% of cycles to 11.1% and writes to 5.5% (512 x 16)
       and 0.4% (512 x 32).
     - record macros 9.32 to 0.10 mW with the enables counted as in release 1.3, so the
       partition 29.47 to 19.71 mW (run p19), and 1.07 mW as driven (run c6)
     - 19 flops and 2 clock gates, 1,113 um2 of synthesized cells. The flow's setup slack was
       +0.54 ns (p19), and sign-off's is +0.425 ns with (c) (p21) against +0.408 ns in release
       1.3.
   * - two-port enables tied high
     - each two-port port's read or write enable is tied high, the memory enable alone starts
       the access
     - none: the figures count each access at its rate, 1.12 mW more per partition (p19 to p20)
       and 1.9 mW more for the FIFO
     - no cells
   * - (b) no bank access for words known to be zero
     - not done
     - about 1.2 mW expected with a zero flag per tile and bank, 4.5 mW with one per word
     - The tile flags take 2,032 um2 of cells, nearly all of the 2,138 um2 left after (a) and
       (c), for a saving that the goal does not need. Word flags do not fit.
   * - (c) clock gating of registers that hold their value
     - 7 more gates in the partition (the feed's input, band and row registers, the queue's
       loss and overflow records, 238 flops), 8 more at the top (the landing registers of the
       records and of the error record, the gap count and the FIFO's pointers, 357 flops)
     - 20.83 to 19.52 mW per partition (p20 to p21), the top's registers 7.88 to 6.34 mW
       (c5 to c6)
     - Gates replace about 150 hold multiplexers, so the partition has 550 um2 less and the top
       453 um2 less. The flow's setup slack went from +0.25 to +0.40 ns (p20 to p21).
   * - (d) downsizing where slack allows
     - not done
     - under 0.3 mW per partition, whose combinational cells take 0.33 mW
     - the top's candidates are the expected-data bus's slew buffers and the clock balance
       cells, which the repairs size for slew and for the clock arrival across levels

The goals are met with (a) and (c), so (b) and (d) are left for a later release. The transposer
(4.41 mW) shifts every flop in every cycle with a word, and the clock tree's buffers take
4.55 mW, which now lead the partition's power.

Release 1.4
~~~~~~~~~~~

.. list-table:: Power per level and group, run c5 (release 1.3) against run c6 (release 1.4), mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - SRAM macros
     - 14.17
     - 5.85
     - 0.43
     - 2.33
   * - clock network
     - 5.30
     - 4.77
     - 5.77
     - 3.80
   * - registers
     - 9.63
     - 8.55
     - 7.88
     - 6.34
   * - combinational
     - 0.35
     - 0.33
     - 5.78
     - 5.73
   * - level's own cells
     - 29.47
     - 19.52
     - 19.88
     - 18.19
   * - with the four partitions
     -
     -
     - 137.75
     - 96.28

In the partition the record macros take 0.49 mW (512 x 16) and 0.58 mW (512 x 32), the banks
2.27 and 2.52 mW as before, and the registers of the transposer 4.41 mW, the run engine 2.59 mW,
the bank store 0.87 mW, the record queue 0.37 mW and the feed 0.31 mW.

Sizes and margins
-----------------

Figures here that rest only on Liberty tables or LEF sizes are marked as estimates. The others
come from the runs named with them.

Runs per band
~~~~~~~~~~~~~

The requirements accept 1 to 3 runs per column and band before a column goes dense, with 2
planned, and throughput holds across that range. We synthesized the partition at each value
(``make synth-counts``, with eight scan ports per partition at the time).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20

   * - ``RUNS_PER_BAND``
     - Cells
     - Flops
     - Planned cells
   * - 1
     - 9,596
     - 3,358
     - 15,000
   * - 2
     - 11,680
     - 3,428
     - 15,000
   * - 3
     - 12,050
     - 3,500
     - 15,000

All three fall short of the plan's 15,000, and 3 comes nearest. It also reports more columns as
runs before they go dense. The cost is in the queue. At 3 a column that closes three runs sends
three records, so a cluster of such columns passes without loss for up to 6 columns (section
Record queue depth), where at 2 each of them sent one dense record. We set ``RUNS_PER_BAND`` to
3.

Cell counts
~~~~~~~~~~~

The plan's 15,000 cells per partition and 13,000 at the top were the requirements' estimates,
made before any RTL existed. Synthesis of the RTL (``make synth-rle_part synth-ornans_rle``)
gives 12,060 cells with 3,500 flops in the partition at ``RUNS_PER_BAND`` = 3 and its twelve scan
ports, and 5,436 cells with 1,928 flops in the top, with the partitions as black boxes. We pad
neither level and cut neither to the old figures. The planned sizes are therefore about 12,000
cells per partition after synthesis, plus about 280 SRAM hold delay cells and the clock tree, and
about 5,500 cells at the top, plus the repeaters of its long buses. With the four partitions that
is about 54,000 cells before layout adds its own.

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

The synthesized cells take 248,711 um2, and swapping the 3,500 flops for their scan twins adds
50,803 um2, so the logic takes 299,514 um2 (about 25 um2 a cell, where the plan assumed 18). At
52% utilization the partition's core needs (398,572 + 299,514) / 0.52 = 1,342,473 um2. We kept
the shape of the first outline (940 x 1,370 um) and snapped to whole sites and rows, which gives a
core of 960.00 x 1,398.60 um (1,342,656 um2, so the netlist of the RTL freeze fills it to within
183 um2). A margin of 10 sites east and west and one row north and south makes the die
969.60 x 1,406.16 um, the partition outline fixed at RTL freeze. The banks side by side
take 833.28 um of the 960 um width, and the macros stacked at the west end take 220 + 113 + 220
um of the height, which leaves the middle of the partition to the transposer and the engine.

The record macro gating (see Record macro access) came after the freeze and adds 19 flops and two
clock gates. Its netlist has 247,960 um2 of cells and 51,079 um2 of scan twins, so at 52% the core
needs 1,341,558 um2 of the 1,342,656 um2 that the outline gives. Section RTL freeze explains why
later netlists are held to a bound of 70% instead.

Die outline
~~~~~~~~~~~

The channel is the largest whole number of sites within 30 um, 62 x 0.48 = 29.76 um. The core's
width is four partitions and three channels, 4 x 969.60 + 3 x 29.76 = 3,967.68 um. Its height is
the partition and the two strips, 170 + 1,406.16 + 250 um, rounded up to whole rows, 1,829.52 um,
where the south strip's 250 um also round up to 253.26 um and the north strip keeps 170.10 um.
Margins of 20.16 um and 18.9 um give a die of 4,008.00 x 1,867.32 um, 7.48 mm2, with an aspect
ratio of 2.15, a little over twice as wide as tall. This is the die outline fixed at RTL freeze,
and the routed top of run t9 has it.

The north strip's height comes from its horizontal wiring. Just west of the centre it carries the
144 bits of the pass-through bus and the feeds of two partitions (2 x 71 bits), 286 wires. On
Metal3 and Metal5 at a pitch of 0.42 um that is 60 um of tracks at full use, about 120 um at
half, plus rows for the stations. The south strip holds the FIFO macros (137 um high) and about
110 um of logic between them and the partitions, where the four record returns converge on the
arbiter. The top's logic (156,561 um2 with scan) and the two FIFO macros (192,533 um2) fill about
a fifth of the strips, which take 3,967.68 x (1,829.52 - 1,406.16) = 1,679,757 um2 of the core. At
52% utilization they need 671,335 um2.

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
     - 8.000 - 0.261 - 7.02 = 0.72 ns
   * - 2P 512x32 (``clk``)
     - 6.86 ns
     - 7.21 ns
     - 8.000 - 0.261 - 7.21 = 0.53 ns
   * - 2P 512x16 (``clk``)
     - 6.67 ns
     - 7.00 ns
     - 8.000 - 0.261 - 7.00 = 0.74 ns
   * - 2P 256x32 (``rec_clk``)
     - 5.57 ns
     - 5.85 ns
     - 10.0 - 0.300 - 5.85 = 3.85 ns

Access is the largest clock-to-output in the slow Liberty tables (estimate). At 125 MHz about
0.5 ns is the tightest margin, and the output flop's setup time comes out of it, so no logic may
stand between a macro and its output flop. At 115 MHz each margin is 0.695 ns larger.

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
macros. That is between 180 and 360 delay cells per partition, and we count about 280. The
top's FIFO has 104 such pins and needs about 150 (estimate). Hold repair placed 293 delay cells
in the routed partition of run p6 and 311 in the routed top of run t9, whose hold slack in
sign-off is +0.064 ns and +0.040 ns.

FIFO headroom and stop level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop from the FIFO level back to the level holds seven flops: the level register, the stop
register, the arbiter's grant register, the partition's grant input, the partition's output
register, the landing register and the FIFO write register. When the level register first shows
the stop level, each of the other six flops can still hold one record or one grant made before
stop acted, and no more, since at most one record per cycle enters the loop. The stop level is
therefore 256 - 7 = 249, and the level reaches at most 249 + 6 = 255 through run and dense
records. The last entry is left to overflow and error records, which are granted under stop only
while the FIFO has room. The level and stop registers reset to 256 and high, so that the level is
never understated. A script checks the seven flops on the flat netlist.

Record rates
~~~~~~~~~~~~

The FIFO takes at most one record per ``clk`` cycle (125 M records/s). The link moves one per
``rec_clk`` cycle, 100 / 125 = 0.80 per ``clk`` cycle. A band time is 512 ``clk`` cycles
(4.10 us), in which the FIFO can take 512 records and the link drain 410. At 115 MHz the band
time is 4.45 us and the link drains 445. One band of one partition can produce up to 512 x
``RUNS_PER_BAND`` = 1,536 records.

A fully failing row closes one run in each of the 2,048 columns, 2,048 records in one band time.
The FIFO then gains about 512 - 410 = 102 records a band (67 at 115 MHz), so from empty it
reaches the stop level after about three bands (four at 115 MHz), while about 2,048 - 512 = 1,536 records a band are dropped at the queues
and reported in overflow records (DR-2). Heavy fail patterns lose records by design, and every
loss is reported.

Record queue depth
~~~~~~~~~~~~~~~~~~

A cluster of C adjacent columns that each close n runs puts n records a cycle into the queue for
C cycles. The first grant that these records cause empties an entry L cycles after the first of
them enters. L counts the queue's level register, the landing register, the grant register and
the partition's grant input, so L = 4 in the RTL, and a record popped in a cycle frees its entry
for that cycle's records. From then on one record leaves per cycle while the partition is the
only requester and the FIFO is below stop. At the end of the cluster the queue holds n x C -
(C - L) = (n - 1) x C + L records, its peak.

With 16 entries, n = 2 allows C = 16 - 4 = 12 columns without loss and n = 3 allows 6. With
n = 1 the queue never holds more than 4. An 8-entry queue allowed only 4 columns at n = 2, so it
lost records of design review case SR-3's cluster of five columns even with the FIFO empty.

Minimum gap after a flush
~~~~~~~~~~~~~~~~~~~~~~~~~

The tightest case is a flush right after a complete band n, followed by a map whose first band is
a single row (start row at offset 31). Times here are taken at the bank store, where the beats and
the flush keep the spacing they had at the pins. Let band n's last write be at cycle C, at most
F - 1 for a flush at F. Band n is read from C + h to C + h + 511 in its bank, where h is the
hand-off from a band's last write to its first read. The empty last band n+1 takes its turn in
the bank alternation and is read from the other bank until C + h + 1,023 + k, where k is any idle
cycle between two read-outs. The new map's first band goes to band n's bank, which is free by
then, and its second band starts to write band n+1's bank 16 cycles after the map's first beat at
S. So S + 16 must come after C + h + 1,023 + k, which holds for all C when S - F >= 1,007 + h +
k.

In the RTL a read-out starts in the cycle after the band's last write, so h = 1, and a waiting
band starts right after the read-out before it, so k = 0. MIN_GAP = 1,100 therefore covers two
band times and leaves 92 cycles. A flush that follows a partly written band ends its last
read-out no later than in this case.

IR drop
~~~~~~~

A rail may lose 3% of its supply. The partition's current flows through the top's grid to the
pins, so a partition cell sees the top's drop and its own added. We give each level half,
1.5%, and each level's sign-off configuration holds to it.


RTL freeze
----------

The RTL is frozen at commit fee58e2. The outlines of both levels are fixed there from the
synthesized partition (12,056 cells, 248,711 um2 of standard cells, 50,803 um2 more for their scan
twins and 398,572 um2 of macros) at 52% utilization, as sections Partition area and Die outline
derive them. The partition's core is 960.00 x 1,398.60 um, and the die's aspect ratio is 2.15.

.. list-table:: Fixed outlines
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``rle_part``
     - 969.60
     - 1,406.16
     - 1,363,413
   * - ``ornans_rle``
     - 4,008.00
     - 1,867.32
     - 7,484,219

The layout flow takes each level's die from this table. ``flow/floorplan.py`` reads it and stops
on a missing or malformed entry. It also stops when the synthesized netlist needs more area than
its outline gives at the level's utilization bound, 70% for the partition and 60% for the top's
strips, and reports the area needed against the area there is: the partition's cells, scan twins
and macros against its core, and the top's own cells, scan twins and FIFO macros against the
strips. The floorplan check in CI holds the placed die to the same table, and the placed
partition to 76% utilization, which is the bound of 70% with the 14 to 15% that layout adds to
the synthesized cells. The level checks hold the routed partition to the same 76%.
``make check-outline-bad`` shows the floorplan script failing on a partition netlist with 5,000
more flops and on a top netlist with 12,000 more, and the floorplan check failing on a placed
partition 20 sites wider. ``make check-floorplan-bad`` shows the floorplan check failing on a
placed partition with 5,000 more flops.

The 52% that fixed the outlines is no limit on later netlists. The macros take 30% of the
partition's core, so at 52% the layout's cells fill only about 38% of the rows (run u0). We placed
and routed the partition on its outline with blockages taking part of the rows, and with the global
router's capacity cut for the wires of the logic they stand for (runs u0 to u7 at commit 3fb4049,
in the run record Utilization bound of the fixed outlines). A netlist that needs 72.6% of the core
routed without overflow, and its timing at 8.000 ns did not change (+0.232 ns at global route, run
u5). At 78.8% the global route first overflowed, at the east end of the engine's rows between the
record macros (run u6), and at 85.0% it failed, with 1,576 nets to take across the middle of the
partition on 992 tracks (run u7). The bound of 70% stays below the last clean run, because the
blocked rows stand for logic without timing paths of its own and the cut for its wires is an
estimate. The top could not be emulated in the same way, since most of its cells sit in register
regions. Its bound holds its cells at global route to the share of the rows that the partition
carried in run u5 (74.5%), which its figures in run u8 allow up to 62% of the strips.

From here on an RTL change needs a reason from a report, a review or a failing test, and the
outline changes only with the RTL.


Error mask
----------

The tester can keep chosen error codes out of the error records. Packet select 4 writes a 5-bit
error mask, and bit k - 1 masks code k. A masked beat or packet is dropped as before and moves the
ingress exactly as before, but makes no record and adds nothing to the count of a waiting one. The
interface document gives the behaviour in sections Configuration packets and Error records.

In ``fail_ingress.sv`` the five events are exclusive, so each is masked before they are ORed into
the error event, and the code that the holding register takes is unchanged. The mask register
(``error_mask_q``) has its own clock gate, enabled by the select 4 decode, and is cleared by the
main reset. Its five flops are on the scan chains like every other register of the top.

Release 1.3 made this change in metal only, on release 1.2's routed top, from two patches that
``releases/1.3/`` keeps as that release's record. Those five flops held through their scan
multiplexers and were left off the chains, because the spare cells in reach had too few
multiplexers. Release 1.4 folds the patches into the RTL, model and cases, so the flops are now
scanned and gated, and the layout is built afresh from the RTL. The ECO's stage, its sign-off
configuration and ``make eco-error-mask-gates`` (a netlist model of the ECO's first mapping, not of
its layout) are removed. Release 1.3 is built from its own commit (section Releases of the README
gives the commands).
