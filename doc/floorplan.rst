Honeybee-TRK floorplan
======================

``trk_top`` is placed as one flat level on a 3:2 die with its ten SRAMs in
three columns: the two tables behind the west strip, and the eight banks in
two columns of four on either side of a vertical spine. The data enters on the
west edge, crosses the block from west to east and leaves on the east edge.
Each bank's logic lies in the channels at its own macro's pins, and the peak
finder, which gathers the scan words of all eight banks, lies in the spine
between them. The floorplan, power grid, scan and placement are scripts in
``flow/``, one for each stage, and every size below is derived in them from
the netlist and ``flow/settings.mk``. The outline and strip figures are
those of the floorplan stage of the layout rebuilt on ``28b4822``, and the
placement figures those of the run ``place_wide_spine``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 24 32

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``1_floorplan``
     - outline, macros, taps, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_pdn``
     - rails, straps, SRAM connections, supply pins
   * - ``scan``
     - ``flow/scan_insert.tcl``, ``flow/scan_stitch.tcl``
     - ``2_scan_insert``, ``2_scan``
     - scan flops, first placement, chains
   * - ``place``
     - ``flow/place.tcl``
     - ``3_place``
     - timing-driven placement, repair at both corners, legal placement
   * - ``picture``
     - ``flow/picture.tcl``
     - ``placed.png``
     - picture of the placed layout
   * - ``check-floorplan``
     - ``flow/check_floorplan.tcl``
     -
     - floorplan and scan targets on both DEFs

Each checkpoint is written as an ``.odb`` for the router and a ``.def`` for
other tools, under ``build/flow``. A stage runs again when the checksum of one
of its scripts, its settings or its input files changes. The placed netlist
``build/flow/3_place.v`` is the one that the equivalence check reads.

A stage stops the flow on an unconstrained endpoint or an unclocked register
(``check_setup``), on an object query in the constraints that matches nothing,
on an illegal placement of a cell or macro (``check_placement``) and on a
supply shape that is cut off from its net (``check_power_grid``).
``check_setup`` runs as the floorplan and placement stages start, before the
spare cells of release 1.2 are added.

Outline
-------

The core is sized for 45% utilization with macros, cells and taps counted over
it. A tap (0.46 um) stands once in every 28 um of each row, so taps take a
share *s* = 0.46 / 28 = 1.64% of the rows, and the rows are cut within the
8 um keep-out of each macro. With the macro area *M*, the cell area *C* of the
synthesized netlist and the area *H* of the macros with their keep-outs, the
core area is

   *A* = (*M* + *C* − *s H*) / (0.45 − *s*)

and the core is a 3:2 rectangle of that area, rounded to whole sites and rows.

=====================================  ================
Item                                   Figure
=====================================  ================
10 SRAMs of 683.1 x 416.54 um (*M*)    2.845 mm2
cells before scan (*C*)                0.175 mm2
macros with keep-outs (*H*)            3.024 mm2
core (*A*)                             6.851 mm2
core                                   3205.74 x 2137.92 um
die (margins of 10.12 and 10.88 um)    3225.98 x 2159.68 um
utilization after taps and endcaps     45.26%
=====================================  ================

The figures are from the floorplan log (``build/flow/logs/1_floorplan.log``)
of the layout rebuilt on ``28b4822``, whose routed DEF gives the same die
(``DIEAREA`` 3225.98 x 2159.68 um). The RTL, synthesis, floorplan script and
settings are the same at ``8358efa``, and the run ``signoff_fresh_balance``
recorded the same die area, 6,967,084 um2.

Release 1.2 keeps the outline of release 1.1. Its floorplan takes the core
size from ``CORE_SIZE`` (3205.74 x 2137.92 um) instead of the formula above,
so the die stays 3225.98 x 2159.68 um whatever the cell area of its netlist.
``FLOW_RELEASE=1.0``, which rebuilds releases 1.0 and 1.1, leaves
``CORE_SIZE`` empty and sizes the core as above.

The run ``place_wide_spine`` had a core one site (0.46 um) narrower,
3205.28 um, and a die 3225.52 um wide. The floorplan script and its settings
have not changed since that run, but the RTL changed at ``9268e52``, and the
core follows the cell area of the synthesized netlist. The sign-off records
show the step, with 6,966,091 um2 of die in the run ``signoff_final``
(``b3dae4c``) and 6,967,084 um2 from the run ``signoff_trunk_first``
(``ab79247``), the first after that change.

The synthesized netlist holds 15,058 cells, fewer than the 34,000 of the
plan, and its cell area is smaller than the 0.45 mm2 planned for them, so the die is smaller than 3.31 x 2.21 mm. Scan, repair and the
placement's buffers bring the utilization to 46.2% in the placed layout.

Macros
------

The SRAM pins lie on the macro edges. In the LEF's own orientation (R0):

=========================  ======================================================
Edge                       Pins
=========================  ======================================================
left                       port 0 ``clk0``, ``csb0``, ``web0``, 7 ``addr0`` bits
bottom                     ``din0``, ``dout0``, ``wmask0``, 2 ``addr0`` bits, 1 ``addr1`` bit
top                        port 1 ``dout1``, ``clk1``, 2 ``addr1`` bits
right                      5 ``addr1`` bits, ``csb1``
=========================  ======================================================

The tables are read on port 1 only, and the lookup works on their read data.
The lower table is placed R0 and the upper one MX, so that both face ``dout1``
into the channel between them at mid-height and keep port 1's address and
select on the east side, towards the banks.

A bank's loop runs from ``dout1`` on one long edge to ``din0`` on the other.
The way round the port 0 edge is 670 to 1,240 um long for every bit, against
970 to 1,540 um round the port 1 edge, so every bank faces port 0 towards the
spine: the west column is mirrored (MY, R180) and the east column is not (R0,
MX). The rows pair up, so that the banks of rows 0 and 1, and of rows 2 and 3,
face their read data into one shared channel, and ``din0`` of rows 1 and 2
faces the mid-height channel.

==============  ===========  ================  =====  ===============
Macro           Column       Lower left (um)   Turn   ``dout1`` faces
==============  ===========  ================  =====  ===============
table low       tables       90.16, 598.40     R0     north
table high      tables       90.16, 1136.96    MX     south
bank 0          west         893.32, 108.80    MY     north
bank 1          west         893.32, 598.40    R180   south
bank 2          west         893.32, 1136.96   MY     north
bank 3          west         893.32, 1626.56   R180   south
bank 4          east         2076.44, 108.80   R0     north
bank 5          east         2076.44, 598.40   MX     south
bank 6          east         2076.44, 1136.96  R0     north
bank 7          east         2076.44, 1626.56  MX     south
==============  ===========  ================  =====  ===============

The macros are found by their master, the tables by ``table_low`` and
``table_high`` in their names and the banks by the index of the generate loop
that holds them. Bank *i* stands in column *i* / 4 and row *i* mod 4.

Columns and channels
--------------------

The widths across the die are settings, and the east strip takes what is left:

=========================================  ========
Strip or channel                           Width
=========================================  ========
west strip                                 80 um
tables                                     683.1 um
channel between tables and banks           120 um
west bank column                           683.1 um
spine                                      500 um
east bank column                           683.1 um
channel east of the banks                  100 um
east strip                                 356.4 um
=========================================  ========

The spine is wide because the peak finder settles there. At 240 um it filled
the spine at full density, and the trial global route had 0.6% of the die over
full, against 0.1% at 500 um (run record ``place_wide_spine``).

Up the die the four rows start evenly spaced, 94.4 um apart, and are then
moved together to the SRAM grid. These SRAMs route with their top edge about
0.8 um above a multiple of 6.9 um, and overflow with it 2.5 or 3.6 um above. The rows
are chosen together within fifteen rows of their even places, at the least
miss from 0.8 um, with every channel kept to at least 60 um. The tops come to
0.64 to 1.00 um, and the channels from south to north are 97.9, 73.1, 122.0,
73.1 and 105.7 um. Every macro lies on the site and row grid, and a macro that
would leave a row shorter than 14 um to the core edge goes flush with it, which
no macro does here.

Keep-outs and guides
--------------------

Rows are cut 8 um from every macro, so no cell is placed within 8 um of an
SRAM's pins. The SRAM power grid keeps 7 um, a micron short of the row cut, so
that the rails of the last row keep their vias.

No unit has a guide. The placer treats an odb region as a fence whatever its
type: the members stay inside and every other cell, the repair buffers too,
stays outside. Unguided, each bank's registers and logic land in the channels
at its own ``dout1`` and ``din0`` edges, which is where a guide would have put
them. Fences round each bank's share of the channels cost 9.6 ns of slack, and
a placement cluster for each bank cost 2.4 ns and left overflow (run record
``place_bank_guides``). Fences that kept the peak finder and the fit in the
east strip and the ring node under its pins left 53 slew and 34 load misses
on nets into them, and a soft blockage over the spine spread the peak finder
through the channels and raised the tightest area of the trial route from 115%
to 139% (run record ``place_unfenced``). The ring node lies beside the tables'
read ports, where the configuration registers are, with 24 ns to spare on
``ring_clk``.

Pins
----

=============================================  ======  ========================================
Ports                                          Edge    Place
=============================================  ======  ========================================
``hit_*``                                      west    within 60 um of mid-height
``cand_*``                                     east    within 80 um of mid-height
``ring_*``                                     north   within 60 um of the table column's middle
``core_clk``, ``core_rst_n``                   south   20 to 50 um from the southwest corner
``scan_en``, ``scan_mode``                     south   in the middle
``scan_in[i]``, ``scan_out[i]``                south   pair *i* in slice (*i* + 1) mod 8 of eight
=============================================  ======  ========================================

Signal pins are on met3 on the west and east edges and on met2 on the north
and south edges. Signals route on met1 to met4.

Release 1.2 does not run the pin placer. Its floorplan sources
``release/1.1/pins.tcl`` (``PIN_PLACEMENT``), which holds the 85 signal pins of
the rebuilt release-1.1 final DEF, and stops if a signal port is left without
a pin. ``make release-1.1-pins`` writes the file with ``flow/footprint.py``
from ``build/eco/final.def``, and refuses a DEF whose checksum is not that of
``release/1.1/final.def.md5``. The file needs writing again only if release
1.1 changes.

The 60 met3 pins (0.8 x 0.3 um) are placed with ``place_pin``. The 25 met2 pins
are 0.14 x 0.485 um and start at the die edge. ``place_pin`` puts the centre
of a pin on the database grid and its half sides on the 5 nm manufacturing
grid, so it made them 0.49 um long and 2 nm outside the die. These pins are
therefore drawn from their corners in the database. Every pin of release 1.2
is fixed, whereas the pin placer left those of release 1.1 placed.

Power grid
----------

=========  ==============  ========  ===========  ================================
Layer      Use             Width     Pitch        Note
=========  ==============  ========  ===========  ================================
met1       rails           0.48 um   row          on every row
met4       vertical        1.6 um    153.6 um     about 4% of the met4 tracks
met5       horizontal      3.2 um    102.0 um     21 pairs, out to the die edge
=========  ==============  ========  ===========  ================================

The SRAM supplies ``vccd1`` and ``vssd1`` join ``VPWR`` and ``VGND``. The core's
met5 straps cross every SRAM and are joined by vias to the met4 sides of the
macro's supply ring, so each SRAM has four or five straps of each net over it.
The supply pins are only the ends of the met5 straps on the west and east die
edges, 3.2 x 3.2 um each, 42 for each net. The grid has 67 um of met5 width per
net, against the 18 um that the specification's drop budget asks for the SRAMs.

Scan
----

Every flop is swapped for its scan twin after the floorplan (``dfrtp`` to
``sdfrtp``, ``dfxtp`` to ``sdfxtp`` and so on), with ``SCE`` on ``scan_en`` and
``SCD`` on a tie until the chains are stitched. After a first global placement
the flops are sorted by clock. Those on ``core_clk`` are cut into seven slices
of equal count from west to east, and each slice is stitched up its west half
and down its east half in bands of four rows, so that a chain leaves and
returns to the south edge. The flops on ``ring_clk`` form chain 7. Falling-edge
flops shift first in their chain, and no chain ends on the first stage of a
synchronizer (a flop fed from the other clock or from a tie). The last flop of
each chain takes over ``scan_out[i]`` from the tie of the netlist.

The chains are written to ``build/flow/scan_chains.txt``: a line
``chain i clock C in scan_in[i] out scan_out[i] length N`` opens each chain,
and the flops follow by name, from ``scan_in`` to ``scan_out``. ``scan_en`` is
held at 0 by case analysis in the constraints, so placement lifts that case
while it repairs the design, and the net gets a buffer tree of fanout 16 at
most.

The slices differ by one flop at most, so the seven ``core_clk`` chains of a
full-flow layout are balanced. Chain 7 holds only the 102 flops of the ring
node, because a chain keeps to one clock. Both clocks shift at 20 MHz in the
shift mode, so a load takes as many shifts as the longest chain, and chain 7
is full after its first 102. Release 1.1 is the exception, because its ECO
linked its 66 new flops into chain 0 alone. The spare flops of release 1.2 are
placed after stitching (ECO reference, Spares in the full flow), so no chain
holds one.

=======  ==================  =======  ======  =====================
Release  Chains 0 to 6       Chain 7  Shifts  Layout
=======  ==================  =======  ======  =====================
1.0      730 or 731          102      731     full flow
1.1      796 in chain 0,     102      796     ECO on release 1.0
         730 or 731 in 1-6
1.2      739 or 740          102      740     full flow
=======  ==================  =======  ======  =====================

Placement
---------

Placement is timing-driven at a density of 0.60, with the constraints read at
the slow corner (ss, 100 C, 1.60 V) and the fast one (ff, -40 C, 1.95 V), and the
SRAM's typical view in both. The aged derates come with the constraints.
``repair_design`` is followed by setup repair, ``repair_design`` again (setup
repair takes out buffers and can leave a slew over its limit), detailed
placement and hold repair with a margin of 0.05 ns. Clocks are ideal. A trial
global route on met1 to met4 after the checkpoint gives the overflow.

=====================================  ==============
Figure (run ``place_wide_spine``)      Value
=====================================  ==============
setup WNS, ss, aged                    +1.455 ns
setup TNS                              0
hold WNS, ff                           +0.101 ns
cell area                              0.237 mm2
utilization                            46.2%
slew, load and fanout misses           0
trial global route overflow            0
=====================================  ==============

The worst ends by unit are logic paths. The bank loop reaches ``din0`` with
1.90 ns to spare, of which about 1.3 ns is the wire round the macro. The fit's
step adder (ripple carry through seven full adders, 5.6 ns) and the peak
finder's count compare (six ``maj3`` cells in a chain, 4.4 ns) have 1.47 and
1.46 ns. These figures have no clock tree yet, whose skew budget is 0.6 ns.

Checks
------

``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the floorplan's
DEF and on the placed DEF, and fails if any of these does not hold:

* the core is 1.5 times as wide as it is high, within 0.02
* the floorplan's utilization is within 1.5 points of 45%, and the placed one
  under 60%
* every macro is fixed, on the site and row grid, and its top within 0.4 um of
  the SRAM grid's offset
* every macro edge is flush with the core edge or at least 14 um from it
* every channel between macros is at least 60 um wide
* no cell lies within 8 um of a macro
* every bank faces port 0 towards the spine and ``dout1`` towards its pair,
  and each table faces ``dout1`` towards the other and port 1 to the east
* every signal port lies on its edge, and the clock and reset pins within
  100 um of the southwest corner
* the flow's signal layers are met1 to met4, and no signal pin or wire lies
  above met4
* eight chains, seven on ``core_clk`` and one on ``ring_clk``, each fed from
  its ``scan_in``, every flop on the chain's clock and fed by the flop before
  it through buffers only, the last one driving ``scan_out``, and every scan
  flop in one chain

``make check-floorplan-fault`` turns bank 1 to R0 in a copy of the placed DEF
(``tests/cases/floorplan_turned_bank.sed``) and passes only if the check fails
on its orientation.

The 90 MHz grade of release 1.4 keeps the floorplan of release 1.3, with the
macro columns and orientations given above, and ``make check-floorplan`` runs
on its placed layout in ``build/g90``. Its footprint is compared with the
final DEF of release 1.3 in ``build/r1.3/eco`` (``FOOTPRINT_REFERENCE``).

``make check-footprint`` compares the floorplan's DEF (``FOOTPRINT_LAYOUT``,
for example ``build/flow/final.def``) with the final DEF of release 1.1 in
``build/eco``, and fails unless the die, the core (the box of the rows), the
signal ports with their directions, every signal pin's layer and box, and the
order of the pins along each edge are equal. Supply pins are compared too
once the layout has them. ``make check-footprint-fault`` swaps ``hit_valid``
and ``hit_data[22]`` in a copy of the release-1.1 DEF
(``tests/cases/footprint_swapped_pins.sed``) and passes only if the check
fails on both the pins and the pin order. Sign-off's frozen check holds the
same footprint in the release-1.2 configuration and can be pointed at the
floorplan with ``-D stage=1_floorplan``.
