signoff_release_1_1
===================

The sign-off runs of release 1.1, each from a clean clone of this repository
with an empty build folder. Every run first rebuilt release 1.0 in
``build/r1.0`` from ``release/1.0`` and compared its final DEF, then built the
ECO in ``build/eco``.

=====  ==========  ==========================================================  =========================
Run    Commit      Command                                                     Verdict
=====  ==========  ==========================================================  =========================
1      ``3fbc0e3`` ``THREADS=8 SIGNOFF_ARGS=--record make signoff``            ``SIGNOFF PASS``, record
                                                                               written
2      ``3fbc0e3`` ``make signoff-1.0`` in the same clone, after run 1         ``SIGNOFF PASS``
3      ``8bcefd3`` ``THREADS=8 make signoff``                                  ``SIGNOFF PASS``, record
                                                                               compared
4      ``8bcefd3`` ``make base-1.0-check eco``, ``make handoff                 ``SIGNOFF PASS``, release
                                                                               bars
                   FLOW_BUILD=build/eco``, then ``signoff run
                   signoff/trk_top.toml --release -j 6``
=====  ==========  ==========================================================  =========================

Commit ``8bcefd3`` is ``3fbc0e3`` with the record of run 1 committed and one
CI target added (``base-1.0-floorplan``); no input of the layout or of
sign-off changed between them. Run 2 judged the release-1.0 sources,
configuration and layout, which are the same at both commits.

Release 1.0 rebuilt
-------------------

In every clone the patched sources matched ``release/1.0/sources.md5`` and
the rebuilt final DEF matched the release run's checksum:

::

   cd build/r1.0/flow && md5sum -c release/1.0/final.def.md5
   final.def: OK

``make signoff``
----------------

The sign-off part of run 3, with the lock given in words (there is no lock
to compare in a clean clone):

::

   N/A   lock         nothing to compare in a clean clone
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       32 of 32 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top: 31 passed; not applicable: lock, rebuilt, levels

The frozen check compared the ECO layout with the rebuilt release-1.0 final
DEF:

::

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 210 changes
         note: clock_tree: frozen.except allows 99 changes
   cells_added=778 cells_removed=209 cells_resized=1 cells_moved=1 nets_rerouted=1366

Slack in ns, setup over hold, worst of each mode and corner:

===========  ===================  ===================  ===================
Mode         ss, 1.60 V, 100 C    tt, 1.80 V, 25 C     ff, 1.95 V, -40 C
===========  ===================  ===================  ===================
func_aged    +1.213 / +0.384      +3.381 / +0.149      +4.137 / +0.061
func_fresh   +1.825 / +0.469      +3.553 / +0.202      +4.253 / +0.096
shift_aged   +1.885 / +0.384      +7.475 / +0.149      +9.468 / +0.061
shift_fresh  +2.443 / +0.469      +7.739 / +0.202      +9.626 / +0.096
===========  ===================  ===================  ===================

The own steps of ``make signoff``:

::

   pass base_layout (186 s)
   pass eco (65 s)
   pass spare_table_bad_input (1 s)
   pass handoff (27 s)
   pass handoff_bad_input (3 s)
   pass handoff_sdc_bad_input (2 s)
   pass handoff_arc_bad_input (2 s)
   pass signoff (2369 s)
   pass equivalence (6 s)
   pass equivalence_bad_input (487 s)
   pass floorplan_targets (1 s)
   pass four_state (1 s)
   pass scan_shift (1 s)
   pass scan_shift_bad_input (0 s)
   FAIL clock_tree (10 s)
   pass clock_tree_bad_input (9 s)
   pass trunk (1 s)
   pass trunk_bad_input (2 s)
   pass routing_layers (1 s)
   pass routing_layers_bad_input (3 s)
   pass timing_groups (79 s)
   pass timing_groups_bad_input (0 s)
   pass sram_read (132 s)
   pass sram_read_bad_input (32 s)
   pass tables_current (2 s)
   pass count_ceiling (4 s)
   pass count_ceiling_bad_input (2 s)
   26 passed, 1 failed

The one failing step is the project's clock check, on the insertion at ss,
which stays open:

::

   fail insertion      ss_100C_1v60 aged    mean 3.560 max 3.843 ns over 5198 pins, limit 3.5
   pass skew           ss_100C_1v60 aged    0.514 ns (3.330 to 3.843), limit 0.6
   fail insertion      ss_100C_1v60 fresh   mean 3.368 max 3.635 ns over 5198 pins, limit 3.5

``--release``
-------------

Run 4 judged the same layout against the release bars, with nothing allowed
to stay open:

::

   N/A   lock         nothing to compare in a clean clone
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        96 of 96 items passed
   PASS  lvs          10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       32 of 32 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top: 31 passed; not applicable: lock, rebuilt, levels

Release 1.0 under its own configuration
---------------------------------------

Run 2 signed off the rebuilt release-1.0 layout under
``signoff/trk_top_1_0.toml``, with the sources of release 1.0, its bench
fault and the figures recorded for it in ``runs/signoff.csv``. Its figures
equal those of ``signoff_release`` (setup +1.228 ns, hold +0.061 ns, 93.885 mW,
15,048 synthesized cells):

::

   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top_1_0: 30 passed; not applicable: lock, frozen, rebuilt, levels

Before and after
----------------

========================================  ===================  ===================
Figure                                    release 1.0          release 1.1
========================================  ===================  ===================
verdict of ``make signoff``               ``SIGNOFF PASS``     ``SIGNOFF PASS``
sign-off checks passed                    29                   30 (frozen added)
setup slack, worst                        +1.228 ns            +1.213 ns
hold slack, worst                         +0.061 ns            +0.061 ns
``core_clk`` insertion at ss, aged        3.33 to 3.88 ns      3.33 to 3.84 ns
``core_clk`` skew at ss, aged             0.545 ns             0.514 ns
worst data pin transition                 0.626 ns             0.700 ns
synthesized cells                         15,048               15,487
cell area                                 275,841 um2          281,726 um2
wire length                               1.684 m              1.724 m
power on the workload, tt                 93.9 mW              95.2 mW
mutants caught, all and control           28/30, 19/20         27/30, 18/20
========================================  ===================  ===================

What failed or was not checked
------------------------------

* The ``core_clk`` insertion at ss misses its 3.5 ns target, as in release
  1.0, and stays open.
* The rules of sign-off's lock had nothing to compare in the clean clones;
  ``signoff lock`` passes in the working checkout.
* Run 1 wrote the record and did not compare it. Runs 3 and 4 compared it.
* The bad input of the equivalence check, the release-1.0 netlist against the
  RTL of release 1.1, ended with a difference found (exit 1) in run 1 and
  with an undecided search (exit 2) after 487 s in run 3. The target accepts
  either, so in run 3 it showed only that the netlist was not proved equal.
* CI on ``3fbc0e3`` failed in its ECO steps: its floorplan targets, given only
  ``FLOW_BUILD=build/r1.0/flow``, placed the new netlist in ``build/r1.0`` and
  left its scan chains there, so the ECO's scan stage did not find a register.
  ``8bcefd3`` runs them through ``make base-1.0-floorplan`` with the
  release-1.0 netlist.
