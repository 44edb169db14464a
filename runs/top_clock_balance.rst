Top clock arrival across levels
===============================

The level check holds every register of ``clk`` in both levels to 300 ps of their common mean
arrival. On the signed-off layouts of runs p6 and t9 it failed at the slow corner:

.. code-block:: text

   clock clk at slow_1p08V_125C: mean insertion delay 2.735 ns, skew across both levels 0.653 ns over 15461 flops
     top      flop     1461    2.256    2.528    2.909     -0.479    0.300
     top      macro       2    2.326    2.333    2.340     -0.408    0.500
   FAIL: clk at slow_1p08V_125C: flop of top arrives -0.479 ns off the mean of 2.735 (limit 0.300), at u_record_arbiter.landing_data_q[238]$_DFF_P_/CLK

These are the figures of flat timing on sign-off's extraction (below). Flat timing's earlier
extraction gave -0.484 ns and a spread of 0.651 ns.

Cause
-----

The tree builder takes each partition's ``clk`` pin as a sink whose insertion delay comes from
the partition's Liberty view, and it reads the slow view's ``max_clock_tree_path`` alone (about
1.73 ns at the pins' 70 ps edge). We found this by building the tree on copies of the views: 1 ns
more in the slow view's maximum moved the partitions' pins 0.28 ns earlier and the top's flops
about 0.8 ns later, while the same change to the slow view's minimum or to either table of the
fast view moved nothing. The builder then left the top's flops anywhere within its skew allowance
of that pin. By its own placement estimate the top's flops arrived at 2.45 ns on average (2.37 to
2.70 ns), and the partitions' pins at 0.94 to 1.02 ns, which by the views puts their registers at
2.6 to 2.75 ns. The top was thus about 0.2 ns early before any wire was routed.

The landing registers, the arbiter, the FIFO's write side and both FIFO macros sit in the south
strip, at the end of trunks that run from the north strip over a partition. The builder priced
them by placement estimates (on one trunk, 0.151 ns of wire and a 0.35 ns edge at the slow
corner), and the router took them on TopMetal1 (the same trunk: 8 ps and a 0.16 ns edge). After
routing, the south strip was clocked at 2.35 ns and the north strip at about 2.6 ns, against
2.76 ns for the partitions' registers. The FIFO macros, at 2.33 ns, stayed within their own 500 ps.
Giving the estimator a TopMetal1 resistance or the clock nets a layer changed no arrival, so the
estimate can't be mended by settings.

Fix
---

The top's flow now balances its tree after building it (``flow/scripts/clock_balance.tcl``, the
top's hook after the tree and ahead of the timing repair):

* For every block whose views give a clock pin its clock tree paths, it reads the minimum and
  maximum tables from the view of each corner in the flow's library lists. The latency therefore
  follows whatever views the partition's flow writes.
* It routes the design globally on trial and times it on those routes.
* The target at each corner is the mean over the four copies of the ``clk`` pin's arrival plus
  the middle of the two tables at the pin's edge.
* Each leaf of the top's tree that drives only the top's registers and macros gets
  ``sg13g2_dlygate4sd1_1`` cells ahead of its clock input. A first cell ahead of the earliest
  leaf measures the shift (0.163 ns at the slow corner, 0.064 ns at the fast one). Each leaf then
  gets the count that leaves it nearest to the target at its worst corner, and later rounds, each
  after an incremental global route, mend the rest. The cells are kept from the repair with
  ``set_dont_touch``.

Its log in run t11:

.. code-block:: text

   clock_balance: round 0 clk      slow  partitions' registers at 2.594 ns, top's leaves -0.555 to +0.191, mean -0.203
   clock_balance: round 0 clk      fast  partitions' registers at 1.152 ns, top's leaves -0.256 to +0.102, mean -0.073
   clock_balance: round 4 clk      slow  partitions' registers at 2.590 ns, top's leaves -0.080 to +0.183, mean +0.012
   clock_balance: round 4 clk      fast  partitions' registers at 1.151 ns, top's leaves -0.061 to +0.093, mean +0.010
   clock_balance: 274 delay cells inserted

Run t10 took each leaf's count from the mean of its offsets over both corners. That left slow
leaves 0.10 ns early in the balance's own view and 0.238 ns early after routing, so run t11 takes
the count that is best at the worst corner. Leaves that the builder made late (the ingress, up to
+0.18 ns) stay late. The level check on run t11:

.. code-block:: text

   clock clk at slow_1p08V_125C: mean insertion delay 2.762 ns, skew across both levels 0.309 ns over 15461 flops
     top      flop     1461    2.628    2.775    2.937     +0.175    0.300
     top      macro       2    2.711    2.799    2.887     +0.125    0.500
   clock clk at fast_1p32V_m40C: mean insertion delay 1.117 ns, skew across both levels 0.129 ns over 15461 flops
     top      flop     1461    1.050    1.109    1.179     -0.067    0.300
   level_checks: PASS

Results
-------

Flat figures are the worst in mode func, setup at the slow corner and hold at the fast one, on
sign-off's extraction. The top's sign-off slack comes from ``signoff run signoff/ornans_rle.toml
--only slack,clocks,electrical`` for t10 and t11 (each PASS) and from the whole run for t9.

.. list-table::
   :header-rows: 1

   * - Run
     - Top's tree
     - Top flops off the mean, slow
     - Spread, slow
     - Top flops off the mean, fast
     - Spread, fast
     - FIFO macros off the mean, slow
     - Flat setup
     - Flat hold
     - Top sign-off setup, hold
   * - t9
     - as built
     - -0.479
     - 0.653
     - -0.222
     - 0.274
     - -0.408
     - +1.136
     - +0.072
     - +1.249, +0.040
   * - t10
     - 297 delay cells, count by the mean over corners
     - -0.238
     - 0.451
     - -0.109
     - 0.169
     - +0.114
     - +1.136
     - +0.060
     - +1.325, +0.057
   * - t11
     - 274 delay cells, count by the worst corner
     - +0.175
     - 0.309
     - -0.067
     - 0.129
     - +0.125
     - +0.561
     - +0.072
     - +0.561, +0.069

All figures are in ns, and the limits are 0.300 ns for flops and 0.500 ns for macros. The worst
flat hold in t9 and t11 is inside the partitions (``u_run_engine.u_record_low.u_macro/B_DIN[1]``
of every copy), and in t10 on the fail ingress.

Hold at the boundaries
----------------------

Flat hold in mode func at the fast corner, and setup at the slow corner, by boundary (``make
flat-timing`` now prints this table):

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup t9
     - Setup t11
     - Hold t9
     - Hold t11
   * - pass-through stations
     - 1.919
     - 1.969
     - 0.142
     - 0.104
   * - fail ingress
     - 3.399
     - 3.498
     - 0.140
     - 0.077
   * - feeds 0 to 3
     - 1.249 to 1.592
     - 0.561 to 1.636
     - 0.143 to 0.175
     - 0.181 to 0.253
   * - record returns 0 to 3, grants and stop
     - 5.283 to 6.240
     - 5.031 to 5.821
     - 0.158 to 0.298
     - 0.297 to 0.332
   * - FIFO
     - 1.602
     - 1.269
     - 0.081
     - 0.083
   * - link
     - 2.428
     - 2.751
     - 0.288
     - 0.302
   * - scan
     - 2.022
     - 2.047
     - 0.119
     - 0.097

No boundary path went negative, so none was repaired. The ingress and the pass-through stations
lost hold margin because their flops are now clocked later against the north ports, whose
budgets count from the mean arrival.

Flat timing's earlier extraction (the platform's nominal rules scaled by 1.19 and 1.09 at the
slow corner and 0.81 and 0.91 at the fast one) read hold 64 ps worse than sign-off's extraction
on t9 (+0.008 against +0.072 ns). On t10 it even read -0.010 ns from ``scan_in[5]`` into the
first scan flop of ``u_part0``, a path that sign-off's extraction times at +0.097 ns. Flat timing
now reads sign-off's own netlists and parasitics of each level.

Flat timing against the top's sign-off
--------------------------------------

The top's sign-off times the partitions by their Liberty views. At each partition port the worst
path's slack differs from flat timing (flat less sign-off, in ns, over the four copies):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - feed and configuration
     - -0.004 to +0.054
     - -0.060 to -0.016
     - 0.000 to +0.017
     - -0.012 to +0.001
   * - records, grants and stop
     - -0.179 to +0.070
     - -0.081 to +0.154
     - -0.004 to +0.023
     - -0.018 to +0.004
   * - scan
     - -0.200 to +0.083
     - -0.092 to +0.174
     - -0.001 to +0.035
     - -0.028 to +0.005
   * - reset
     - +0.033 to +0.036
     - -0.052 to -0.049
     - -0.017 to -0.015
     - +0.008 to +0.010

These are the figures of t11, from sign-off's timing reports (``sta.tsv`` of each mode and
corner in ``build/signoff_runs/t11_top/timing``) against ``boundary.json`` of the flat run. On t9
they are the same within 3 ps, since they come from the partition's side of each path, except at
the scan ports, whose worst paths changed with the top's chains (setup -0.236 to +0.123 and hold
-0.110 to +0.197 at the slow corner). The partition's views were written from its flow's nominal
extraction at every corner, while flat timing reads sign-off's slow extraction of the partition,
so the two agree within 0.04 ns at the fast corner and differ by up to 0.2 ns at the slow one.

Open and unchecked
------------------

* Setup at the top fell from +1.249 to +0.561 ns in t11, in sign-off and flat timing alike, on
  ``u_fail_ingress.sample_tag_q[12]`` to ``u_feed_station3.cfg_map[4]`` (feed 3). The clock costs
  0.18 ns of it (launch at 2.82 ns, capture at 2.64 ns), and the rest is the data path: the repair
  left ``sg13g2_buf_1`` and ``sg13g2_inv_1`` driving 205 and 270 fF at 1.3 to 1.7 ns edges, which
  the flow's own report times at +1.045 ns. In t10 the same path had +2.50 ns. It passes, and is
  left as the repair made it.
* The balance rests on global-route estimates. Between the trial route and sign-off's extraction
  leaves moved by up to 0.18 ns against each other (feed station 0 was on target in the trial and
  0.17 ns early in flat timing).
* ``rec_clk`` reaches no partition and is left as built (0.228 ns early at worst, slow corner).
* The top was signed off only with ``--only slack,clocks,electrical``. The partition is
  unchanged (p6), and its coming per-corner views were not tried.
