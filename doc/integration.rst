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

The block is a rectangle of 4,008.00 x 1,867.32 um for the current RTL, placed in R0. The
outline follows each synthesis until RTL freeze, when it is fixed from the measured partition
area. Inside the block signals use Metal1 to TopMetal1, and TopMetal2 carries only the block's
power straps, which are also its supply pins (VDD and VSS). The chip routes no signals over the
block.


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
partition and 394.51, 352.24 and 309.97 pF in the top. Flat timing (``make flat-timing``) scales
its own extraction differently, by 1.19 in resistance and 1.09 in capacitance at max RC and by
0.81 and 0.91 at min RC, so its parasitics are not those of the views.

Rebuilding
~~~~~~~~~~

``make handoff`` first reads each level's report of its last whole sign-off. It fails when the
verdict is not PASS or when a file that sign-off read has changed since, and judges this again
once the views are written, because it writes the partition's models again and the top's
sign-off read them. With ``HANDOFF_UNSIGNED=1`` it goes on, and the manifest lists the changed
files. The manifest names each level's layout run after the last final run in the table of runs,
or after ``HANDOFF_RUNS`` (for example ``HANDOFF_RUNS="rle_part=p8 ornans_rle=t9"``). It runs
these steps, about a minute in all, each of which can also be run alone:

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
     - the SDC files, the copies in ``build/handoff/`` and the manifest

Both abstracts are written by ``flow/scripts/abstract.tcl``, one session a corner. The script
removes the constraints' derates before it writes the model, because the timer keeps them in a
model's setup and hold arcs but leaves them out of its clock-to-output arcs. The top's model is
built on the partition's, so both are written again whenever the partition changes. The timer
leaves path exceptions that use ``-through`` or ``-to`` out of a model. In the top's model this
concerns only ``scan_en`` and ``test_mode``, which are timed against both clocks.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` reads the views back in OpenROAD and OpenSTA and fails on any of these:

* a view that is missing or differs from its checksum in the manifest,
* a top GDS that does not place the partition four times, whose partition cell differs from the
  partition's GDS, or that has an empty cell other than the SRAM cells that the kit leaves empty,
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
``make check-handoff-bad`` runs the check on a copy of the top's views with the arc of
``exp_out[5]`` scaled by 1.2 in the slow model, the net of ``exp_out[5]`` taken out of the max
RC SPEF and the min RC SPEF deleted, and passes only when the check reports each of the three.

The last run of both targets, at commit 19d5de0 on the partition of run p8 and the top of run t9,
is recorded in the run record Hand-off views check. Every view of both levels passed. The top was
not laid out again for that run, so its models come from the layout of run t9, which was built
and signed off on the partition's earlier models.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Largest difference, model less netlist
     - slow
     - typical
     - fast
   * - top, clock-to-output
     - +6 ps
     - ±1 ps
     - -2 ps
   * - top, setup and hold
     - ±2 ps
     - ±2 ps
     - ±1 ps
   * - partition, clock-to-output
     - -2 ps
     - -2 ps
     - ±1 ps
   * - partition, setup and hold
     - under 1 ps
     - under 1 ps
     - under 1 ps
