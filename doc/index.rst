Honeybee-TRK
============

Honeybee-TRK (``trk_top``) is the drift-chamber positron track trigger of the
muon-decay trigger ASIC, a flat sky130 block with ten 512x32 SRAMs that runs at
80 MHz at the slow corner with an end-of-life derate.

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
