Top buses against the bus plan
==============================

``make bus-plan`` holds the routed top to the specification's Bus plan. On run t9 it failed with
10 findings. Remade from the sign-off outputs of run t11, it found 9 of the same kinds: repeater
spacing over the plan's 1,000 um on six buses, TopMetal1 wire on the FIFO read and link buses,
and short TopMetal1 pieces on the fail ingress. Run t11 had also lost flat setup on the feed to
partition 3 (+0.561 ns, against +1.136 ns in t9) to weak drivers on long nets.

Causes
------

The timing repair behind the clock tree sizes for slack alone. Where a long net's path met timing,
it took out the placement's buffers and rebuffered with the smallest cells (t11: "Removed 314
buffers", then ``sg13g2_buf_1`` and ``sg13g2_inv_1`` driving 205 and 270 fF at 1.3 to 1.7 ns
edges). Nothing held a net to a wire length, and the library's slew limit of 2.5 ns let those
edges pass. The pass-through had one repeater about 580 um past station A, which left 1,391 um to
station B.

The FIFO's read side sat west of the west FIFO macro and level with it, while its read registers
stand at the macros' north pin edge and the link pins were between the macros. The router took
read data down over the macros on TopMetal1, the only vertical layer there, and west on Metal5
(t11, ``net3672``: TopMetal1 from y = 195 to 60 um at x = 1,588 um). The link crossed the west
macro to reach its pins.

The short TopMetal1 pieces are the detailed router's antenna bridges (t11: "Inserted 305 jumpers
for 302 nets"), 67 on ``exp_in`` and 2 on ``fail_tag``: 1.65 um over Metal5 wires, and 2.6 to
5 um over Metal4 ones, which a track pitch of 2.28 um no longer covers. All of them sat on input
nets whose port buffer stood far from its pin (``exp_in[52]``: 399 um). The top's pins carry no
diffusion, so the buffer's gate sees all of that wire.

Fix
---

The top's hook behind the clock tree (``flow/scripts/top_post_cts.tcl``) now runs:

#. ``fifo_keepout.tcl``: a TopMetal1 routing obstruction over each FIFO macro. Nothing of the top
   lies south of them, so no signal needs to cross them north to south.
#. ``bus_repeaters.tcl``: each port's buffer is placed at its pin; ``set_max_transition 0.7``
   (8% of the period); the pass-through's repeaters between stations are taken out;
   ``repair_design -max_wire_length 900``, a tenth inside the plan's spacing; the pass-through's
   repeaters are spread evenly over each segment and their drivers sized again. The nets ahead of
   reset pins stay out of these passes. The later repairs run with ``SKIP_BUFFER_REMOVAL = 1``.
#. ``clock_balance.tcl``, now on the placement that the repeaters leave, after any tree buffer
   with an edge over 0.3 ns on the trial routes has been made larger.
#. ``cts_repair.tcl`` as before.

The read side's region now reaches from the macro's foot up to the read registers' rows (y =
26.46 to 181.44 um, x = 927.84 to 1,240.80 um), and the link pins lie under it on the south edge
(x = 988.80 to 1,240.80 um, east of partition 0's scan pins). ``rec_clk`` and ``rec_rst_n`` stay
between the macros.

``scripts/bus_plan.py`` now follows a data bus forward from the top's own driver behind its
repeaters. It followed the anchor's net before, so once a repeater stood on a grant's branch to its
partition, the history registers on the grant register's net dropped out of the bus (3 of 4 at
t12's global route). From the driver it finds all eight on t11 and on every later run, and the
plan now counts eight.

Runs
----

Run t12 was built on partition p8 with the views without derates of commit 58e4525. A first
floorplan for it, with the read side up to the arbiter's top row, made the tree builder build
``clk`` 34 levels deep (550 buffers, 2.4 to 4.4 ns at the slow corner, against 11 levels and 270
buffers for that placement's neighbours). That placement was dropped before routing and is not
recorded. Run t12 cleared every finding of t9 and t11, but the level check failed:

.. code-block:: text

   FAIL: clk at slow_1p08V_125C: flop of top arrives 0.524 ns off the mean of 2.462 (limit 0.300), at u_fail_ingress.send_total_q[5]$_DFF_P_/CLK

The builder had left an ``sg13g2_buf_1`` with a 0.62 ns edge on the trunk to the ingress, whose
delay grew from the balance's trial route to the extraction. The ingress flops then came late
against the north inputs, whose budgets count from the mean arrival, and flat hold failed on
``fail_data[125]`` (-0.078 ns at the slow corner). That gave the driver sizing and the balance
after the repeaters.

Main was then merged at commit aaf94b8 (tightened partition budgets, synthesis at high effort),
and the partition rebuilt as run p11. Run t13 held the reset nets out of the repair behind the
tree as well. The repair could then no longer shorten them, and flat timing failed in mode shift
at -0.275 ns from ``rst_n`` into ``u_part3``. Run t14 is the build without that, and the same
build was made once before t13, with the same figures.

.. list-table::
   :header-rows: 1

   * - Bus plan, finding
     - t9
     - t11
     - t12
     - t14
   * - pass-through spacing (um of 1,000)
     - 1,391
     - 1,391
     - 723
     - 835
   * - feed 0 and feed 3 spacing
     - 1,422, 1,673
     - 1,382, 1,675
     - 833, 730
     - 870, 853
   * - grants and stop spacing
     - 1,065
     - 1,065
     - 702
     - 813
   * - FIFO read, link spacing
     - 1,335, 1,080
     - 1,334, 1,080
     - 799, 264
     - 894, 293
   * - FIFO read on TopMetal1
     - 792 um, 9 nets
     - 662 um, 6 nets
     - none
     - none
   * - link on TopMetal1
     - 55 um, 4 nets
     - 665 um, 15 nets
     - none
     - none
   * - bridges over a pitch (pass-through, fail ingress)
     - 3 um, 5 um
     - none, 2.6 um
     - none
     - none
   * - flat slack at a station
     - none
     - none
     - 6 (hold at the ingress)
     - none
   * - findings
     - 10
     - 9
     - 6
     - 0

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Flat setup
     - Flat hold
     - Flat shift setup
     - Sign-off setup, hold
     - Level check, slow
     - Top cells, area (um2)
   * - t11
     - p6
     - +0.561
     - +0.072
     - +1.563
     - +0.561, +0.069
     - PASS, +0.175
     - 9,913, 204,280
   * - t12
     - p8
     - +1.107
     - -0.078
     - +0.907
     - +1.180, +0.028
     - FAIL, +0.524
     - 12,303, 230,307
   * - t13
     - p11
     - +0.882
     - +0.044
     - -0.275
     - +0.768, +0.044
     - not run
     - 12,375, 233,257
   * - t14
     - p11
     - +0.981
     - +0.057
     - +0.025
     - +1.039, +0.057
     - PASS, +0.285
     - 12,173, 232,691

Flat figures are the worst in mode func (setup at the slow corner, hold at the fast one) and in
mode shift at the slow corner, on each level's sign-off outputs. Sign-off is ``signoff run
signoff/ornans_rle.toml --only slack,clocks,electrical,antenna,routing`` (all five PASS for t12
and t14), and the partition's ``--only slack,clocks,electrical`` (p11: setup +0.531 ns, hold
+0.052 ns). The level check's column gives the latest top flop against the mean of both levels.
In t14 the feed to partition 3 has +1.039 ns in sign-off, where t11 had +0.561 ns, and its worst
flat setup is inside the partitions. ``make port-budgets`` passes on t14.

Open and unchecked
------------------

* The flow's own constraints, read without a mode, time the test mode's reset bypass
  (``test_mode`` to ``u_partk/rst_n`` and the landing registers' clears) at the functional
  clock. It missed by 0.61 ns in t12 and by 1.06 ns in t14 (flow's final report), where t11 met
  it. Sign-off's modes pass. In flat timing, mode shift, ``rst_n`` reaches ``u_part3``'s clears
  with +0.025 ns against its bound of 8.695 ns: the top's side arrives at 6.20 ns (4.63 ns in
  t11) through about 27 buffers, which the repair lays against crosstalk while it chases the
  bypass, and the partition's side takes 2.07 ns.
* Run t15 took the timing from ``test_mode`` out of the flow's constraints, to stop the
  repair from chasing the bypass. The reset net kept its chain of buffers, and it grew: in flat
  timing, mode shift, ``rst_n`` reached ``u_part0`` at -1.382 ns, and hold at station A fell to
  -0.010 ns. So the chain is not the bypass's doing alone, and its cause is still open. The change
  was taken back, and the top is built as in t14. The chain was later traced to the
  placement's own repair and taken off the partitions' pins in run t19 (run record Top level:
  the partitions' reset branch).
* The repeaters add about 2,300 cells (+14% of the top's cell area) and the slowest north
  inputs lost hold margin, since their buffers now stand at the pins (flat +0.136 ns at the slow
  corner, +0.086 ns at the fast one, on ``u_fail_ingress``).
* The ingress flops are still the latest of the top (+0.285 ns of the 0.300 ns allowed).
* No whole sign-off was run, nor ``make current-density``, which reads one. Partition p11 was
  signed off only with ``--only``.
