Honeybee-TRK functional ECO
===========================

Release 1.1 adds a sector mask to the input unit and the configuration unit.
Its layout is a functional ECO on the routed and filled database of release
1.0: the base cells keep their places and wires, the logic that changed is
built from new cells beside them, and only the nets whose pins changed are
routed again. ``make eco`` builds it from ``BASE_BUILD`` (``build/r1.0`` by
default) and the synthesized netlist of the new RTL, and writes every view
under ``build/eco`` with the names of the full flow, so that the own checks and
sign-off run on it with ``FLOW_BUILD=build/eco``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``synth``
     -
     - ``build/synth``
     - the new RTL synthesized as for the full flow
   * - ``eco-unfill``
     - ``flow/eco_unfill.tcl``
     - ``2_unfill``
     - fill taken out of the base database, its netlist written
   * - ``eco-cones``
     - ``flow/eco_patch.py``, ``flow/eco_cones.tcl``
     - ``3_cones``
     - cones of the changed and new registers, dead gates swept
   * - ``eco-scan``
     - ``flow/eco_scan.tcl``
     - ``4_scan``
     - scan twins of the new flops, linked into the chains
   * - ``eco-place``
     - ``flow/eco_place.tcl``
     - ``5_place``
     - new cells placed with every base cell held
   * - ``eco-clock``
     - ``flow/eco_clock.tcl``
     - ``6_clock``
     - clock pins of the new flops on leaves of their clock
   * - ``eco-repair``
     - ``flow/eco_repair.tcl``
     - ``7_repair``
     - slew, load, setup and hold of the new logic at both corners
   * - ``eco-spares``
     - ``flow/eco_spares.tcl``, ``flow/eco_placed.tcl``
     - ``8_spares``, ``3_place``
     - spare clusters beside each unit, and a copy without wires
   * - ``eco-route``
     - ``flow/eco_route.tcl``
     - ``9_route``
     - incremental global and detailed routing of the touched nets, repair
       on the extracted wiring
   * - ``eco``
     - ``flow/eco_finish.tcl``, ``flow/finish.tcl``, ``flow/stream.py``,
       ``flow/eco_picture.tcl``
     - ``5_route``, ``final``
     - fill, SPEF at both corners, final DEF, netlist, GDS and picture

Each stage runs again when the checksum of its script, the settings or its
input changes. ``build/eco/1_floorplan.def`` is a copy of the base floorplan,
and ``3_place`` is ``8_spares`` without wires, which the floorplan check reads
as the placed layout. The settings are in ``flow/backend_settings.mk``.

Cone copy
---------

``flow/eco_patch.py`` reads the base and new synthesized netlists and the
netlist and DEF of the unfilled base database. It gives every net a
structural key, in which buffers are transparent and registers, ports, macros,
clock gates and ties are leaves, so that equal keys carry equal logic. A
register takes the new netlist's cone when it is new, when it lies in
``u_input`` or ``u_config`` and the key of one of its inputs differs from the
base netlist's, or when it lies in another unit and its new cone reaches a new
register or a gate of those two units. The other registers keep their cones,
because synthesis alone changes the structure of about 2,400 of them between
the two releases. An output port or macro input that is driven from a changed
unit and differs stops the script, because the patch does not drive it anew.

A cone is built from the top down. A net whose key some base net carries is
taken from the layout, from the copy whose driver lies nearest the new gate
(a buffer of the reset tree or of an input port, for example), and every other
gate becomes a new cell named ``eco_`` and a number. Each new cell starts at
the mean of the pins around it. Pins whose key did not change keep their nets.
Gates left without loads are swept up their cones, but never a register, a
macro, a tap, fill, a tie, a clock gate, a clock tree cell or a spare.

Scan and clock
--------------

A new flop becomes its scan twin, takes ``scan_en`` from the nearest branch of
the ``scan_en`` tree with fewer than 16 loads, and is linked into the gap of a
``core_clk`` chain that it lengthens least, between two rising-edge flops, so
that no chain gets a new last flop. The chains are written to
``build/eco/scan_chains.txt`` in the format of the full flow.

The clock pins are hooked up once the new flops are placed, because flops that
the placement spread from a leaf made before it left pins over the clock slew
limit at typical. The clock of a new flop is the port or the clock gate that
clocks it in the new netlist. Its clock pin goes on a leaf of the same clock within
``ECO_CLOCK_REACH`` (100 um) that has fewer than 16 sinks, and never on a leaf
that holds SRAM read registers or a macro pin. Flops out of reach are grouped,
16 at most, and each group gets a copy of its nearest leaf driver with the
balance cells ahead of it, legalized beside the cells that it copies and fed
from the same tap, because a long branch on the tap delays all of its leaves.
No clock tree is built.

Placement, repair and routing
-----------------------------

The new cells are placed by a global placement of their own at a density of
``ECO_PLACE_DENSITY`` (0.4) with every base cell locked, and then legalized.
Legalized alone, they packed the table channel to 93% and left 4,594
violations after the first detailed route.
Repair runs with every base cell and every net between base cells dont_touch
and locked, so that it sizes and buffers the new logic and the nets that the
new logic loads. It reads the base layout's extracted parasitics for the base
nets and placement estimates for the new ones, and lifts the case analysis
of the scan ports as the full flow does. Cells added by repair are named
``eco_repair_`` and a number.

Every net that lost its wire is routed again by an incremental global route
and the detailed router. Rerouted nets whose pins span the band of a clock
spine wire are held to ``ECO_SPINE_CROSSING_LAYERS`` (met1 to met3), because
each met4 wire under the west spine adds coupling to the clock of the tables.
The routed nets are extracted and the new logic is repaired a second time,
since its wires run longer than the placement estimate. A third round follows
when the second leaves a limit or a slack missed.

Before the second repair, the spread of ``core_clk`` arrivals at ss is read
from the extracted wiring. While it is over ``ECO_CLOCK_SKEW`` (0.57 ns) and
the latest pin is a macro clock pin, the leaf driver ahead of that pin's delay
cell is taken one size up in ``CTS_BUFFERS``, as long as the pin stays
``SRAM_PIN_MARGIN`` (0.03 ns) behind its read registers at ff.

Spares
------

Eleven clusters of 15 cells each lie at the median place of the cells of
their units: the input unit, the lookup, each bank or pair of banks sharing a
channel, the peak finder and the fit in the spine, and the ring node. Each
cluster has a tie cell, and every spare input is on its tie. Outputs are open,
and the spares are dont_touch.

=========================  =====  ==========================================
Cell                       Count  Use
=========================  =====  ==========================================
``inv_2``                  2      inversion
``nand2_2``, ``nor2_2``    2 + 2  gates
``a21oi_2``, ``o21ai_2``   1 + 1  and-or and or-and
``mux2_2``                 1      selection
``xor2_2``                 1      comparison, parity
``buf_4``                  2      buffering
``dfrtp_2``                2      a register with reset
``conb_1``                 1      tie
=========================  =====  ==========================================

The spare flops have their clock pins tied low, so no clock reaches them.
``make spare-table`` writes the table below from the final DEF
(``SPARE_DEF``), with the pin directions of the cell LEF. It lists a spare
only while the spare is free, that is while every input is on the net of its
cluster's tie and every output is open, with no net or a net without another
pin. A spare that a later ECO takes into use is left out, so the integration
notes never offer it, and the cluster table then gains a column with the
count in use. The ties are always listed. ``make spare-table-fault`` must see
the generator refuse the base layout, which has no spares. ``make
spare-table-used-fault`` moves input ``A`` of the first spare on a tie net to
the first other net in a copy of ``SPARE_DEF``
(``tests/cases/spare_input_taken.awk``) and passes only when that spare is
listed from ``SPARE_DEF`` and left out of the table of the copy.

.. include:: spare_cells.inc

Spares in the full flow
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a full layout of the release-1.1 RTL, and its flow builds the
same eleven clusters with the same cell names, so the spare table and the
hand-off read-back treat them as before. The stage ``spares``
(``flow/spares.tcl``, checkpoint ``4_spares``) runs between the clock tree and
routing whenever ``FLOW_RELEASE`` is not 1.0, and the route stage then starts
from its checkpoint (``ROUTE_FROM``). The clusters and their mix are
``SPARE_CLUSTERS`` and ``SPARE_CELLS``, which take the values of the ECO's
settings.

Each cluster starts at the median place of the placed cells of its unit, as
in the ECO, except the one of the ring node. Release 1.1 put that cluster in
the table channel, where the ring node's cells lie. In release 1.2 it starts
at the median of the ``ring_*`` pins on the north edge
(``SPARE_PIN_CLUSTERS``) and lands in the top rows below them. The spares are
legalized with every other cell locked, so the clock tree and the placed
cells keep their places exactly, and the stage reports the count of other
cells that moved (``cells_moved_by_spares``). Spares, ties and tie nets are
dont_touch, so repair in the route stage neither sizes nor buffers them, and
the router routes the tie nets with every other signal. The spares stay
``PLACED``, so the legalization that follows repair in the route stage can
still shift one by a few sites to make room for a repair buffer.

The stage comes after the ``check_setup`` of the placement stage, which
stops the flow on an unclocked register, and after scan stitching, so the
spare flops neither stop the flow nor join a chain. No later stage of the flow
runs ``check_setup``. The hand-off read-back does, and it passes a register
without a clock only when its name starts with ``spare_`` and its clock pin is
driven by a tie cell.

``make spare-table SPARE_DEF=build/flow/final.def`` writes the table of a
release-1.2 layout. The committed table stays that of release 1.1 until a
release-1.2 layout is declared.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 changes the candidate quality from the peak count divided by 16 to
the count divided by 4, held at 7. The base layers of release 1.2 are kept, so
the change is made in metal on its routed database: no cell is added,
removed, moved, resized or turned, fill included, and the new logic is built
from free spare cells. The sources of release 1.3 are ``eco/sources.patch`` on
a copy of the release-1.2 sources (``make sources-1.3``), synthesized on their
own (``make synth-1.3``), and the ECO runs in ``build/r1.3/eco``, apart from
``build/eco``, which holds release 1.1. ``make metal-eco`` first rebuilds
release 1.2 and compares its final DEF with ``release/1.2/final.def.md5``
(``make base-1.2-check``).

=============  ==============================  ==============================================
Stage          Script                          Output
=============  ==============================  ==============================================
patch          ``flow/metal_eco_patch.py``     ``patch.tcl``, ``touched_nets.txt``, ``patch.rpt``
patched        ``flow/metal_eco.tcl``          ``1_patched.def``, touched nets unrouted
scratch        ``flow/metal_eco_route.tcl``    ``2_scratch.def``, touched nets routed
splice         ``flow/metal_eco_splice.py``    ``final.def``
finish         ``flow/metal_eco_finish.tcl``   ``5_route.odb``, ``final.v``, parasitics
views          ``flow/stream.py``, pictures    ``final.gds``, ``routed.png``, ``patched_nets.png``
=============  ==============================  ==============================================

Patch
~~~~~

``flow/metal_eco_patch.py`` simulates the release-1.2 and release-1.3
synthesized netlists on the same random values of every register output,
macro output and input port (256 patterns), and compares every register,
clock gate and macro input and every output port. The inputs that differ are
the changed registers. Each one's cone in the new netlist gives its leaves and
its truth table, which must not depend on more than three leaves. The leaves
are found in the layout by register name, on the net of the register's output
pin, so a buffered copy of that net is not used.

The truth table is then mapped onto the free spare cells. Every function of
the leaves is built from the spare cell kinds with the fewest cells, up to
four, and the cell with the fewest inputs is preferred for each inner
function. Each target may take any top gate whose tree is at most one cell
above its cheapest, and a search picks the combination that fits into the
fewest clusters, nearest first, and then the fewest cells, with shared inner
functions counted once. Clusters are ranked by their distance from the mean
place of the changed registers and of the registers that drive their leaves.
A constant input is taken from the cluster's tie cell: low from the net it
already drives, high from its ``HI`` pin on a new net. The patch lists every
net whose pins change: the leaf nets, the nets that lose a register input, the
tie nets and the new nets, which are named ``eco13_`` and the driving pin.

Release 1.3 changes the data inputs of the three ``fitted_quality`` flops, each
an ``or3`` of ``g_step[9].count`` bits in the fresh synthesis. The bank56
cluster is nearest (about 150 um from the registers; fit is 360 um and peak
590 um away) and holds all six cells:

==================  =======  ========================================  ============================
Spare               Cell     Inputs                                    Drives
==================  =======  ========================================  ============================
``spare_bank56_4``  nor2_2   ``count[5]``, ``count[6]``                the three quality inputs
``spare_bank56_8``  mux2_2   S from bank56_4, A1 ``count[2]``, A0 high  ``fitted_quality[0]`` D
``spare_bank56_5``  nor2_2   ``count[3]``, ``count[6]``                bank56_2
``spare_bank56_2``  nand2_2  bank56_4, bank56_5                        ``fitted_quality[1]`` D
``spare_bank56_6``  a21oi_2  A1 ``count[5]``, A2 ``count[6]``, B1 ``count[4]``  bank56_3
``spare_bank56_3``  nand2_2  bank56_4, bank56_6                        ``fitted_quality[2]`` D
==================  =======  ========================================  ============================

Fifteen nets are touched: the five ``count`` bits, ``net3204`` and ``net3205``
(the buffered bits 4 and 5 that fed two of the flops), the tie net
``spare_bank56_low``, the new tie-high net and six new outputs. The scan inputs
of the three flops, the chains and the clock tree are untouched.

Routing
~~~~~~~

The router reroutes nets that it is not given, so the touched nets are routed
in a scratch session. The patched DEF is read, and every other net becomes
special wiring with exactly the shapes of its wires, vias and patches, so that
it stands as an obstacle that can be neither ripped up nor routed. The touched
nets are held to ``METAL_ECO_LAYERS`` (met1 to met3) in both routers. After
routing, the antenna check and the wiring check run, and the held shapes are
removed again before the DEF is written, because some patches have odd sizes
that special wiring cannot express. ``flow/metal_eco_splice.py`` then replaces
the entries of the touched nets in the patched DEF by those of the scratch DEF,
after checking that each has the same pins and is routed. Every other line of
the final DEF is that of the patched DEF.

The finish stage reads the final DEF, fails on a wiring fault or an antenna
violation, and writes the database, the netlist and the parasitics at both
corners. No diode can be added, so an antenna violation would have to be
mended by a jumper on met1 to met3. None was found.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

``make check-wiring`` compares the final DEF with that of release 1.2 and
passes only when the nets whose connections or wiring differ are exactly the
touched nets and nothing on via3, met4, via4 or met5 changed.
``make check-clocks-compare`` holds the clock check of the ECO layout to that
of release 1.2 within 0.002 ns. ``make report-patched-paths`` times the worst
setup and hold path into each patched input in every session of the sign-off
run. Sign-off's ``[frozen]`` check holds the base layers, ports, pins, pin
order, outline, clock tree and via3 to met5 against the rebuilt release-1.2
final DEF. The spare table and the integration notes leave out the six spares
in use.
