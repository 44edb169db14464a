Partition scan ports without buffers
====================================

The partition's first routed layout (run p3) passed every timing and layout check of
``signoff run signoff/rle_part.toml --only timing,layout`` except one:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 232 s
           fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[4], scan_in[5], scan_in[7] and 8 more

The flow buffers the ports during global placement, before the chains exist, and at that time
the scan inputs drive nothing and the scan outputs are tied to 0. The stitcher then joined each
``scan_in`` straight to a flop's scan data pin and each ``scan_out`` straight to a flop's output.
The stitcher now puts an ``sg13g2_buf_2`` at each chain port's pin and joins it to the supplies.

.. list-table::
   :header-rows: 1

   * - Run
     - port_buffers
     - Setup (ns, sign-off)
     - Hold (ns, sign-off)
   * - p3
     - 13 ports unbuffered
     - +1.118
     - +0.065
   * - p4
     - pass
     - +0.712
     - +0.065

Run p4 placed the partition again from the stitch on, so its setup slack is that of a new
placement and not a cost of the buffers. The CI placement check then failed once on the buffers' unconnected
supply pins, before ``global_connect`` was added to the stitcher.
