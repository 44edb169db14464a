Top global routing through the channels
=======================================

The top's first global route (run t2) failed:

.. code-block:: text

   [WARNING GRT-1285] 206 nets must cross the edge of the area from (1015.2, 273.6) to (2008.8, 1663.2) um,
   but at these settings the router counts 122 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,266 overflowing gcells, 1,079 were vertical, nearly all in the 29.76 um channel between
``u_part1`` and ``u_part2``. Two kinds of nets filled it. The FIFO's write side, its pointer
synchronizers and part of its read side were in no region, and the placer had drawn 88 of their
flops between the strips, most of them into that channel. The error records run from the ingress at the north strip's centre
to the arbiter at the south strip's centre, about 60 wires with their repeaters, and the channel
between the middle partitions is the straight way down.

The fixes, in the order they were made:

* The FIFO's write side and read pointer synchronizer join the arbiter's region, and its read
  side and write pointer synchronizer take a region west of the west FIFO macro (t3).
* The partition's LEF no longer blocks TopMetal1. Its only TopMetal1 shapes are the supply
  straps, which stay as pin shapes, so the top may run vertical wires between them (t3).
* The top keeps less of each layer in reserve for the detailed router: 15% (t4), then 5% on the
  vertical Metal2 and Metal4 (t5), and 10% on Metal3 and Metal5 (t7).
* The channels have no rows (t6). Each channel had a TopMetal1 supply pair whose via stacks down
  to the rows' Metal1 rails left 11 or 12 vertical tracks in a 7.2 um gcell under it, against
  27 beside it, and the cells there took more for their pins. Without rows, the channel's tracks all serve the
  wires that pass, and the repeaters of those wires stand in the strips.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Tightest area
   * - t2
     - first route
     - 3,626, failed
     - 275%, centre channel
   * - t3
     - FIFO regions, TopMetal1 free over the partitions
     - 1,311
     - 131%, centre channel
   * - t4
     - 15% reserve
     - 123
     - 115%, top of the centre channel
   * - t5
     - 5% on Metal2 and Metal4, narrower channel straps, a new placement
     - 515
     - 143%, along the centre channel
   * - t6
     - no rows in the channels
     - 9
     - 107%, north strip east of the ingress
   * - t7
     - 10% on Metal3 and Metal5
     - 0
     - 109%, north strip west of the ingress
   * - t9
     - the same settings, routed partition views
     - 1
     - 112%, north strip east of the ingress

Run t5 was worse than t4 with more tracks: its placement put more of the error records'
repeaters in the channel, which showed that the cells there, not the reserve, were the limit.
In t6 and t7 the router still keeps the error records in the channel rather than on TopMetal1
over a partition (under 6% of TopMetal1 is used), so the channels between partitions carry
them, as the plan foresaw only for clock, reset and test nets.

Run t7 routed with no violations and no antenna faults. Its functional setup slack, by the
flow's final report at both corners, was +0.80 ns on clk and +2.60 ns on rec_clk, and hold
+0.015 ns, apart from ``scan_in[37]`` and ``scan_out[37]`` (-6.11 ns): the constraints still
timed bit 37 against rec_clk, though the widened scan ports make it a chain of partition 3, and
gave bits 38 to 54 no delay.

Runs t8 and t9 took the constraints with the scan ports in their new layout. In t8 sign-off's
placement check stopped with a range error in OpenROAD's check_placement:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 460) >= this->size() (which is 110)

The same database passed once its register regions were removed, and failed with any one of the
north-strip regions alone, so the final database is now written without them (they only guide
placement). Run t9, from the routed partition's views, passes every timing and layout check of
``signoff run signoff/ornans_rle.toml --only timing,layout``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 81 s
   PASS  clocks       16 of 16 items passed, 151 s
   PASS  routing      6 of 6 items passed, 92 s
   figures: ... cell_area_um2=1.9745e+05 ... setup_slack_ns=1.2491 hold_slack_ns=0.039914

The one track of overflow left in t9 was cleared by the detailed router (0 violations).
