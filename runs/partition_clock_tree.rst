Partition clock tree: skew limit
================================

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
