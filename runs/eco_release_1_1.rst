eco_release_1_1
===============

Release 1.1 adds the sector mask of the input unit and the configuration
unit. Its layout was built by ``make eco`` as a functional ECO on the routed
and filled release 1.0 database in ``build/r1.0``, from the RTL of release
1.1 synthesized by ``make synth``. No base cell was placed or routed anew.

Cones
-----

The cone copy found 67 registers of ``u_input`` and ``u_config`` and one of
another unit (``u_lookup.read_valid``, which reads the input unit's gates)
whose fan-in differs from release 1.0, and 66 new registers: ``event_open``,
``event_mask``, ``dropped``, ``sector_mask`` and ``masked_hits``. It built
their cones from 377 new cells and the layout's own nets, rewired 68 register
pins and swept 209 gates. Another 2,444 registers of the other units differ
in structure alone, because synthesis differs between the two runs, and kept
their cones.

::

   eco_patch: 67 registers of u_input,u_config and 1 of other units with new fan-in, 66 new registers
   eco_patch: 377 cone cells, 68 register pins rewired, 209 cells swept

A first version matched registers by their whole names. Synthesis now names
the upper 24 bits of ``u_config.read_data`` ``$_SDFF_PP0_`` where release 1.0
had ``$_DFF_P_``, so these were built a second time beside the old ones.
Equivalence passed, since it pairs no registers, but sign-off's rtl check
failed with 24 registers without a partner and 48 next states different. The
script now matches registers by their names without the flop type, and the
old registers keep their places, leaves and chain positions.

Placement and routing
---------------------

Legalized alone, the new cells packed the channel between the tables to 93%,
and the first detailed route ended with 4,594 violations (3,837 shorts), all
at x = 500 to 700 um and y = 1,000 to 1,200 um. A global placement of the
new cells alone at a density of 0.4, with every base cell locked, spread
them, and the router then closed with no violation in each round.

The new wiring in the table channel made the table macros' clock pins the
latest ``core_clk`` pins. ``u_lookup.u_table_low.u_macro/clk0`` went from
3.879 to 3.96 ns at ss, aged, and the skew to 0.624 to 0.629 ns against the
budget of 0.6 ns. Some 75 more met4 crossings under the far end of the west
spine added 0.03 pF to it (0.087 to 0.117 pF), and the router rerouted the
table's SRAM leaf (``clk_sram_leaf_10``, 0.11 to 0.13 pF) with other clock
nets that it had not been asked to touch (26 of them in the final layout,
among them six of ``ring_clk``). Rerouted nets that span the spine's band
are now held to met1 to met3, which brought the skew to 0.598 ns, and the
leaf driver of that pin, ``clkbuf_leaf_0_clk_sram_leaf_10``, is taken from
``clkbuf_4`` to ``clkbuf_8``, about 0.09 ns earlier at ss and 0.02 ns at ff.
The pin then stays 0.056 ns behind its read registers at ff, over the 0.03 ns
that the flow keeps.

Clock pins were first hooked up before placement, and the placement then
spread 16 flops of one leaf copy, so that sign-off's clocks check failed:

::

   FAIL  clocks       28 of 32 items passed, 194 s
         fail slew/func_aged/tt_025C_1v80: 163.13 ps (at most 150), u_config.sector_mask[13]$_DFFE_PN0P_/CLK; 14 of 5280 pins over

The clock stage now runs after placement: 19 flops hang on three leaves with
room, and 47 on five copies of a leaf driver with its balance cell.

Results
-------

By sign-off's count the ECO added 778 cells (547 of the cones, repair and
leaf copies, 66 registers and 165 spares) and removed 209, resized and moved
one base cell, and rerouted 1,366 nets. The run with ``--only
frozen,slack,electrical,clocks,routing`` passed:

::

   PASS  frozen       7 of 7 items passed, 89 s
         note: placement: frozen.except allows 210 changes
         note: clock_tree: frozen.except allows 99 changes
   PASS  electrical   37 of 37 items passed, 146 s
   PASS  slack        96 of 96 items passed, 146 s
   PASS  clocks       32 of 32 items passed, 191 s
   PASS  routing      6 of 6 items passed, 206 s

==============================================  =================  =================
Figure (ss, 1.60 V, 100 C, aged, or as stated)  release 1.0        release 1.1 (ECO)
==============================================  =================  =================
setup slack, sign-off, func_aged                +1.228 ns          +1.213 ns
hold slack, sign-off, every mode and corner     +0.061 ns          +0.061 ns
setup WNS, the flow's extraction                +1.084 ns          +0.677 ns
hold WNS at ff, aged and fresh                  +0.069, +0.104 ns  +0.069, +0.104 ns
slew, capacitance, fanout misses                0, 0, 0            0, 0, 0
clock pin slew at tt, sign-off                  126 ps             144.5 ps
``core_clk`` clock pins                         5,132              5,198
``core_clk`` insertion, own check               3.33 to 3.88 ns    3.33 to 3.84 ns
``core_clk`` skew, own check                    0.545 ns           0.514 ns
``ring_clk`` skew, the flow's extraction        0.136 ns           0.183 ns
SRAM read registers, least margin (ff fresh)    +0.015 ns          +0.021 ns
scan flops in chain 0                           730                796
routed nets, none above met4                    25,996             26,411
wire length                                     1.684 m            1.724 m
cell area                                       275,841 um2        281,726 um2
==============================================  =================  =================

The whole sign-off run (``build/signoff/eco_full``) passed 27 checks, among
them equiv, rtl, structure, crossings, frozen, drc, lvs, antenna, slack,
electrical, clocks and routing:

::

   SIGNOFF FAIL trk_top (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels

``make equivalence EQUIV_NETLIST=build/eco/final.v`` proves the ECO netlist
equal to the RTL of release 1.1, and ``make report-timing`` on the sign-off
run gives +1.213 ns of setup and +0.384 ns of hold in ``func_aged`` at ss,
with the worst data pin at 0.700 ns of transition (``eco_356/A2``, against
0.626 ns in release 1.0 and a limit of 0.75 ns). On ``build/eco`` the scan
shift passes on all eight chains, the trunk, layer and floorplan checks pass
(141 floorplan checks), and each of their bad inputs fails as it must.
``make handoff FLOW_BUILD=build/eco`` built the 21 hand-off views and read
every one back.

What failed or was not checked
------------------------------

* The ``core_clk`` insertion of the own clock check stays open, at 3.33 to
  3.84 ns (mean 3.56 ns) at ss, aged, against 3.5 ns.
* ``make sram-read-sim`` fails at ss and ff, and sign-off's bench, coverage,
  mutants and gatesim checks fail on the RTL and both netlists, all in the
  two ``readback`` runs. The bench and reference model of this branch are
  those of release 1.0. The ``readback`` test writes ``0x0000ffff`` to
  address 5, which is now the sector mask, so every later hit is dropped and
  the readback of address 5 differs from the model. No timing check fired at
  a read register in either corner.
* ``make equivalence-fault`` on the release 1.0 netlist ended without an
  answer (exit 2) after 7 minutes in a folder of its own, while the same
  check in ``build/equiv`` had found the difference in about a minute.
* Sign-off's record check fails on four figures recorded for release 1.0:
  cell area (281,730 against 275,840 um2), synthesized cells (15,487 against
  15,048), wire length (1.724 against 1.684 m) and endpoints under an
  exception (1,548 against 1,160). The last was not traced to its paths.
* The chain links were chosen on the places that the cone copy estimated,
  before placement, so the scan wire that they add was not measured.
* The skew is held under its budget by the leaf resize alone, and the flow's
  clock pin slew at ss is 0.233 ns against the tree's leaf target of 0.23 ns.
