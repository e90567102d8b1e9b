Honeybee-TRK
============

Honeybee-TRK (``trk_top``) is the drift-chamber positron track trigger of the
muon-decay trigger ASIC, a flat sky130 block with ten 512x32 SRAMs that runs at
the slow corner with an end-of-life derate. Release 1.4 is its 90 MHz grade,
and releases 1.0 to 1.3 run at 80 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   constraints
   floorplan
   clock_tree
   checks
   integration
   eco
   design_review
