Integration notes
=================

Ornans-RLE is one hard block of the fail-capture ASIC, placed once per device site. It takes the
compare block's fail stream on its north edge, returns run records to the capture-memory
controller on its south edge, and carries the pattern generator's expected-data bus from its west
edge to the pin-electronics formatter on its east edge. Its behaviour at the pins is given in the
Ornans-RLE interface document and its floorplan and budgets in the Ornans-RLE specification.

Release 1.6 (commit d6fec3d, clean run c11) runs ``clk`` at 8.000 ns and keeps the pins of
release 1.4 at the same places, as the pin tables below, written again from its top layout t44,
show. A power-on reset now drops ``link_valid`` at once (section Resets). Its hand-off views
passed ``make check-handoff`` in the checkout of c11, every model within 4 ps of its netlist. The
layout figures below are still release 1.4's, and c11's are in the run record Clean sign-off
runs, section Run c11.

Layout figures here come from clean run c6 at commit 3ac225c (release 1.4), which built the
partition as run p22 and the top as run t39 (table of runs), unless another run is named with
them. ``make pin-table`` writes the pin and supply tables again from the top's final DEF of any
later run.

Release 1.4 has the pins of release 1.3 at the same places, and they behave as before. Inside the
block the error mask is now part of the RTL, the partition reads and writes its record macros
only where a record can matter (specification, section Record macro access), and 15 more clock
gates were added, 7 in the partition and 8 at the top. The two-port SRAM wrappers tie their read
and write enables high, so the memory enable alone starts an access, and decap is placed to new
targets. Both levels were placed and routed again, so the clock latencies, timing figures and
spare cell positions below changed.


Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Edge
     - Neighbour
     - Pins
   * - north
     - compare block
     - ``clk``, ``rst_n``, ``test_mode``, ``fail_valid``, ``fail_tag[23:0]`` and
       ``fail_data[127:0]``, in the middle quarter of the edge
   * - west
     - pattern generator
     - ``exp_in[143:0]``, level with the north strip
   * - east
     - pin-electronics formatter
     - ``exp_out[143:0]``, level with the north strip
   * - south
     - capture-memory controller
     - ``link_valid``, ``link_ready`` and ``link_data[63:0]`` about 1,000 um west of the centre
       (from run t39), ``rec_clk`` and ``rec_rst_n`` at the centre, the scan ports (section Scan)
       under each partition and east of the centre

The block is a rectangle of 4,008.00 x 1,867.32 um, the outline fixed at RTL freeze. It was laid
out, checked and signed off in R0 only. A mirrored copy has the same timing and parasitics, but
only two orientations keep the pass-through bus running from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 30 32 24

   * - Orientation
     - Pass-through bus
     - Fail stream and record link
     - Use
   * - R0
     - west to east
     - north and south edges
     - as designed
   * - MX
     - west to east, bit 0 at the top of each edge
     - south and north edges
     - a site whose compare block lies to the south
   * - MY
     - east to west
     - north and south edges
     - not allowed
   * - R180
     - east to west
     - south and north edges
     - not allowed
   * - R90, R270 and their mirrors
     -
     -
     - not allowed

Both mirrorings keep every pin on a layer whose direction crosses its edge (Metal3, horizontal,
at the west and east edges, Metal4, vertical, at the north and south edges) and keep the
TopMetal2 supply straps horizontal. A quarter turn would put the pins and straps against their
layers' directions and make the cell rows vertical.

In MX a pin or strap at height y in R0 lies at 1,867.32 - y, and the north and south pins change
edges at the same x. The supply straps of section Pins then lie at y = 36.42 + 48k um (VDD) and
y = 60.42 + 48k um (VSS), k = 0 to 37. On one chip grid the lower edge of an MX copy must
therefore sit 18.48 um (modulo 48 um) higher than that of an R0 copy.


Pins
----

.. begin pin tables (make pin-table)

These tables are written by ``make pin-table`` (``scripts/pin_table.py``) from the PINS section of
the top's final DEF of run t44, and are not edited by hand. Positions are pin centres from the
die's south-west corner, x along the north and south edges and y along the west and east edges,
with the block in R0.

.. list-table:: North edge (x in um)
   :header-rows: 1
   :widths: 34 10 10 14 14 18

   * - Pins, first to last
     - Direction
     - Layer
     - First
     - Last
     - Pitch
   * - ``clk``
     - input
     - Metal4
     - 1,511.04
     -
     -
   * - ``rst_n``
     - input
     - Metal4
     - 1,517.76
     -
     -
   * - ``test_mode``
     - input
     - Metal4
     - 1,524.00
     -
     -
   * - ``fail_valid``
     - input
     - Metal4
     - 1,530.24
     -
     -
   * - ``fail_tag[0]`` to ``[23]``
     - input
     - Metal4
     - 1,536.48
     - 1,682.88
     - 6.24 to 6.72 (6.365 mean)
   * - ``fail_data[0]`` to ``[127]``
     - input
     - Metal4
     - 1,689.12
     - 2,496.96
     - 6.24 to 6.72 (6.361 mean)

.. list-table:: West edge (y in um)
   :header-rows: 1
   :widths: 34 10 10 14 14 18

   * - Pins, first to last
     - Direction
     - Layer
     - First
     - Last
     - Pitch
   * - ``exp_in[0]`` to ``[143]``
     - input
     - Metal3
     - 1,693.86
     - 1,844.22
     - 0.84 to 1.26 (1.051 mean)

.. list-table:: East edge (y in um)
   :header-rows: 1
   :widths: 34 10 10 14 14 18

   * - Pins, first to last
     - Direction
     - Layer
     - First
     - Last
     - Pitch
   * - ``exp_out[0]`` to ``[143]``
     - output
     - Metal3
     - 1,693.86
     - 1,844.22
     - 0.84 to 1.26 (1.051 mean)

.. list-table:: South edge (x in um)
   :header-rows: 1
   :widths: 34 10 10 14 14 18

   * - Pins, first to last
     - Direction
     - Layer
     - First
     - Last
     - Pitch
   * - ``scan_in[0]`` to ``[11]``
     - input
     - Metal4
     - 919.20
     - 944.64
     - 1.92 to 2.40 (2.313 mean)
   * - ``scan_out[0]`` to ``[11]``
     - output
     - Metal4
     - 947.04
     - 972.48
     - 1.92 to 2.40 (2.313 mean)
   * - ``link_valid``
     - output
     - Metal4
     - 990.72
     -
     -
   * - ``link_ready``
     - input
     - Metal4
     - 994.56
     -
     -
   * - ``link_data[0]`` to ``[63]``
     - output
     - Metal4
     - 998.40
     - 1,238.88
     - 3.36 to 3.84 (3.817 mean)
   * - ``scan_in[12]`` to ``[23]``
     - input
     - Metal4
     - 1,918.56
     - 1,944.00
     - 1.92 to 2.40 (2.313 mean)
   * - ``scan_out[12]`` to ``[23]``
     - output
     - Metal4
     - 1,946.40
     - 1,971.84
     - 1.92 to 2.40 (2.313 mean)
   * - ``rec_clk``
     - input
     - Metal4
     - 1,989.12
     -
     -
   * - ``rec_rst_n``
     - input
     - Metal4
     - 2,018.88
     -
     -
   * - ``scan_en``
     - input
     - Metal4
     - 2,815.20
     -
     -
   * - ``scan_in[48]`` to ``[54]``
     - input
     - Metal4
     - 2,819.52
     - 2,843.52
     - 3.84 to 4.32 (4.000 mean)
   * - ``scan_out[48]`` to ``[54]``
     - output
     - Metal4
     - 2,847.36
     - 2,871.36
     - 3.84 to 4.32 (4.000 mean)
   * - ``scan_in[24]`` to ``[35]``
     - input
     - Metal4
     - 2,917.92
     - 2,943.36
     - 1.92 to 2.40 (2.313 mean)
   * - ``scan_out[24]`` to ``[35]``
     - output
     - Metal4
     - 2,945.76
     - 2,971.20
     - 1.92 to 2.40 (2.313 mean)
   * - ``scan_in[36]`` to ``[47]``
     - input
     - Metal4
     - 3,917.28
     - 3,942.72
     - 1.92 to 2.40 (2.313 mean)
   * - ``scan_out[36]`` to ``[47]``
     - output
     - Metal4
     - 3,945.12
     - 3,970.56
     - 1.92 to 2.40 (2.313 mean)

Each signal pin is one rectangle at the die edge (width x height: 0.72 x 0.20 um on Metal3, 0.20 x
0.72 um on Metal4).

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 10 12 14 10 14 14 12 14

   * - Net
     - Layer
     - Straps
     - Width
     - First centre
     - Last centre
     - Pitch
     - End shapes
   * - ``VDD``
     - TopMetal2
     - 38, horizontal, across the die
     - 6.00 um
     - y = 54.90
     - y = 1,830.90
     - 48.00
     - 2.00 x 6.00 um at the west and east edges
   * - ``VSS``
     - TopMetal2
     - 38, horizontal, across the die
     - 6.00 um
     - y = 30.90
     - y = 1,806.90
     - 48.00
     - 2.00 x 6.00 um at the west and east edges

.. end pin tables

The pins sit on routing tracks, so their pitch alternates between whole numbers of tracks (for
example, 6.24 and 6.72 um are 13 and 14 tracks of Metal4 at 0.48 um, and 0.84 and 1.26 um are 2
and 3 tracks of Metal3 at 0.42 um). Bit k of ``exp_in`` and bit k of ``exp_out`` are at the same
height, so the bus keeps its order and its height from west to east. The scan pins of partition k
(``scan_in[12k+11:12k]`` and ``scan_out[12k+11:12k]``) lie under that partition's own scan pins,
and those of the top's chains, with ``scan_en``, east of the east FIFO macro.


Supply
------

``VDD`` and ``VSS`` are the TopMetal2 straps of the supply table above, 6.00 um wide, one of each
every 48 um, so the two nets alternate every 24 um across the whole height. Each strap runs
across the full width of the block and is joined at every crossing to the top's TopMetal1 straps
(3.2 um every 45.6 um over the strips and channels) and to the partitions' TopMetal1 supply
pins. TopMetal2 is the kit's top routing layer and the block obstructs it between its straps, so
the chip's grid joins the straps end on, with TopMetal2 straps of its own at the same heights that
meet them at the west edge, the east edge or both. The 2.00 x 6.00 um end shapes of each pin mark
these places. Every strap must be joined, because sign-off fed every one of them.

Sign-off's IR check fed each net over the whole length of its TopMetal2 pins, so the block's static
drop (0.062% in the top and 0.030% in the partition, clean run c6) counts from the straps. Each
level's share is 1.5% of the supply, which together make the 3% that the specification allows a
rail inside the block. The drop along the straps from the chip's joins, and in the chip's own grid,
comes on top of that and belongs to the chip's budget.


Routing over the block
----------------------

The chip routes nothing over the block. The block's LEF obstructs every layer from Metal1 to
TopMetal2 over the whole outline, because the block uses them all: its cells and grid take
Metal1, its signals run on Metal2 to TopMetal1 (TopMetal1 also across the partitions) and
TopMetal2 carries only its supply straps. The chip reaches each signal pin from outside the
outline on the pin's own layer, Metal3 at the west and east edges and Metal4 at the north and
south edges, and keeps to the antenna data that the LEF gives for each pin.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 8.000 ns (125 MHz), or 8.695 ns (115 MHz grade)
     - The clock of the compare block, the pattern generator and the formatter. Every north,
       west and east signal port is timed against it.
   * - ``rec_clk``
     - 10.0 ns (100 MHz)
     - The capture-memory controller's clock, asynchronous to ``clk``. The link is timed against
       it, and the block crosses between the two clocks inside its FIFO.

Both clocks run at 40 ns (25 MHz) in scan shift, driven from one source, since the shift
constraints time the two domains together. Neither clock is divided or generated inside the
block, and each has one pin.

The chip's clock tree should treat each clock pin as a sink with the block's mean latency below.
The figures come from flat timing of runs t39 and p22 in mode func (``make flat-timing``, on
sign-off's netlists and parasitics of both levels, in clean run c6), and ``make level-checks``
prints them for each level. A register's latency is taken midway between its early and late
arrival, which carry the 5% derate each way, as the port budgets take it. The flop counts include
the spare flops of section Spare cells, which hang on the trees like every other sink.

.. list-table:: Clock latency at the registers of both levels, runs t39 and p22 (ns)
   :header-rows: 1
   :widths: 12 20 12 10 10 10 26

   * - Clock
     - Corner
     - Flops
     - Min
     - Mean
     - Max
     - SRAM clock pins
   * - ``clk``
     - slow_1p08V_125C
     - 15,622
     - 2.034
     - 2.151
     - 2.311
     - 26, 1.982 to 2.231
   * - ``clk``
     - fast_1p32V_m40C
     - 15,622
     - 0.850
     - 0.921
     - 0.995
     - 26, 0.833 to 0.952
   * - ``rec_clk``
     - slow_1p08V_125C
     - 469
     - 1.201
     - 1.422
     - 1.527
     - 2, 1.284 to 1.303
   * - ``rec_clk``
     - fast_1p32V_m40C
     - 469
     - 0.449
     - 0.552
     - 0.596
     - 2, 0.458 to 0.495

The latency counts from the input of the sg13g2_buf_2 that the constraints place at each clock pin.
In run t39 the ``clk`` pin drives a single sg13g2_buf_16 at the root of its tree, and the
``rec_clk`` pin drives three buffers of its tree (two sg13g2_buf_16 and an sg13g2_buf_8). At the
slow corner the driver takes 0.09 to 0.10 ns at ``clk``, with 40 fF on the pin's net, and 0.48 to
0.57 ns at ``rec_clk``, with 231 fF. At the fast corner it takes 0.04 ns (37 fF) and 0.16 to 0.22
ns (196 fF). These are the driver's delays on the paths that flat timing reports in clean run
c6. A chip driver of another strength changes this part of the latency. The Liberty models of the
hand-off hold the latency of the tree from the pin, without the driver.


Resets
------

``rst_n`` resets the ``clk`` domain and ``rec_rst_n`` the ``rec_clk`` domain. Both are active low
and synchronized inside the block on both edges, so they may come from any source. The clocks
must run while a reset is asserted or released.

At power-up both resets are held low together for at least three cycles of each clock, which
also empties the FIFO, and they may then be released in either order. The block's outputs mean
nothing until the resets have acted. The controller must ignore ``link_valid`` until
``rec_rst_n`` has been low for three ``rec_clk`` edges, since a reset edge inside the setup window
of the synchronizer's first flop is seen one edge late.

Each reset may later be asserted alone, in the middle of traffic. A ``clk`` reset ends the open
map and drops every record not yet in the FIFO, and the records already in the FIFO are still
delivered. A ``rec_clk`` reset idles the link and keeps every record, so a record that was
offered and not taken is offered again after release. The exact timing at the pins is in the
interface document, section Clocks and resets.

The FIFO's pointers are cleared by ``por_n = rst_n | rec_rst_n``, so the FIFO is emptied whenever
both resets are low at the same time, even briefly. ``link_valid`` then falls at once, and a
record that reaches the FIFO during that reset is discarded. A reset of one domain must therefore not
overlap the other reset, and must not be asserted within 10 ns of the other's release. The 10 ns
cover the one ``clk`` period (8.000 ns, 8.695 ns at 115 MHz) to which each reset pin's path inside
the block is bounded.

With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset pins act directly, as
scan requires. ``test_mode`` is 0 in functional operation.


Port budgets
------------

The block assumes the outside delays below, set in its constraints for each mode. Ports are
characterized with an sg13g2_buf_2 driver and a 20 fF load. Every port other than the clocks,
the resets, ``scan_en`` and ``test_mode`` meets a flop just inside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 24

   * - Interface
     - Ports
     - Clock
     - Outside delay (max)
   * - compare block
     - ``fail_valid``, ``fail_tag``, ``fail_data``
     - ``clk``
     - 3.5 ns in
   * - pattern generator
     - ``exp_in``
     - ``clk``
     - 4.35 ns in
   * - formatter
     - ``exp_out``
     - ``clk``
     - 4.35 ns out
   * - capture-memory controller
     - ``link_valid``, ``link_data`` out, ``link_ready`` in
     - ``rec_clk``
     - 4.5 ns
   * - test, functional mode
     - ``scan_en``, ``test_mode``, ``scan_in[52:0]``, ``scan_out[52:0]``
     - ``clk``
     - 3.5 ns
   * - test, functional mode
     - ``scan_in[54:53]``, ``scan_out[54:53]``
     - ``rec_clk``
     - 3.5 ns
   * - every port, scan shift
     - all
     - 40 ns
     - 10 ns (25% of the period)
   * - resets
     - ``rst_n``, ``rec_rst_n``
     - none
     - asynchronous, one ``clk`` period at most from the pin to the block's first flops

Minimum outside delays are 0, so hold at the block's inputs is met for a neighbour whose output
changes no earlier than its clock edge. Budgets count from the mean clock arrival at the block's
registers. Each delay is set against the register whose latency lies nearest that mean at every
corner, which the hand-off SDC names with ``-reference_pin``. So a neighbour register clocked at
the block's mean latency (2.151 ns after the ``clk`` edge at the slow corner in run t39) has
3.5 ns for its clock-to-output and the wire to a ``fail_*`` pin, and an ``exp_out`` load has
4.35 ns for the wire from the pin and its own setup. The partitions' budgets are internal to the
block, and the specification gives them in section Port budgets.


Fail stream
-----------

The compare block sends one beat or configuration packet per ``clk`` cycle and never waits. A
map is a run of consecutive rows, each with beats 0 to 15 in order, and ends with a flush packet.
The next map's first beat must come at least 1,100 ``clk`` cycles after the flush, and an earlier
one is dropped and reported. The interface document gives the tag, the packets and the sequence
rules.


Pass-through bus
----------------

``exp_out`` is ``exp_in`` exactly two ``clk`` cycles later. A value that the block samples at
``exp_in`` at edge N is sampled by the formatter from ``exp_out`` at edge N+2. This is the whole
of the two cycles that the pattern generator allows inside the outline. The two stations have no
reset and pass data through either reset, so ``exp_out`` is unknown only for the first two edges
after power-up.


Record link
-----------

A record moves at each rising ``rec_clk`` edge at which ``link_valid`` and ``link_ready`` are both
1. Once offered, a record holds until it is taken, except across a ``rec_rst_n``. The block
delivers one record per ``rec_clk`` cycle while ``link_ready`` is high and records wait. A record
written into an empty FIFO is offered after six ``rec_clk`` edges, or seven when the pointer
synchronizer takes one more. The controller may hold ``link_ready`` low for as long as it likes.
The block then fills its FIFO and drops new records, and every loss is reported in overflow
records with the bands it covers. The record formats are in the interface document, section
Record formats.


Scan
----

Every flop of the block is a scan flop, 16,009 in all, on 55 chains with their pins on the south
edge. Each chain stays within one clock domain and does not invert. The chains are stitched after
placement, so their order is given with each layout, and the RTL ties ``scan_out`` to 0. The
lengths below were traced in the routed netlists of runs p22 and t39.

.. list-table::
   :header-rows: 1
   :widths: 26 12 28 34

   * - Bits
     - Clock
     - Chains
     - Flops per chain
   * - ``[12k+11:12k]``, k = 0 to 3
     - ``clk``
     - partition k's 12
     - 294, and 285 on bit 12k+11
   * - ``[52:48]``
     - ``clk``
     - the top's 5
     - 294, and 290 on bit 52
   * - ``[54:53]``
     - ``rec_clk``
     - the top's 2
     - 234 on bit 53, 233 on bit 54

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``rec_rst_n`` at 1 and run both clocks
from one source, in phase, at 25 MHz at most. With ``test_mode`` at 1 the reset pins act on the
flops directly, so a reset pulse during shift clears the chains. The flops shift on the rising
edge, with the shift budgets of section Port budgets at the pins. A bit on ``scan_in[k]``
reaches ``scan_out[k]`` after as many rising edges as the chain has flops, so a full load takes
294 cycles. ``scan_en`` is also the test enable of every clock gate, and capture with
``scan_en`` at 0 is timed at 25 MHz as well.


Spare cells
-----------

Both levels carry spare cells for a change in the metal layers alone: 160 in each partition and
126 at the top, about 1% of each level's placed cells (16,389 in run p22 and 12,939 in run t39),
in clusters on a regular grid and beside the units where a change is most likely. The
specification's section Spare cells gives the plan and its counts, and ``make check-spares``
holds each final DEF to it. The positions below are the clusters' centres in run p22 (partition,
in the partition's own coordinates, so in every copy) and run t39 (top), as ``make check-spares``
reported them in clean run c6. A grid cluster's centre is its grid point and a unit cluster's the
median of its spares. Every spare lies within 38 um of its cluster's centre in x and in y.

A spare is named ``spare_CLUSTER_CELL_N``, such as ``spare_configuration_sdfrbpq_1_5``. Its inputs
are held by tie cells of its own beside it (``spare_CLUSTER_hold_lo_N`` and ``_hold_hi_N``), and
its output is open. The spare flops (``sg13g2_sdfrbpq_1``) are clocked by the tree like every other
sink, with ``D``, ``SCD`` and ``SCE`` held low and ``RESET_B`` high. They are on no scan chain, so
the chain lengths in section Scan leave them out.

Partition (``u_part0`` to ``u_part3``):

.. list-table::
   :header-rows: 1
   :widths: 20 30 18 12 20

   * - Cluster
     - Beside
     - Centre (um)
     - Clock
     - Kit
   * - ``feed``
     - the feed input
     - 525, 1211
     - ``clk``
     - 14: as grid, with 2 flops and a free tie of each level
   * - ``queue``
     - the record queue
     - 811, 421
     - ``clk``
     - 14: as grid, with 2 flops and a free tie of each level
   * - ``grid_1_1``
     - its grid point
     - 160, 310
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_1_2``
     - its grid point
     - 160, 590
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_1_3``
     - its grid point
     - 160, 870
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_1_4``
     - its grid point
     - 160, 1150
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_2_1``
     - its grid point
     - 480, 310
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_2_2``
     - its grid point
     - 480, 590
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_2_3``
     - its grid point
     - 480, 870
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_2_4``
     - its grid point
     - 480, 1150
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_3_1``
     - its grid point
     - 800, 310
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_3_2``
     - its grid point
     - 800, 590
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_3_3``
     - its grid point
     - 800, 870
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop
   * - ``grid_3_4``
     - its grid point
     - 800, 1150
     - ``clk``
     - 11: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 1 flop

Top:

.. list-table::
   :header-rows: 1
   :widths: 20 30 18 12 20

   * - Cluster
     - Beside
     - Centre (um)
     - Clock
     - Kit
   * - ``ingress``
     - the ingress sample registers
     - 2018, 1814
     - ``clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``configuration``
     - the gap and group map registers
     - 2074, 1750
     - ``clk``
     - 18: as unit, with 6 flops
   * - ``error_records``
     - the error register in the ingress
     - 1999, 1703
     - ``clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``error_landing``
     - the error landing register
     - 2048, 210
     - ``clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``arbiter``
     - the arbiter grant logic
     - 1914, 206
     - ``clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``fifo_write``
     - the FIFO write control
     - 1425, 208
     - ``clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``fifo_read``
     - the FIFO read control
     - 1060, 127
     - ``rec_clk``
     - 14: 2 INV, BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, MUX2, 2 flops, a free tie of each level
   * - ``grid_1_1``
     - its grid point
     - 500, 215
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_1_2``
     - its grid point
     - 500, 1763
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_2_1``
     - its grid point
     - 1500, 215
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_2_2``
     - its grid point
     - 1500, 1763
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_3_1``
     - its grid point
     - 2500, 215
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_3_2``
     - its grid point
     - 2500, 1763
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_4_1``
     - its grid point
     - 3500, 215
     - ``clk``
     - 3: INV, NAND2, NOR2
   * - ``grid_4_2``
     - its grid point
     - 3500, 1763
     - ``clk``
     - 3: INV, NAND2, NOR2

A change takes a spare of the right kind from the nearest cluster, which for a change on the error
records is the configuration cluster (six flops) and the error record clusters at each end of the
error path. In the routed database, each input that the change needs is taken off its tie net,
which cuts the tie, and joined in metal to its new driver. The spare's output gets a net to its
loads, and the loads leave their old nets. A flop keeps its clock. Its ``RESET_B`` moves from the
tie to the domain's reset net where the new register needs a reset, and a flop that must be scanned
is stitched into a chain through ``SCD`` and ``SCE``. Only the touched nets are routed again, with
the base layers and every other net unchanged. The taken spare is renamed after its new function (a
name is not drawn), and its spare name goes into the Taken column of its cluster in the
specification's plan, so that ``make check-spares`` holds the spares that are left.

Release 1.3's error mask was made so, in metal only on release 1.2's routed top, with 23 spares
of the ingress, configuration and error record clusters. In release 1.4 the mask is part of the
RTL, with its flops scanned and clock gated, the top of run t39 is placed and routed afresh, and
every spare of the plan is in place again.


What was checked
----------------

Clean run c6 at commit 3ac225c (release 1.4) signed off both levels, the partition of run p22
and the top of run t39, with DRC, LVS, antennas, the grid and static IR drop among its checks. It
also ran the project's own checks on these layouts, among them the scan shift simulation through
all 55 chains, the flop counts of the pass-through bus and the stop loop, the four-state reset
simulation and the spare cell check.

Its verdicts were SIGNOFF PASS for ``rle_part`` (29 checks passed) and for ``ornans_rle`` (31 checks
passed, the check of the hardened level and the fault check among them). Of our own checks,
``make count-flops`` and ``make bus-plan`` failed and every other one passed. Both failures came
from the trace of the stop loop, which did not yet follow a clock gate's enable. Release 1.4 loads
the FIFO's write pointer through a clock gate, so the trace found no data path from the FIFO
write to the level register and reported no loop. The pass-through bits were counted correctly,
144 of 144 with two flops each. Commit 5adc03f makes the trace follow the enable into the clock
pins of the gated flops. We ran ``scripts/count_flops.py`` and ``scripts/bus_plan.py`` of commit
b3ed455 again on c6's netlists, layouts and flat timing run, and both passed: the stop loop is 7
flops through each of the 8 grants, and all 17 buses match the plan. The table gives the main
figures of each level.

.. list-table:: Figures of clean run c6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rle_part``, run p22
     - ``ornans_rle``, run t39
   * - Setup slack, worst
     - +0.425 ns (func, slow)
     - +1.461 ns (func, slow)
   * - Setup slack, func at the slow corner
     - +0.425 ns
     - +1.461 ns
   * - Hold slack, worst
     - +0.076 ns (fast)
     - +0.076 ns (fast)
   * - Static IR drop
     - 0.030%
     - 0.062%
   * - Placed cells
     - 16,389
     - 12,939
   * - Current density, worst share of the LEF limit (``make current-density``)
     - 17.6% (``VSS``, Metal1)
     - 34.3% (``VDD``, Metal1)
   * - Spare cells (``make check-spares``)
     - 160 of 160, 14 clusters
     - 126 of 126, 15 clusters

Flat timing and the level checks were run on the same layouts:

* Flat timing of runs t39 and p22 passed in both modes at both corners. In mode func the worst
  setup is +0.987 ns (at a read data register of the partitions' record macros) and the worst hold
  +0.199 ns at the slow corner, and the worst hold at the fast corner is +0.076 ns. In mode shift
  the worst setup is +1.964 ns (slow).
* ``make port-budgets`` passed.
* ``make level-checks`` passed. The flops furthest from their clock's mean are the top's earliest
  ``rec_clk`` flops, 0.221 ns ahead of the mean of 1.422 ns at the slow corner, where 0.300 ns is
  allowed. The latest ``clk`` flops, at the top, arrive 0.160 ns after the mean of 2.151 ns.
* ``make bus-plan`` failed in c6 on the stop loop alone, as described above, and found every
  bus of the plan as planned.

The hand-off views of runs p22 and t39 were built in the clean run's checkout (``make handoff``)
and read back by ``make check-handoff``, which compared them with each level's netlist and
parasitics, as section Hand-off views describes. Every Liberty model agreed within 3 ps, and each
LEF matched its GDS. ``HANDOFF_RUNS`` was not set, and the table of runs at commit 3ac225c did
not yet list runs p22 and t39, so its manifest names the layouts p18 and t36. It also gives the
commit as 3ac225c with changes, because the checkout was not clean when the views were written.
The views are those of c6's layouts all the same, and each GDS has the checksum of c6's final GDS
of its level.

The partitions' ``rst_n`` pins have a reset branch of their own from the reset synchronizer's
bypass mux, built behind the clock tree. In run t14, before it, they hung at the far end of a
chain of 24 buffers that also served the top's own reset pins, and ``rst_n`` reached the clears
in ``u_part3`` with only +0.025 ns to spare in mode shift (run record Top level: the partitions'
reset branch). The top's own reset pins keep that chain. In run t39 the branch reaches the
clears in ``u_part3`` with +2.573 ns in mode shift, and the worst path of that mode runs from
``rst_n`` to the clears of the FIFO's write pointer synchronizer, with +1.964 ns.

These were not checked:

* No DRC, LVS or antenna check was run with the block placed in a chip. Spacing between the
  block's shapes near its edges (pins, strap ends and wires) and the chip's shapes is unchecked,
  and so is the MX orientation.
* The LEF is compared with the GDS in R0 only (section Checking the views). Neither view was
  read in MX, and the LEF's antenna data were not compared with the layout.
* The views were read back only with OpenROAD, its timer and KLayout, and by sign-off's open
  tools. No other vendor's tools have read them.
* Timing has no crosstalk or noise analysis, and the parasitic corners scale one extraction.
* The ports are timed against the budgets above, with their model driver and load. Timing with
  the real neighbours, and the IR drop of the chip's grid, are the chip's to check.
* Sign-off's release bars were not run on the layouts of clean run c6.


Hand-off views
--------------

The block is handed over as two sets of views, one of the partition ``rle_part`` and one of the
top ``ornans_rle``. ``make handoff`` writes them from the routed layouts that sign-off passed
into ``build/handoff/rle_part/`` and ``build/handoff/ornans_rle/``, with a manifest in
``build/handoff/manifest.json``. No view is kept in the repository. In the table, ``LEVEL``
stands for either level.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - The flow's final GDS. The top's holds the partition's GDS, placed four times, so it is the
       whole block.
   * - LEF
     - ``LEVEL.lef``
     - Pins with their antenna data, the supply pins ``VDD`` and ``VSS``, and obstructions over
       the whole outline. The partition obstructs Metal1 to Metal5 and has its supply pins on
       TopMetal1, which the top crosses with signals. The top obstructs every layer up to
       TopMetal2 and has its supply pins on its TopMetal2 straps.
   * - Liberty
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
     - A timing model of one corner, written in a session with only that corner loaded, from that
       corner's parasitics and from constraints without driving cells. The arcs hold the clock
       tree's latency and no derate, so the user applies its own OCV.
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - The routed netlist, written from the final DEF. ``LEVEL.v`` leaves out the cells without
       signal pins (fill), for timing and simulation. ``LEVEL_physical.v`` has every cell and the
       supply connections, for LVS and power. Both hold the router's antenna diodes.
   * - SPEF
     - ``LEVEL_max_rc.spef``, ``LEVEL_nom_rc.spef``, ``LEVEL_min_rc.spef``
     - Parasitics at max, nominal and min RC, which go with the slow, typical and fast corners.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as the timer reads them from the level's source constraints,
       with the port budgets, drivers, loads, derates and exceptions. The partition's are its
       budgets. Port delays count from the register nearest the mean clock arrival at the slow
       corner, which each file names as ``-reference_pin``.
   * - manifest
     - ``manifest.json``
     - Every file with its view, the file it came from, the commit of the checkout that wrote
       it, the layout run (table of runs), its size and its sha256 checksum. For each level it
       also gives the verdict of the last whole sign-off and any file that sign-off read and that
       has changed since.

Sign-off extracts each level once, with the kit's nominal rule set for OpenRCX
(``IHP_rcx_patterns.rules``). It takes max RC as that extraction with its capacitance times 1.12
and min RC with its capacitance times 0.88, and leaves the resistance as extracted. ``make
parasitics-LEVEL`` does the same from the level's final DEF and writes ``6_final_CORNER.spef``
beside it. These files are the SPEF views, and each Liberty model of either level is written from
the one of its corner. For runs p8 and t9 (``make handoff`` at commit 19d5de0) every one of them
equals sign-off's apart from its date line. Their total capacitance at max, nominal and min RC is 133.32, 119.04 and 104.75 pF in the
partition and 394.51, 352.24 and 309.97 pF in the top. Flat timing (``make flat-timing``) reads
sign-off's own SPEF of each level and corner, so it times the parasitics of the views.

Rebuilding
~~~~~~~~~~

``make handoff`` first reads each level's report of its last whole sign-off. It fails when the
verdict is not PASS or when a file that sign-off read has changed since, and judges this again
once the views are written, because it writes the partition's models again and the top's
sign-off read them. With ``HANDOFF_UNSIGNED=1`` it goes on, and the manifest lists the changed
files. The manifest names each level's layout run after its last run in the table of runs at the
stage of its layout (final, or eco for the ECO'd top), or after ``HANDOFF_RUNS`` (for example
``HANDOFF_RUNS="rle_part=p8 ornans_rle=t9"``). It runs these steps, about a minute in all, each
of which can also be run alone:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Writes
   * - ``make parasitics-LEVEL``
     - the level's SPEF at the three RC corners, again only when its final DEF is newer
   * - ``make abstract-rle_part``
     - the partition's LEF and Liberty, after its parasitics
   * - ``make handoff-netlist-LEVEL``
     - the level's two netlists
   * - ``make abstract-ornans_rle``
     - the top's LEF and Liberty, after its parasitics, each corner with the partition's model of
       that corner
   * - ``scripts/handoff.py sdc`` and ``collect``
     - the SDC files, with ``clk`` at ``MAIN_PERIOD_NS`` (8.000 ns unless given), the copies in
       ``build/handoff/`` and the manifest, which records that period

``HANDOFF_VARIANT`` and ``HANDOFF_SIGNOFF`` set the top's flow variant and sign-off folder,
``base`` and ``build/signoff/ornans_rle`` unless set. The report of a sign-off run with ``--only``
is partial, so the top then counts as not signed off.

Both abstracts are written by ``flow/scripts/abstract.tcl``, one session a corner. The script
removes the constraints' derates before it writes the model, because the timer keeps them in a
model's setup and hold arcs but leaves them out of its clock-to-output arcs. The top's model is
built on the partition's, so both are written again whenever the partition changes. The timer
leaves path exceptions that use ``-through`` or ``-to`` out of a model. In the top's model this
concerns only ``scan_en`` and ``test_mode``, which are timed against both clocks.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the views back in OpenROAD, OpenSTA and KLayout and fails on any of
these:

* a view that is missing or differs from its checksum in the manifest,
* a top GDS that does not place the partition four times, whose partition cell differs from the
  partition's GDS, or that has an empty cell other than the SRAM cells that the kit leaves empty,
* a LEF that does not match its level's GDS (below),
* a netlist that does not link against the kit's LEF and the hand-off LEFs (the top's against
  the partition's), a port that is no pin of the level's LEF or has another direction, or a LEF
  that obstructs fewer layers than listed above,
* an SDC that does not read onto its level's netlist, or reads with warnings,
* a SPEF line that names no object of the netlist, or a net with loads that
  ``report_parasitic_annotation`` lists as unannotated (the drivers it lists are unused SRAM
  outputs, which drive no net),
* a Liberty model whose port timing differs from the level's netlist with the SPEF of the same
  corner by more than 10 ps (``HANDOFF_TOLERANCE``).

For the last item, both are timed under the same plain constraints: one 10 ns period on every
clock, asynchronous clocks, 0.1 ns input transitions, 20 fF loads and no derate. The figures
compared are the clock-to-output (max and min) at each output and the setup and hold times at
each input of the pass-through bus and the south link in the top, and of the feed,
configuration, record, grant and stop ports in the partition. A model written from the same
parasitics as the netlist agreed within 6 ps, the error of interpolating its tables.

The LEF of each level is compared with its GDS by ``scripts/check_lef_gds.py``, which
``scripts/check_handoff.py`` calls and which also runs alone. It takes the routing layers from the
kit's technology LEF and their GDS numbers from the flow's layer map, which puts the drawn shapes
on datatype 0, the pin shapes on datatype 2 and their labels on datatype 25 (Metal3 is 30/0, 30/2
and 30/25). It fails on any of these:

* a LEF ``SIZE`` other than the GDS's die area (189/4),
* a LEF pin shape that is not covered by GDS pin shapes of the same layer in the top cell whose
  net (the GDS's net property) or label is the pin's name, or that is not drawn on datatype 0,
* a LEF pin without shapes, a pin without a label of its name on one of its shapes, a GDS pin
  shape that no LEF shape of its net or label covers, or a label that names no LEF pin,
* a shape anywhere in the GDS hierarchy on a routing layer, Metal1 to TopMetal2, that lies
  outside the LEF's obstructions and pins of that layer.

The last item holds the partition to its open TopMetal1. The top's signals cross the partitions on
that layer, so the partition may have nothing on it but its supply straps. On the views of clean
run c6 (runs p22 and t39) all of this passed at both levels within ``make check-handoff``: every
LEF pin shape lay on a GDS pin shape of its pin (296 in the partition, 851 in the top), every pin
had its label, and no routing shape lay outside the obstructions and pins. It had passed on the
views of clean run c3 (run record LEF against GDS) and of clean run c4 as well.

``make check-handoff-bad`` runs the check on a copy of the top's views with the arc of
``exp_out[5]`` scaled by 1.2 in the slow model, the net of ``exp_out[5]`` taken out of the max
RC SPEF and the min RC SPEF deleted, and passes only when the check reports each of the three.
It then compares two damaged LEFs with their GDS: the top's with the shape of ``exp_out[5]``
moved up by one Metal3 track (0.42 um), which must be reported off its GDS pin shape, and the
partition's without its Metal5 obstruction, which must leave Metal5 shapes uncovered.

``make check-handoff`` last ran in the checkout of clean run c6 (commit 3ac225c), on the partition
of run p22 and the top of run t39, and every view of both levels passed, each model within 3 ps of
its netlist, with the differences below. ``make check-handoff-bad`` was not run there, and the run
records Hand-off views check and LEF against GDS give its earlier runs. In clean run c4 (commit
ca26977), on the views of runs p18 and t36, every model agreed within 5 ps, in clean run c3
(commit beff50f), on the views of runs p11 and t19, within 4 ps, and in clean run c2 (commit
df6d993), on the top of run t14, within 3 ps. An earlier run at commit 19d5de0, on the
partition of run p8 and the top of run t9, passed with up to +6 ps at the top's clock-to-output in
the slow model (run record Hand-off views check). The top was not laid out again for that run, so
its models came from the layout of run t9, which was built and signed off on the partition's
earlier models.

.. list-table:: Largest difference between model and netlist, clean run c6
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model less netlist
     - slow
     - typical
     - fast
   * - top, clock-to-output
     - -3 ps
     - ±2 ps
     - ±2 ps
   * - top, setup and hold
     - ±1 ps
     - -1 ps
     - under 1 ps
   * - partition, clock-to-output
     - ±2 ps
     - -2 ps
     - ±1 ps
   * - partition, setup and hold
     - under 1 ps
     - under 1 ps
     - under 1 ps
