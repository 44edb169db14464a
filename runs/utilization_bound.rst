Utilization bound of the fixed outlines
=======================================

The floorplan script stopped on any netlist that needed more than 52% of the partition's core,
the utilization from which the outline was fixed at RTL freeze. Release 1.4's synthesized netlist
needs 1,341,558 of the 1,342,656 um2 at 52%, so any RTL change that adds cells stopped the flow,
although the rows were far from full: at global route the partition's cells take 344,081 um2 of
its 902,633 um2 of rows (38.1%, run u0). We ran the partition flow on the fixed outline with part
of the rows taken away, to find how much logic placement and routing really carry there.

Method
------

The hook ``flow/scripts/blockages.tcl`` runs ahead of global placement when ``EMULATED_SHARE``
is set. It places one placement blockage of the same width every 120 sites along each row,
shifted by a quarter of that from row to row and kept out of the register regions, so that the
cells present at that point (325,906 um2) fill the given share of the rows left free. The same
netlist is then placed and routed as a larger one would be on the same outline. Its synthesized
equivalent is the real netlist (298,877 um2 of cells and scan twins at this commit) scaled by the
rows over the rows left free, and the table gives the utilization that the floorplan script would
compute for it.

Blockages keep cells out but leave their tracks to the router, which would make routing look easier
than it is, since the added logic would bring its own wires. In runs u5 to u7 the global router's
capacity is therefore cut as well, per layer, by the demand of the run without the cut at the same
share times the growth of the logic. At 70% that sets ``ROUTING_RESERVE`` on the command line to
``Metal2 0.467 Metal3 0.427 Metal4 0.497 Metal5 0.393``, against 0.3 on every layer. At 80% and 90%
the demand of u3 (70%) stood in, which understates it a little. The cut is uniform over the die,
so Metal5 over the SRAMs loses some capacity that new logic would not use. ``PLACE_DENSITY`` was
set 0.1 above the share.

All runs are at commit 3fb4049 with the main clock at 8.000 ns and ``FLOW_THREADS=4``, each in
its own flow variant (``make report-grt-rle_part VARIANT_rle_part=u5 EMULATED_SHARE=0.70
PLACE_DENSITY=0.80 ROUTING_RESERVE=...``). A run to global route took 70 to 100 s (u7 six
minutes), so we ran eight, first with blockages alone and then with the capacity cut as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Share of free rows before placement
     - Floorplan equivalent
     - Capacity cut
     - Cells at global route (um2, share of free rows)
     - Global route usage
     - Overflow
     - Setup WNS, hold WNS (ns)
   * - u0
     - 36.1%
     - 51.9%
     - no
     - 344,081 (38.1%)
     - 16.7%
     - 0
     - +0.264, +0.094
   * - u1
     - 49.9%
     - 60.5%
     - no
     - 347,742 (53.3%)
     - 19.2%
     - 0
     - +0.294, +0.097
   * - u2
     - 60.3%
     - 66.8%
     - no
     - 353,935 (65.4%)
     - 20.6%
     - 0
     - +0.012, +0.100
   * - u3
     - 69.6%
     - 72.6%
     - no
     - 349,019 (74.5%)
     - 21.1%
     - 0
     - +0.231, +0.083
   * - u4
     - 60.3%
     - 66.8%
     - yes
     - 354,069 (65.5%)
     - 24.1%
     - 0
     - +0.177, +0.099
   * - u5
     - 69.6%
     - 72.6%
     - yes
     - 349,012 (74.5%)
     - 26.2%
     - 0
     - +0.232, +0.090
   * - u6
     - 79.6%
     - 78.8%
     - yes
     - 357,482 (87.3%)
     - 31.0%
     - 15
     - +0.193, +0.096
   * - u7
     - 89.7%
     - 85.0%
     - yes
     - (stopped)
     - 68.4%
     - 39,916
     - (stopped)

Timing is the flow's report at global route in sign-off's functional mode at both corners
(``timing_5_1_grt_func.rpt``). Every placement was legal. Usage is against the capacity that
the run left to the global router.

Up to 70% (u5) nothing changed in kind. The worst clock path stayed the feed input's clock gate
enable at +0.22 to +0.29 ns, and the lower figures of u2 and u4 are reset recovery paths, whose
slack moves with the route of the reset tree (u2 and u4 share their placement). The tightest
gcell fell from 99% of what detailed routing can fill in u0 to 74% in u5, because the placer
spread the engine's logic over more rows. Run u5 went on through detailed routing without decap
and reached 0 router violations, +0.228 ns setup and +0.082 ns hold on extracted parasitics.

At 80% (u6) the global route first ended with overflow, 15 gcell edges one track over the cut
capacity, all with free tracks left:

.. code-block:: text

   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   Total           552513        171290           31.00%             1 /  2 / 15

They lie in three places. The first is the east end of the 512 x 16 record macro's pin edge
(x 396 to 468 um, y 324 to 338 um), where the engine's nets to both record macros leave the 30
rows between them and turn north past the macro. The second is the feed channel between the
banks (x 490 to 518 um, y 1,267 um), and the third is the record queue at the east edge (x 900 to
969 um, y 396 to 496 um). The worst clock path moved to the 512 x 32 record macro's read data
register (+0.19 ns). The detailed route of u6, which sees all tracks, still ended with 0
violations and +0.238 ns.

At 90% (u7) detailed placement moved the cells three times as far as in u0 (137,143 um against
40,786 um), and global routing stopped:

.. code-block:: text

   [WARNING GRT-1285] 1576 nets must cross the edge of the area from (0.0, 547.2) to (969.6, 1216.8) um,
   but at these settings the router counts 992 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 164% near
   (374.4, 331.2) um.
   [ERROR GRT-0232] Routing congestion too high.

The SRAMs close Metal1 to Metal4, the banks take 833 of the 960 um along the north edge and the
record macros the south-west corner. Every wire between the banks and feed in the north and the
engine and queue in the south must cross the middle of the partition in the 127 um between the
banks, east of the record macros, or on Metal5 over them. The engine's rows between the record
macros open only to the east, so that mouth overflows first, and the middle band's crossing runs
out next.

Bound
-----

The last step without overflow is u5, whose netlist would need 72.6% of the core by the
floorplan script's measure. The first overflow came at 78.8% (u6), and routing failed at 85.0%
(u7). We set the partition's bound to 70%, below the last clean step, because the emulated logic
has no timing paths, clock sinks or hold cells of its own, and because its wiring is an estimate.
The floorplan check in CI and the level checks hold the placed and routed partition to 76%, the
same bound with the 14 to 15% that layout adds to the synthesized cells (55.1% placed, 340,590 um2
of cells at this commit's CI placement).

The top could not be emulated the same way. About seven tenths of its cell area at placement is
registers held in the regions of its stations, feeds, landing registers, arbiter and FIFO, which
the floorplan sizes at 50% density, and the rows outside them hold too few slots: runs u9 (share
50%) and u10 (70%) stopped in the hook (``blockages: 1059149 um2 to block, and the slots hold
1014177 um2``). Its bound comes from the figures of run u8, its global route at this commit. The
top's cells take 245,725 um2 of its 1,403,377 um2 of rows (17.5%), and its own logic with the FIFO
macros 20.8% of the strips. Of those cells, 65,505 um2 are repeaters, clock balance cells and
port buffers beyond the partition's growth of 1.151 from synthesis to global route. Held to the
partition's clean share of 74.5% of the rows at global route, the top's netlist could reach 62.2%
of the strips, and with the same margin we set 60%. The north strip's centre already overflows
at global route in u8 (76 tracks on Metal3 and Metal5, up to 125% of what detailed routing can
fill at the partitions' top edge just east of the centre), and detailed routing clears it. That
congestion comes from the buses and feeds, which no area bound covers.

What was not run
----------------

No sign-off ran on any of these layouts. Decap was left out of the detailed routes of u5 and u6,
because the decap script places its cells over blockages and the flow's placement check then
stopped (``[WARNING DPL-0004] Placed in rows check failed (34943)``). The decap targets of the
macro and register groups are already short in release 1.4, and a fuller partition leaves less
room. No step between 72.6% and 78.8% was run, no other placement seed, and no larger top.
