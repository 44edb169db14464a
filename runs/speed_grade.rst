Speed grade 125 MHz (runs g1, p23, t40, p24, t41, t42 and clean runs c8 and c9)
==============================================================================

Release 1.5 runs ``clk`` at 8.000 ns (125 MHz) and keeps the 115 MHz grade on the same layouts.
The constraints take the period from ``MAIN_PERIOD_NS`` (8.000 ns unless set), and the sign-off
configurations select the 115 MHz grade with ``-D grade_suffix=_115 -D main_period_ns=8.695``
(specification, section Speed grade).

Timing of release 1.4 at 8.000 ns (run g1)
------------------------------------------

Run g1 timed release 1.4's routed layouts (clean run c7, commit b3ed455) with the constraints of
commit 0d1c0b6 at 8.000 ns: ``signoff run --only timing`` at each level, ``make flat-timing`` and
``make timing-classes`` on those outputs. Every timing check passed::

    rle_part    period_ns=8 setup_slack_ns=0.25152 hold_slack_ns=0.076234
    ornans_rle  period_ns=8 setup_slack_ns=0.76589 hold_slack_ns=0.076109
    flat        func slow setup +0.292 hold +0.199, func fast hold +0.076, shift slow setup +1.269

The worst partition path at its own sign-off is ``feed_flush`` to the feed's input clock gate,
whose budget leaves the partition a quarter of the period. The worst flat path is a read of the
512 x 32 record macro::

    1.5581 ^ u_run_engine.u_record_low.u_macro/A_CLK
    6.9586  8.5166 ^ u_run_engine.u_record_low.u_macro/A_DOUT[10]
    0.1908  8.7074 ^ rebuffer4434/X (sg13g2_buf_1)
            9.5195 ^ u_run_engine.u_record_low.read_data[10]$_DFF_P_/CLK
    -0.2610 clock uncertainty, 0.0927 clock reconvergence pessimism, -0.3490 library setup time
    0.2924 slack (MET)

The specification's section Speed grade gives the class table of this run. No endpoint failed,
so the grade needed no RTL change, and what remained to see was whether the flow holds the
margins when it builds the layouts at 8.000 ns.

Layouts at 8.000 ns (runs p23 and t40)
--------------------------------------

Runs p23 and t40 (commit 0d1c0b6) built both levels with the flow reading the constraints at
8.000 ns and release 1.4's decap targets. ``--only`` sign-off runs gave:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - c7 partition
     - p23
     - c7 top
     - t40
   * - Setup slack at 8.000 ns (ns)
     - +0.252 (g1)
     - +0.248
     - +0.766 (g1)
     - +0.888
   * - Hold slack (ns)
     - +0.076
     - +0.052
     - +0.076
     - +0.036
   * - Power (mW), level's own cells
     - 19.52 at 8.695 ns
     - 21.12
     - 18.19 at 8.695 ns
     - 21.54
   * - Clock power (mW)
     - 4.77
     - 5.08
     - 3.80
     - 6.08

The partition's energy per cycle stayed where it was (169.7 pJ in c7 at 8.695 ns, 168.9 pJ in
p23). The top's clock power rose by more than the clock rate. Its tree balance put 992 delay
cells on the top's early leaves, where release 1.4 had 240, because the partition's registers
now arrive at 2.687 ns at the slow corner by the partition's views, against 2.084 ns in c7::

    c7   clock_balance: round 0 clk slow partitions' registers at 2.084 ns, top's leaves -0.450 to +0.104
    t40  clock_balance: round 0 clk slow partitions' registers at 2.687 ns, top's leaves -0.963 to -0.640
    c7   [INFO CTS-0901]  Latency 1536.1 - 1678.9 ps, skew 142.8 ps
    p23  [INFO CTS-0901]  Latency 1966.2 - 2124.5 ps, skew 158.3 ps

The partition's tree came out one level deeper (18 to 21 against 17 to 20) with 1,122 buffers
against 1,046, from a placement that now works against 8.000 ns. Its first stages are smaller
inverters (an ``sg13g2_inv_2`` with a 0.14 ns edge on the trunk), so every register is about 0.4 ns
later. The run record Partition clock tree, section Latency at 8.000 ns, traces this to the tree
builder's choice of weaker cells ahead of the clock gates (run k1 tries stronger ones), and no
setting has been changed for it yet. The top's clock power of 6.08 mW against 4.13 mW for release
1.4's tree at 125 MHz is the cost, and it stays within the power goal.

Decap targets at 8.000 ns (runs p24 and t41)
--------------------------------------------

The decap needs follow the charge per cycle, P x 8.000 ns / 1.2 V, with each group's power from
p23 and t40 (specification, section Decoupling capacitance). Runs p24 and t41 (commit 7ff869f)
place them. The partition's clock drivers took their whole need of 564 pF, and the top's
518.8 of 675 pF::

    p24 [INFO FLW-0093] decap clock *: 1194 objects, 17065 cells, 564.0 pF of 564.0 pF within 20 um
    p24 [INFO FLW-0094] decap: 28081 cells, 942.6 pF
    t41 [INFO FLW-0093] decap clock *: 1433 objects, 15116 cells, 518.8 pF of 675.0 pF within 20 um
    t41 [INFO FLW-0094] decap: 28489 cells, 985.1 pF

A whole sign-off of p24 gave every check but record passing (29 of 30), with setup +0.248 ns,
hold +0.052 ns, 21.115 mW and a static drop of 0.041%. Record failed because runs/signoff.csv
still held release 1.4's figures. Clean run c8 built the same DEFs at both levels, byte for byte.

Clean run c8 and the bus plan (run t42)
---------------------------------------

Clean run c8 (commit b4b802d) gave SIGNOFF PASS at both levels at 125 MHz and every own check
but the bus plan (``runs/clean_signoff.rst``, run c8)::

    FAIL: fail ingress: 7.2 um of wire on TopMetal1 in 1 net, which the plan does not give it (fail_data[58] 7.2 um)

The north input ``fail_data[58]`` enters on Metal4 at the die's north edge, and its port cell, an
``sg13g2_dlygate4sd2_1`` since the hold repair, stands 108 um east and 158 um south of the pin.
The wire between them broke the antenna rule in detailed routing, and the router's repair
(``[INFO GRT-0302] Inserted 86 jumpers for 86 nets``) lifted 7.2 um of it to TopMetal1, where the
plan allows a bridge of one track pitch (2.28 um). Release 1.4's layout had a diode on the same
net, and five more port nets of c8 had TopMetal1 bridges within the pitch.

Run t42 (commit 497dcf3) puts a diode beside every gate that a top input port drives, clocks aside,
ahead of global routing (``flow/scripts/partition_antennas.tcl``)::

    Placed 684 antenna diodes at the partitions' edges
    Placed 357 antenna diodes at gates that the top's input ports drive
    [INFO GRT-0302] Inserted 63 jumpers for 63 nets.

No port net of t42 has wire on TopMetal1 (six did in c8, ``fail_data[58]`` among them). Sign-off's
timing on t42 and the project's checks on its flat run gave::

    ornans_rle  period_ns=8 setup_slack_ns=0.78789 hold_slack_ns=0.057155
    flat        func slow +0.424 / +0.153, func fast hold +0.018, shift slow setup +0.873
    bus_plan: 17 buses, PASS
    level_checks: PASS (the top's latest clk flops +0.273 ns off the mean, limit 0.300 ns)

The diodes' load also raised the flat hold at the north inputs from +0.003 to +0.018 ns. The
partition is c8's. A whole sign-off of t42 was started with a copy of c8's partition run in its
build folder. Every check that had ended when this was written passed (antenna, routing, grid,
IR, timing, power, gatesim, mutants among them) but LVS, which found nothing to show the
partition clean (``error inside/rle_part: nothing shows that this macro is clean``), since the
partition's run it reads was made in another checkout. DRC had not ended, and no clean run has
been made with the diodes.

``layout_rle_part_c8.png`` and ``layout_ornans_rle_c8.png`` are the layouts of clean run c8,
drawn by ``make image-rle_part image-ornans_rle`` in its checkout. The pictures of release 1.4
(clean run c7) are replaced by those of clean run c9, below.

Clean run c9 (release 1.5)
--------------------------

Clean run c9 at commit 1f6f732 built both levels again from the files of p24 and t42, and
gave SIGNOFF PASS at both levels at both grades and every own check PASS, the bus plan
among them (``runs/clean_signoff.rst``, run c9)::

    ornans_rle  period_ns=8 setup_slack_ns=0.787887 hold_slack_ns=0.057155
    flat        func slow +0.424 / +0.153, func fast hold +0.018, shift slow setup +0.873
    bus_plan: 17 buses, PASS, written to build/level_checks/bus_plan.rst

The partition's sign-off figures are c8's and the top's timing figures are t42's. The DEFs
were not compared byte for byte, since t42's database was not kept. The pictures ``layout_rle_part.png`` and
``layout_ornans_rle.png`` are now those of c9, drawn by ``make image-rle_part image-ornans_rle``
in its checkout, and the class table of the specification's section Speed grade compares g1 with
c9 (``make timing-classes`` in the same checkout).
