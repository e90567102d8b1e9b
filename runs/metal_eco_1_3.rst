metal_eco_1_3
=============

The first metal-only ECO of release 1.3 (``make metal-eco`` at ``84ba400``,
in the working build with ``THREADS=8``), on the release-1.2 layout rebuilt
with its final DEF checksum equal (``638bfbe8…``). The patch, the scratch
route and the splice took under four minutes together.

Patch
-----

The two syntheses differ at exactly three of 11,666 register, macro and port
inputs, the data inputs of the ``fitted_quality`` flops. The fresh synthesis
makes each an ``or3_1`` of three ``g_step[9].count`` bits (truth table
``0xfe`` over its leaves)::

   changed inputs: 3 of 11666 register, macro and port inputs
   clusters by distance from the registers (um): bank56 152, fit 358, peak 587, bank7 836, ...
   mapping: 6 spare cells in the nearest 1 cluster(s), from 524 x 524 x 524 candidate trees
   spare cells used: 6; nets touched: 15

The plan named fit, then peak and bank56 as the nearest clusters. Measured from
the three flops and the five count registers, bank56 lies nearest (152 um,
against 358 um for fit), so the script takes bank56 alone. A first mapping,
with the cell kinds in name order, used the ``a21oi_2`` for every inner
inversion and needed two clusters; preferring the cell with the fewest inputs
fits all three functions into bank56 with six cells, one of them the
``mux2_2`` with its ``A0`` on the tie cell's ``HI`` pin.

Routing
-------

The scratch session held 24,947 nets as special wiring and routed the 15
touched nets on met1 to met3::

   [INFO GRT-0018] Total wirelength: 1925 um
   [INFO GRT-0014] Routed nets: 15
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1613 um.
   Total wire length on LAYER met1 = 193 um.
   Total wire length on LAYER met2 = 380 um.
   Total wire length on LAYER met3 = 1039 um.
   [INFO ANT-0002] Found 0 net violations.

Writing the scratch DEF first stopped on a held shape: a via patch of
``_0003_`` is 95 by 45 database units, odd in both directions, which special
wiring cannot express (ODB-0465). The held shapes are only obstacles, so they
are removed again before the DEF is written, and only the touched nets'
wiring is taken from it.

Checks
------

=================================  ==========================================================
Check                              Result
=================================  ==========================================================
``make check-wiring``              24,962 nets compared, 15 changed, exactly the 15 touched;
                                   nothing on via3 to met5 changed
``[frozen]`` of an early sign-off  cells_added 0, cells_removed 0, cells_resized 0,
run                                cells_moved 0, nets_rerouted 15; base layers, ports, pins,
                                   pin order, outline, clock tree and via3 to met5 pass
``make check-clocks-compare``      no register figure moved; the mean arrivals at ss and tt,
                                   aged, moved by 0.001 ns
``make report-patched-paths``      least setup slack +9.049 ns, least hold slack +0.398 ns
                                   over 36 paths each (4 modes, 3 corners, 3 inputs)
finish stage                       0 wiring faults, 0 antenna nets; setup +0.846 ns, hold
                                   +0.099 ns (ff aged), equal to the release-1.2 route stage
=================================  ==========================================================

The early sign-off run, with the configuration of release 1.2 pointed at the
ECO layout, also failed power and IR as expected: its bench, that of release
1.2, expects quality 0 where the netlist gives 3, which shows the new logic in
the routed netlist. The routed layout and a close-up of the patched nets are
the pictures of run record ``release_1_3``.
