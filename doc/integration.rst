Integration notes
=================

Ornans-RLE is one hard block of the fail-capture ASIC, placed once per device site. It takes the
compare block's fail stream on its north edge, returns run records to the capture-memory
controller on its south edge, and carries the pattern generator's expected-data bus from its west
edge to the pin-electronics formatter on its east edge. Its behaviour at the pins is given in the
Ornans-RLE interface document and its floorplan and budgets in the Ornans-RLE specification.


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
     - ``fail_valid``, ``fail_tag[23:0]``, ``fail_data[127:0]``, ``clk``, ``rst_n`` and
       ``test_mode`` at the centre
   * - west
     - pattern generator
     - ``exp_in[143:0]``, level with the north strip
   * - east
     - pin-electronics formatter
     - ``exp_out[143:0]``, level with the north strip
   * - south
     - capture-memory controller
     - ``link_valid``, ``link_data[63:0]``, ``link_ready``, ``rec_clk`` and ``rec_rst_n`` at the
       centre, the scan ports (section Scan) along the rest of the edge

The block is a rectangle of 4,008.00 x 1,867.32 um, placed in R0. The outline was fixed at RTL
freeze and changes only with the RTL. Inside the block signals use Metal1 to TopMetal1, and
TopMetal2 carries only the block's power straps, which are also its supply pins (VDD and VSS). The
chip routes no signals over the block.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 8.695 ns (115 MHz)
     - The clock of the compare block, the pattern generator and the formatter. Every north,
       west and east signal port is timed against it.
   * - ``rec_clk``
     - 10.0 ns (100 MHz)
     - The capture-memory controller's clock, asynchronous to ``clk``. The link is timed against
       it, and the block crosses between the two clocks inside its FIFO.

Both clocks run at 40 ns (25 MHz) in scan shift, driven from one source, since the shift
constraints time the two domains together. Neither clock is divided or generated inside the
block, and each has one pin at the centre of its edge.


Resets
------

``rst_n`` resets the ``clk`` domain and ``rec_rst_n`` the ``rec_clk`` domain. Both are active low
and synchronized inside the block on both edges, so they may come from any source. The clocks
must run while a reset is asserted or released.

At power-up both resets are held low together for at least three cycles of each clock, which
also empties the FIFO, and they may then be released in either order. The block's outputs mean
nothing until the resets have acted. The controller must ignore ``link_valid`` until
``rec_rst_n`` has been low for two ``rec_clk`` edges.

Each reset may later be asserted alone, in the middle of traffic. A ``clk`` reset ends the open
map and drops every record not yet in the FIFO, and the records already in the FIFO are still
delivered. A ``rec_clk`` reset idles the link and keeps every record, so a record that was
offered and not taken is offered again after release. The exact timing at the pins is in the
interface document, section Clocks and resets.

The FIFO's pointers are cleared by ``por_n = rst_n | rec_rst_n``, so the FIFO is emptied whenever
both resets are low at the same time, even briefly. A reset of one domain must therefore not
overlap the other reset, and must not be asserted within 10 ns of the other's release. The 10 ns
cover the 8.695 ns to which each reset pin's path inside the block is bounded.

With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset pins act directly, as
scan requires. ``test_mode`` is 0 in functional operation.


Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. The block's ports are
characterized with an sg13g2_buf_2 driver and a 20 fF load. Every signal port meets a flop just
inside the block.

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
     - 25% of the period

Minimum outside delays are 0. Hold at the block's inputs is met for a neighbour whose output
changes no earlier than the clock edge.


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

The block has 55 scan chains on ``scan_in[54:0]`` and ``scan_out[54:0]``, all with their pins on
the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - Bits
     - Clock
     - Chains
     - Pins
   * - ``[12k+11:12k]``, k = 0 to 3
     - ``clk``
     - partition k's 12, about 290 flops each
     - under partition k
   * - ``[52:48]``
     - ``clk``
     - the top's 5, about 290 flops each
     - east of the east FIFO macro, with ``scan_en``
   * - ``[54:53]``
     - ``rec_clk``
     - the top's 2, about 235 flops each
     - east of the east FIFO macro

``scan_en`` is the shift enable and also the test enable of every clock gate. Shift runs at
25 MHz on both clocks, from one source, with ``test_mode`` at 1. The chains are stitched after
placement, so their order within a chain is given with each layout, and the RTL ties
``scan_out`` to 0.


Hand-off views
--------------

Each view comes from a make target of the block's repository. The flow writes a level's results
to ``build/flow/<level>/results/ihp-sg13g2/<level>/base/``. Both levels are routed, and the views
below were built from the layouts that gave SIGNOFF PASS (run p6 for the partition, run t9 for
the top).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - View
     - Make target
     - Result
     - Built
   * - GDS
     - ``make final-rle_part``, ``make final-ornans_rle``
     - ``6_final.gds``, the top's with the four partitions merged in
     - both levels
   * - LEF
     - ``make abstract-rle_part``
     - ``rle_part.lef``, pins, obstructions and supply pins
     - partition only, no target for the top
   * - Liberty
     - ``make abstract-rle_part``
     - ``rle_part_slow_1p08V_125C.lib``, ``rle_part_typ_1p20V_25C.lib``,
       ``rle_part_fast_1p32V_m40C.lib``
     - partition only, no target for the top
   * - netlist
     - ``make synth-<level>``, ``make place-<level>``, ``make final-<level>``
     - synthesized netlist, placed netlist with scan stitched (``placed.v``), routed netlist
       (``6_final.v``)
     - both levels, routed
   * - SPEF
     - ``make final-<level>``
     - ``6_final.spef``
     - both levels
   * - SDC
     - none, a source file
     - ``constraints/<level>.sdc``, modes func and shift by ``SIGNOFF_MODE``
     - both levels

The top's LEF and Liberty are not built, since the Makefile has no target for them. No single
target collects the views.
