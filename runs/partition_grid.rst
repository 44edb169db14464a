Partition grid on Metal5 and timing views per corner
====================================================

The partition's grid is to lie on Metal5 and TopMetal1. Up to run p6 the rows had Metal1
followpins and vertical TopMetal1 straps only, and Metal5 carried supply straps over the SRAMs
alone. Separately, the three Liberty views that the top reads were all written from the flow's
one nominal SPEF. Both were changed on the frozen RTL of commit fee58e2, with four threads.

Run p7 is the flow of commit eb1ebe8 rerun in a fresh build folder. It gave the layout of run p6
again: sign-off's extraction of p6 and our own extraction of p7 are the same file but for the
date, and the views and LEF came out unchanged. It is the "before" of both changes.

Metal5 straps over the rows
---------------------------

Each row strap is 1.2 um wide, with a VDD and a VSS strap every 45.36 um (12 rows), and joins
TopMetal1 at every crossing (``flow/scripts/pdn_partition.tcl``, commit 00f5a65). A first try put
the straps on the row edges. A strap then lay over a followpin of its own net, which lost its
stacks to TopMetal1, and the grid was not built:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 234.1400) - (964.8000, 249.7000) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Half a row off the edges, midway between two followpins, the stacks pass beside the straps and the
grid builds cleanly.

The pitch was chosen from the global router's figures of run p7. Metal3 and Metal5 are the
horizontal signal layers, and they used 15.5% and 10.1% of their tracks after the 30% reserve.
The busiest windows lie where the transposer hands its columns to the run engine, near
(400, 750) um, and along the banks' pin edge near y = 1,150 um. There the router's tightest
28.8 um window was 91% full, and the nets in Metal5 route guides, averaged over 8 x 8 gcells,
filled at most 46% of the tracks (Metal3 about 100%, by this count, which overstates because
every gcell that a guide touches counts a whole track). A 1.2 um strap takes four Metal5
tracks. The straps were tried at three pitches, in side folders with a copy of the grid script
whose pitch alone differed. There the copy at 45.36 um gave the same DEF as run p8, and the old
script the same DEF as run p7, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Row straps
     - Metal5 capacity after reserve
     - Metal3 usage
     - Metal5 usage
     - First routes overflow, final
     - Router violations, first pass, final
     - Setup, hold at final (ns)
   * - p7
     - none
     - 252,208
     - 15.48%
     - 10.07%
     - 504, 0
     - 134, 0
     - +1.121, +0.060
   * - p9
     - every 22.68 um
     - 228,195
     - 17.72%
     - 8.90%
     - 580, 0
     - 117, 0
     - +1.103, +0.075
   * - p8
     - every 45.36 um
     - 240,021
     - 16.54%
     - 9.53%
     - 559, 0
     - 135, 0
     - +1.103, +0.059
   * - p10
     - every 68.04 um
     - 244,151
     - 16.35%
     - 9.76%
     - 700, 0
     - 115, 0
     - +0.951, +0.072

Every pitch routed clean, and what the straps take from Metal5 goes to Metal3. At 22.68 um they
take twice the Metal5 tracks of 45.36 um and add 7% to the demand on Metal3, which is the busier
layer in the windows above. The slack moves from run to run with the placement (run p10 lost
0.17 ns on the record queue's recovery from ``rst_n`` at the widest pitch), not with the pitch.
IR drop doesn't set the pitch either: the followpins carry each cell's current to the nearest
TopMetal1 strap, and sign-off's drop stays some sixty times below its 1.5% budget. A rough
estimate of our own with the place-and-route tool's grid analysis, fed only where the top's
TopMetal2 straps cross the partition's pins, gave the same worst drop as one fed along the pins'
length, within 1%, at each pitch. We took 45.36 um, which squares the mesh with the 45.6 um TopMetal1 pitch at a cost of
about 7% of the Metal5 tracks over the rows.

Global route of run p7 and run p8:

.. code-block:: text

   p7  Metal3          200948         31100           15.48%             0 /  0 /  0
       Metal5          252208         25405           10.07%             0 /  0 /  0
       Total           759891        119589           15.74%             0 /  0 /  0
   p8  Metal3          200948         33246           16.54%             0 /  0 /  0
       Metal5          240021         22872            9.53%             0 /  0 /  0
       Total           747704        119551           15.99%             0 /  0 /  0

The router's tightest window in run p8 was 88% full. Sign-off on run p8, against the same checks
on run p7, and for timing on run p6 (the same layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Before (p7, p6)
     - After (p8)
   * - ``ir``, VDD
     - 0.026% (0.314 mV)
     - 0.020% (0.244 mV)
   * - ``ir``, VSS
     - 0.033% (0.393 mV)
     - 0.022% (0.265 mV)
   * - ``grid``
     - pass
     - pass
   * - Setup, ``slack``
     - +1.116 ns
     - +1.076 ns
   * - Hold, ``slack``
     - +0.064 ns
     - +0.065 ns
   * - ``electrical``, ``clocks``
     - pass
     - pass
   * - ``routing``, ``antenna``, ``placement``, ``macros``
     - pass
     - pass
   * - Current density (``scripts/current_density.py`` on the ``ir`` currents)
     - 28.2% of the limit
     - 28.2% of the limit

.. code-block:: text

   signoff run signoff/rle_part.toml --only ir,grid -j 4 --out build/so_grid_p8
   PASS  grid         7 of 7 items passed, 26 s
   PASS  ir           2 of 2 items passed, 160 s
           note: static, with ideal supplies: VDD over its 63 pin shapes on TopMetal1; VSS over its 63 pin shapes on TopMetal1
   signoff run signoff/rle_part.toml --only slack,electrical,clocks -j 4 --out build/so_timing_p8
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        42 of 42 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 112 s
   figures: period_ns=8.695 setup_slack_ns=1.0761 hold_slack_ns=0.065244

The worst current density is still on an SRAM's Metal4 supply pin. The partition's LEF keeps its
pins and obstructions, and only the pins' antenna figures changed.

Timing views per corner
-----------------------

``make abstract-rle_part`` wrote each corner's view in a session of its own, but every session read
``6_final.spef``, the flow's own nominal extraction. That extraction was made by the
place-and-route tool's engine, which does not match sign-off's (``tools/README.rst``), and its
database holds via resistances of 2 ohm where the technology LEF gives 20. So the slow view had
no maximum RC and the fast view no minimum RC.

``make parasitics-rle_part`` (commit 93e6f09, ``flow/scripts/extract_corners.tcl``) now reads the
final DEF with the kit's LEFs in OpenROAD, so that the cuts keep the technology LEF's
resistances, extracts it once with OpenRCX and the kit's rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), and writes one SPEF per corner.
``abstract-rle_part`` runs it first and reads each corner's own SPEF with only that corner
loaded, from the SDC without driving cells as before. On run p7 the three SPEFs equal
sign-off's, in ``build/signoff/rle_part/parasitics/``, but for the date line.

The kit gives one OpenRCX rule set, so each corner's wires come from one extraction. Sign-off
writes that extraction three times and changes only the header: ``*C_UNIT 1.12 PF`` at the slow
corner, ``1 PF`` at the typical one and ``0.88 PF`` at the fast one, with ``*R_UNIT 1 OHM`` in all
three. The corners therefore share the wire and via resistance and differ in capacitance alone,
by a flat 12% on every ground and coupling capacitance, and the views now do the same. What this
means is that the slow view's wires are no slower in resistance than nominal, and the fast
view's no faster, so wire delay spreads over the corners less than a process corner would move
it. No corner widens or thins the metal, and R and C never move against each other, so the
spread between paths of different wire shape is not covered. The kit also carries max, nom and
min OpenRCX files made with open tools, which its own LibreLane setup leaves commented out, and
neither sign-off nor these views use them. Our flat timing (``scripts/flat_timing.py``) scales
the nominal extraction by those files' average spread instead, 1.19 and 0.81 on resistance and
1.09 and 0.91 on capacitance, so it spreads resistive paths over the corners more widely than
sign-off does.

The table compares the views at a few of the partition's ports, on run p7's layout from the old
and the new parasitics, and on run p8 from the new ones. Clock-to-output is read at a clock slew
of 0 and the specification's 20 fF load, and setup and hold at zero slews. Each figure is the
larger of the rise and fall arcs, but for clock-to-output at the fast corner, which is the
smaller. The pass-through bus
has no port on the partition, since its stations stand in the top's north strip.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc, corner
     - p7, nominal SPEF (ns)
     - p7, corner SPEF (ns)
     - p8, corner SPEF (ns)
   * - ``feed_valid``
     - setup, slow
     - -1.056
     - -1.094
     - -1.098
   * - ``feed_data[0]``
     - setup, slow
     - -0.851
     - -0.898
     - -1.048
   * - ``record_grant``
     - setup, slow
     - -0.831
     - -0.894
     - -0.937
   * - ``stop``
     - setup, slow
     - -0.961
     - -1.016
     - -0.998
   * - ``record_valid``
     - clock to output, slow
     - 2.181
     - 2.263
     - 2.269
   * - ``record_data[61]``
     - clock to output, slow
     - 2.277
     - 2.358
     - 2.373
   * - ``scan_out[0]``
     - clock to output, slow
     - 2.311
     - 2.411
     - 2.441
   * - ``feed_data[0]``
     - hold, fast
     - 0.497
     - 0.499
     - 0.559
   * - ``record_grant``
     - hold, fast
     - 0.494
     - 0.509
     - 0.530
   * - ``stop``
     - hold, fast
     - 0.541
     - 0.558
     - 0.572
   * - ``record_valid``
     - clock to output, fast
     - 0.917
     - 0.925
     - 0.937
   * - ``record_data[61]``
     - clock to output, fast
     - 0.949
     - 0.947
     - 0.963

At the slow corner the new views give 80 to 100 ps more clock-to-output and 40 to 60 ps less
setup at the inputs, mostly because the clock tree inside now carries the slow corner's
capacitance and the technology LEF's via resistance, ten times the flow's. At the fast corner the lower capacitance and the higher via
resistance nearly cancel, and hold at ``record_grant`` and ``stop`` grows by 15 ps. Run p8's tree
and placement add their own shifts, up to 60 ps more hold at ``feed_data[0]``. The old views were
therefore optimistic for the top's setup into and out of the partition and for its hold into
``record_grant`` and ``stop``. A session set up as the slow one found every loaded net
annotated, and the 55 drivers without parasitics are SRAM outputs that nothing reads.

What was not run
----------------

The top was not rebuilt on the new LEF and views, so its timing, flat timing, the bus plan and
the level checks still rest on the views of run p6. Neither the kit's DRC and LVS decks, the
gate-level simulation, equivalence nor a whole sign-off were run on run p8. Runs p9 and p10 were
not signed off. The congestion figures per window come from the route guides, which the router
also writes, and not from a map of the router's own.
