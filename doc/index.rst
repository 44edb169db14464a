Ornans-RLE
==========

Ornans-RLE is the column-run fail-map engine of the fail-capture ASIC in IHP SG13G2 at 115 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   bus_plan
