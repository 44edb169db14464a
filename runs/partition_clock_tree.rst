Partition clock tree
====================

Skew limit (runs p2 and p3)
---------------------------

The first tree of the partition (run p2, ``RUNS_PER_BAND`` 2) was built with clusters of eight
sinks and a buffer distance of 160 um, and no limit on skew. The tree builder then spent skew on
the data paths:

.. code-block:: text

   [INFO CTS-0102]  Path depth 14 - 23
   [INFO CTS-0901]  Latency 1016.2 - 1851.7 ps, skew 835.5 ps, largest slew at a register 83.1 ps

Sign-off holds the registers on port paths to 300 ps of the mean arrival, and the partition's
timing model carries one latency for all of them, so an 835 ps spread would be hidden from the
top. The tree is now built with a skew limit of 0.15 ns (run p3):

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 172.5 ps, and routing may add 68.2 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 1642.2 - 1814.7 ps, skew 172.5 ps, largest slew at a register 99.9 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Skew limit
     - Latency (ps)
     - Skew (ps)
     - Setup after repair (ns)
     - Hold after repair (ns)
   * - p2
     - none
     - 1,016 to 1,852
     - 836
     - +0.965
     - +0.101
   * - p3
     - 0.15 ns
     - 1,642 to 1,815
     - 173
     - +0.967
     - +0.100

Setup is unchanged, since the partition's paths have a nanosecond to spare. The price is a
later tree: the clock gates of the transposer and the engine put four levels behind each gate,
and the ungated registers are delayed to match. The routed partition's slow model gives a
clock tree latency of 1.69 to 2.19 ns at its clk pin, which the top's tree has to match.
Sign-off's clocks check passed on the routed partition (run p5).

Latency at 8.000 ns (runs c7, c8 and k1)
----------------------------------------

The partition's tree in clean run c8 (commit b4b802d) reaches the registers about 0.4 ns later
than the tree of release 1.4 in clean run c7 (commit b3ed455). Both trees were built with the
same options and the same slew aim at the registers, from netlists with the same 3,541 clock sinks
and 72 clock gates:

.. code-block:: text

   c7  [INFO CTS-0901]  Latency 1536.1 - 1678.9 ps, skew 142.8 ps, largest slew at a register 83.9 ps, wire 126160 um
   c8  [INFO CTS-0901]  Latency 1966.2 - 2124.5 ps, skew 158.3 ps, largest slew at a register 100.0 ps, wire 124598 um

``make clock-tree`` walks a built tree from the clk port to every sink at the slow corner, with
placement parasitics and without the derates, and ``make clock-tree-diff`` compares two walks. Their
latencies agree with the tree builder's to 3 ps. In c8 the whole delay was added ahead of the clock
gates. For the 3,161 gated registers, the five stages of the trunk down to the first branch take
0.193 ns more and the way from there to the gates 0.228 ns more, while the gates and the subtrees
behind them are unchanged (0.161 and 0.380 ns on average, against 0.162 and 0.383 in c7). The trunk
of c7 is a chain of ``sg13g2_inv_8``. That of c8 has two ``sg13g2_inv_2`` behind an
``sg13g2_inv_16``, and the second one drives 166 um of wire into an ``sg13g2_inv_8`` with a 155 ps
edge, which also slows the next stage::

   level  master         fanout  reach_um  cell_ns  slew_out  arrival_out
   c7
   3      sg13g2_inv_8   1       156.24    0.0514   0.0408    0.2950
   4      sg13g2_inv_8   1       144.96    0.0505   0.0456    0.3524
   5      sg13g2_inv_8   2       154.08    0.073    0.0734    0.4320
   c8
   3      sg13g2_inv_2   1       155.94    0.0818   0.0787    0.3554
   4      sg13g2_inv_2   1       166.50    0.1496   0.1553    0.5085
   5      sg13g2_inv_8   3       155.58    0.109     0.0868    0.6250

The same holds through the rest of the tree. The way to a register passes 7.3 cells of drive 1 or 2
in c8, which take 0.694 ns, against 4.3 cells and 0.308 ns in c7, so these cells account for 0.39 of
the 0.42 ns. The tree has 237 ``sg13g2_inv_2`` and 57 ``sg13g2_buf_1`` where c7 had 132 and 26, and
154 ``sg13g2_inv_8`` where c7 had 282. Its stages drive wires of the same reach with weaker cells
(an ``sg13g2_inv_2`` on the way to a register takes 0.100 ns on average, 0.071 in c7), and the
registers sit 1.3 levels deeper on average. The tree's buffers and inverters cover 13,376 um2
against 15,299 um2, and the clock network's power at 8.000 ns by the placement estimate is 4.26 mW
against 4.54 mW. None of the tree builder's settings in the flow bounds the latency, only slew and
skew, and on c8's placement it found a smaller tree that is 0.4 ns later.

The placements did not make the tree longer. The units were placed differently, as
``make clock-sinks`` shows on walks of both placed databases. The transposer's registers lie 210 um
further east, and those of the feed, the band store and the engine 120 to 200 um further west. Yet
the clock had as far to go. On average the registers behind one gate span 467 um (half perimeter) in
c8 and 469 um in c7, and the wire of the whole tree is 1% shorter. No placement step touched the
clock net, since the clk port drives the 72 gates and 380 ungated registers directly in both placed
databases. Placement repair added 205 buffers in c8 (170 in c7), all on data nets. The trunk stages
reach 140 to 166 um in both trees, so the 160 um buffer distance shapes them alike, and the root
cell is an ``sg13g2_inv_4`` in both. The two netlists differ in their data logic only.

Run k1 (commit a76f6ec, with the flow settings of b4b802d) repeated the flow's clock tree step
alone, with its post-CTS repair, on copies of c8's ``3_place.odb`` and ``3_place.sdc``. The only
change was a list of tree cells of drive 4 and up, appended to ``CTS_ARGS``::

   -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

   k1  [INFO CTS-0901]  Latency 1620.4 - 1740.9 ps, skew 120.5 ps, largest slew at a register 84.4 ps, wire 126272 um

The mean arrival at the registers comes within 0.05 ns of release 1.4's, with less skew. The
tree costs 0.28 mW more than c8's, and draws as much as c7's tree at the same period. The repair
after the tree met setup and hold as in c8.

.. list-table::
   :header-rows: 1

   * - Figure
     - c7
     - c8
     - k1
   * - Latency, slow corner (ps)
     - 1,536 to 1,679
     - 1,966 to 2,125
     - 1,620 to 1,741
   * - Skew (ps)
     - 142.8
     - 158.3
     - 120.5
   * - Tree cells, path depth
     - 1,046, 17 to 20
     - 1,122, 18 to 21
     - 1,060, 17 to 20
   * - Mean arrival at registers (ns)
     - 1.648
     - 2.069
     - 1.700
   * - End of the trunk (ns)
     - 0.432
     - 0.625
     - 0.475
   * - Cells of drive 1 or 2 on the way to a register, their delay (ns)
     - 4.3, 0.308
     - 7.3, 0.694
     - 0, 0
   * - Tree buffers and inverters (um2)
     - 15,299
     - 13,376
     - 15,673
   * - Clock network power at 8.000 ns, placement estimate (mW)
     - 4.54
     - 4.26
     - 4.53
   * - Setup, hold after the step's repair (ns)
     - +0.218, +0.100 at 8.695 ns
     - +0.162, +0.100
     - +0.164, +0.100

For a later release, the partition's ``CTS_ARGS`` can take the same cell list. The top's
balance would then have about 0.35 ns less to make up than in c8, where it took 992 delay cells,
but we have not measured it.

Run k1 was neither routed nor signed off, and the partition's timing views and the top's clock
balance were not built from it, so the top's balance cells and clock power with k1 are unknown.
The power figures come from placement parasitics and the default switching activity, not from
sign-off. We did not run the trials that would tell whether the placement or the 8.000 ns
constraints led the tree builder to the smaller tree (c7's placement with the 8.000 ns constraints,
and c8's at 8.695 ns), nor c8's own step a second time. In k1 the falling edges at the
registers lie 0.234 ns apart at the slow corner against 0.119 ns for the rising edges, which we
did not look into further.
