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
   :widths: 12 34 54

   * - Edge
     - Neighbour
     - Pins
   * - north
     - compare block
     - ``fail_valid``, ``fail_tag[23:0]``, ``fail_data[127:0]``, ``clk`` at the centre,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[36:0]``, ``scan_out[36:0]``
   * - west
     - pattern generator
     - ``exp_in[143:0]``
   * - east
     - pin-electronics formatter
     - ``exp_out[143:0]``
   * - south
     - capture-memory controller
     - ``link_valid``, ``link_data[63:0]``, ``link_ready``, ``rec_clk`` at the centre,
       ``rec_rst_n``, ``scan_in[37]``, ``scan_out[37]``

The block is a rectangle of about 3,880 x 1,820 um, placed in R0. The outline is an estimate until
RTL freeze, when it is fixed from the measured partition area. Inside the block signals use
Metal1 to TopMetal1, and TopMetal2 carries only the block's power straps, which are also its
supply pins (VDD and VSS). The chip routes no signals over the block.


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

Both clocks run at 40 ns (25 MHz) in scan shift. Neither is divided or generated inside the
block, and each has one pin at the centre of its edge.


Resets
------

``rst_n`` resets the ``clk`` domain and ``rec_rst_n`` the ``rec_clk`` domain. Both are active low
and synchronized inside the block on both edges, so they may come from any source. The clocks
must run while a reset is asserted or released. At power-up both are held low together for at least three cycles of each clock,
which also empties the FIFO, and they may then be released in either order.

Each reset may later be asserted alone, in the middle of traffic. A ``clk`` reset ends the open
map and drops its records on the ``clk`` side, and the records already in the FIFO are still
delivered. A ``rec_clk`` reset idles the link and keeps every record, so a record that was
offered and not taken is offered again after release. The exact timing at the pins is in the
interface document, section Clocks and resets.

The FIFO is emptied whenever both resets are low at the same time, even briefly. A single-domain
reset must therefore not overlap the other reset, and must not be asserted within 10 ns of the
other's release.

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
   * - scan, functional mode
     - ``scan_out``
     - ``clk``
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
delivers one record per ``rec_clk`` cycle while ``link_ready`` is high. The controller may hold
``link_ready`` low for as long as it likes. The block then fills its FIFO and drops new records,
and every loss is reported in overflow records with the bands it covers. The record formats are
in the interface document, section Record formats.


Scan
----

The block has 38 scan chains on ``scan_in[37:0]`` and ``scan_out[37:0]``, 37 on ``clk`` and one
(bit 37) on ``rec_clk``. ``scan_en`` is the shift enable and also the test enable of every clock
gate. Shift runs at 25 MHz with ``test_mode`` at 1.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block with the four partition instances merged in
   * - LEF
     - the block's abstract with pins, obstructions and supply pins
   * - Liberty
     - timing models at slow_1p08V_125C and fast_1p32V_m40C
   * - netlist
     - gate-level Verilog of the top and the partition, with scan stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for modes func and shift

The Makefile builds every view from a clean checkout.
