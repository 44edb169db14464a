Ornans-RLE
==========

Ornans-RLE is the column-run fail-map engine of the fail-capture ASIC in IHP SG13G2 at 125 MHz, with a
115 MHz grade on the same layout.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   bus_plan
