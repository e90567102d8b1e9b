release_1_3
===========

The sign-off runs of release 1.3, each from a clean clone of this repository
with an empty build folder, at ``THREADS=8``. Every ``make signoff`` run first
rebuilt release 1.0 in ``build/r1.0``, release 1.1 in ``build/eco`` and
release 1.2 in ``build/flow`` and compared their final DEFs, then
synthesized the release-1.3 copy of the sources and made the metal-only ECO in
``build/r1.3/eco``.

=====  ==========  ==========================================================  ==============================
Run    Commit      Command                                                     Verdict
=====  ==========  ==========================================================  ==============================
1      ``6edfd51`` ``RUN_NAME=release_1_3_record SIGNOFF_ARGS=--record         ``SIGNOFF PASS``, record
                   make signoff``                                              written; 48 of 50 steps pass
2      ``4bce5b7`` ``RUN_NAME=release_1_3 make signoff``                       ``SIGNOFF PASS``, 31 checks,
                                                                               record compared; 49 of 50
                                                                               steps pass
3      ``4bce5b7`` ``make base-1.1-check metal-eco``, then ``signoff run       ``SIGNOFF PASS``, release
                                                                               bars, 31 checks
                   signoff/trk_top.toml --release -j 4``
4      ``4bce5b7`` ``make signoff-lineage``                                    1.0, 1.1, 1.2: ``SIGNOFF
                                                                               PASS``; transition passes on
                                                                               each
=====  ==========  ==========================================================  ==============================

The one step that fails in run 2 is the listed miss below. Commit
``4bce5b7`` is ``6edfd51`` with the record of run 1, the pending
list, the README, the pictures, documents, and a rule that copies the ECO's
final DEF to ``5_route.def``. Run 1 failed two steps. ``trunk_bad_input``
found no ``build/r1.3/eco/5_route.def``, the name under which the full flow
leaves its routed DEF and which the trunk check's bad input copies; the rule
was added and the step passed on the working build (``1 of 155 wires off``
with one narrowed). ``equivalence_paired_bad_input`` is the listed miss: the
paired equivalence job ends the difference planted in the final netlist
without an answer (exit 2, unmatched registers), while the same difference is
found with free registers (``equivalence_bad_input``, exit 1 at
``hit_ready``). CI passed 35 of 35 steps on ``c124480`` with an empty HOME
in 1,175 s.

Layouts
-------

The final DEFs were identical in every clone and in the working build:

=============  ======================================  =============================
Release        Final DEF MD5                           Checked against
=============  ======================================  =============================
1.0            ``5942659c090886fe03561fc370a86378``    ``release/1.0``
1.1            ``b570a31ba86838aac7161012eb6cb63d``    ``release/1.1``
1.2            ``638bfbe8ab53a27820c71a6fb40a1da1``    ``release/1.2``
1.3            ``f07cd04db76c4c8be2138f50f0cc0667``    run record ``metal_eco_1_3``
=============  ======================================  =============================

The ECO used six spares of the bank56 cluster and touched 15 nets, as in run
record ``metal_eco_1_3``. ``runs/routed_release_1_3.png`` shows the routed
layout and ``runs/patched_nets_release_1_3.png`` the patched nets, with the
spares and the registers on them highlighted.

Sign-off
--------

The sign-off part of run 1. Run 2 gave the same items, with ``record`` 17 of
17 compared, so 31 checks passed. In a clean clone sign-off finds no lock to
compare (the lock's folder lies beside the working checkout); in the working
build ``signoff lock`` gives ``LOCK PASS``, and a whole run there of the same
layout (commit ``84ba400``) passed ``lock`` with 2 of 2 items::

   N/A   lock         (no lock beside the clone, so nothing was compared)
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       10 of 10 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   37 of 37 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        96 of 96 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  power        4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       32 of 32 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_top: 30 passed; not applicable: lock, rebuilt, levels, record

``[frozen]`` against the rebuilt release-1.2 final DEF: ``base_layers``,
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers
via3, met4, via4 and met5 each 0 changes; cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 15, the 15 nets of
``touched_nets.txt``.

Figures: setup +1.073 ns and hold +0.095 ns worst over four modes and three
corners, power 96.04 mW, IR drop 0.59%, 15,296 cells after synthesis of the
release-1.3 RTL, 1,544 excepted endpoints. Coverage 100% of lines and 99.6%
of branches. Mutants: 27 of 30 caught, 17 of 20 in control with one more
proved equivalent; survivors 2, 6, 14, 100, 106 (``scan_start`` stuck at 1,
caught by the invariant assertion ``scan_half_start``) and 110. Faults: 7 of
7, among them ``quality_hold_bit_6`` and ``quality_hold_dropped``, both caught
in ``many_peaks+mask_single``.

Patched paths
-------------

Worst setup and hold slack (ns) into the three patched ``fitted_quality``
inputs in each session of run 1 (``make report-patched-paths``). The setup
paths start at ``g_step[9].count[5]``; the least hold is from
``g_step[9].count[4]`` into ``fitted_quality[2]``.

============  =======  =======  =======  =======  =======  =======
Mode          ss setup ss hold  tt setup tt hold  ff setup ff hold
============  =======  =======  =======  =======  =======  =======
func_aged     +9.049   +1.452   +10.591  +0.720   +11.165  +0.398
func_fresh    +9.235   +1.502   +10.686  +0.746   +11.225  +0.415
shift_aged    +46.549  +1.452   +48.091  +0.720   +48.665  +0.398
shift_fresh   +46.735  +1.502   +48.186  +0.746   +48.725  +0.415
============  =======  =======  =======  =======  =======  =======

Own checks
----------

::

   pass wiring: exactly the 15 touched nets changed, nothing on via3 to met5 did, and the components, pins and special nets are unchanged
   clock comparison: build/r1.3/eco/5_route.odb against build/flow/5_route.odb, tolerance 0.002 ns
   clock comparison: 6 summary rows and 2112 register rows, 0 register figures moved, largest change +0.001 ns (tt_025C_1v80 aged mean)
   pass clock comparison

   corner         aging      mean      max      min     skew read_margin
   ss_100C_1v60   fresh     2.823    3.039    2.557    0.482     +0.194
   tt_025C_1v80   fresh     1.560    1.709    1.441    0.268     +0.062
   ff_n40C_1v95   fresh     1.059    1.184    0.994    0.190     +0.016
   ss_100C_1v60   aged      2.983    3.211    2.699    0.512     +0.173
   tt_025C_1v80   aged      1.647    1.804    1.520    0.284     +0.051
   ff_n40C_1v95   aged      1.117    1.249    1.048    0.201     +0.010

   limits: 0.5 ns on the clock network (line 3) and 0.75 ns on other pins (line 2), from build/grade/limits.sdc
   session func_aged ss_100C_1v60: 7830 clock pins, 77958 other pins, 5322 register and SRAM clock pins
     worst clock pin clkbuf_1_0__f_ring_clk/A 0.419 ns, limit 0.500 ns
     highest other pin u_peak.u_queue.g_entry[1].u_gate.u_cell_clone_1/GATE 0.626 ns, limit 0.750 ns
   fail transition func_aged ss_100C_1v60 clk_trunk_west_1_repeater/Y clock 3.985 ns over 0.500 ns

   pass trunk_wires  0 of 155 wires off met4 at 0.6 um, met5 at 3.2 um or narrower, 285 pieces of pin access
   pass signal_layers  0 of 24656 routed nets other than clk_trunk_* above met4
   pass sram_read build/checks/sram_read/ss/sim: bench passed, 0 timing check rows, none at a read register
   pass sram_read build/checks/sram_read/ff/sim: bench passed, 0 timing check rows, none at a read register
   xcheck: 1956 core and 488 ring cycles checked, 1 candidates, 0 unknown

The equivalence of the ECO's final netlist with the release-1.3 RTL was
proved (exit 0, register by register with the gate clones as copies). The
scan shift passed through all eight chains of the final netlist, and the
hand-off views were built and read back with their six bad inputs failing as
they must. The committed tables equalled those written from the layout.

Lineage
-------

Run 4 rebuilt releases 1.0, 1.1 and 1.2 with their final DEFs identical to
the table above and signed each off under its own configuration, with the
transition check on its run, in 7,458 s:

==========  ==========================================  ====================  ====================
Release     Sign-off                                    Worst clock pin, ss   Highest other pin
==========  ==========================================  ====================  ====================
1.0         ``SIGNOFF PASS``, 30 checks                 0.450 ns              0.626 ns
1.1         ``SIGNOFF PASS``, 31 checks                 0.450 ns              0.700 ns
1.2         ``SIGNOFF PASS``, 31 checks                 0.419 ns              0.626 ns
==========  ==========================================  ====================  ====================

Each transition check read its limits from the grade step's ``limits.sdc``.
Release 1.2's ``[frozen]`` check against the rebuilt release-1.1 DEF passed.

