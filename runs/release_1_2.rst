release_1_2
===========

The sign-off runs of release 1.2, each from a clean clone of this repository
with an empty build folder, at ``THREADS=8``. Every run first rebuilt release
1.0 in ``build/r1.0`` and release 1.1 in ``build/eco`` and compared their
final DEFs, then built release 1.2 in ``build/flow``.

=====  ==========  ==========================================================  ==============================
Run    Commit      Command                                                     Verdict
=====  ==========  ==========================================================  ==============================
1      ``e3f86fd`` ``RUN_NAME=release_1_2_record SIGNOFF_ARGS=--record         ``SIGNOFF PASS``, record
                   make signoff``                                              written; 40 of 41 steps pass
2      ``d40dfde`` ``RUN_NAME=release_1_2 make signoff``                       ``SIGNOFF PASS``, 32 checks,
                                                                               record compared; 40 of 41
                                                                               steps pass
3      ``d40dfde`` ``make base-1.1-check finish``, then ``signoff run          ``SIGNOFF PASS``, release
                   signoff/trk_top.toml --release -j 4``                       bars, 32 checks
4      ``d40dfde`` ``make signoff-lineage``                                    1.0: ``SIGNOFF PASS``;
                                                                               1.1: ``SIGNOFF PASS``;
                                                                               transition passes on both
=====  ==========  ==========================================================  ==============================

Commit ``d40dfde`` is ``e3f86fd`` with the record of run 1, the integration
notes and the checks reference. The one step that fails in runs 1 and 2 is
``equivalence_paired_bad_input``, the listed miss: the paired equivalence job
ends the difference planted in the final netlist without an answer (exit 2,
unmatched registers), while the same difference is found with free
registers (``equivalence_bad_input``, exit 1 at ``hit_ready``). CI passed 37
of 37 steps on ``e3f86fd`` with an empty HOME in 934 s.

Layouts
-------

The final DEFs were identical in every clone:

=============  ======================================  =====================
Release        Final DEF MD5                           Checked against
=============  ======================================  =====================
1.0            ``5942659c090886fe03561fc370a86378``    ``release/1.0``
1.1            ``b570a31ba86838aac7161012eb6cb63d``    ``release/1.1``
1.2            ``638bfbe8ab53a27820c71a6fb40a1da1``    the layout of run
                                                       record
                                                       ``route_feed_segments``
=============  ======================================  =====================

``make signoff``
----------------

The sign-off part of run 2:

::

   PASS  lock         3 of 3 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  rtl          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      18 of 18 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        96 of 96 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       32 of 32 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top: 32 passed; not applicable: rebuilt, levels

Figures: setup +1.073 ns and hold +0.095 ns worst over four modes and three
corners, power 96.04 mW, IR drop 0.59% (VGND), 15,487 cells after synthesis,
1,544 excepted endpoints. Mutants: 27 of 30 caught, 18 of 20 in control with
one more proved equivalent; survivors 2, 6, 14, 100 and 109.

Own steps of run 2, with the clock and transition figures:

::

   corner         aging      mean      max      min     skew read_margin
   ss_100C_1v60   fresh     2.823    3.039    2.557    0.482     +0.194
   tt_025C_1v80   fresh     1.560    1.709    1.441    0.268     +0.062
   ff_n40C_1v95   fresh     1.059    1.184    0.994    0.190     +0.016
   ss_100C_1v60   aged      2.982    3.211    2.699    0.512     +0.173
   tt_025C_1v80   aged      1.646    1.804    1.520    0.284     +0.051
   ff_n40C_1v95   aged      1.117    1.249    1.048    0.201     +0.010

   session func_aged ss_100C_1v60: 7830 clock pins, 77958 other pins, 5322 register and SRAM clock pins
     worst clock pin clkbuf_1_0__f_ring_clk/A 0.419 ns, limit 0.500 ns
     highest other pin u_peak.u_queue.g_entry[1].u_gate.u_cell_clone_1/GATE 0.626 ns, limit 0.750 ns
   session func_aged tt_025C_1v80: ...
     worst clock pin clkbuf_1_0__f_ring_clk/A 0.281 ns, limit 0.500 ns
   session func_aged ff_n40C_1v95: ...
     worst clock pin clkbuf_1_0__f_ring_clk/A 0.205 ns, limit 0.500 ns
   pass transition: every pin within its limit in 12 of 12 sessions

   resized clk_trunk_west_1_repeater from sky130_fd_sc_hd__clkinv_16 to sky130_fd_sc_hd__clkinv_1
   fail transition func_aged ss_100C_1v60 clk_trunk_west_1_repeater/Y clock 3.985 ns over 0.500 ns
   fail transition func_aged ss_100C_1v60 u_lookup.u_table_low.u_macro/addr1[3] data 0.450 ns over 0.100 ns

The route stage measured 0.419 ns at the same clock pin (``make
route-transition``, part of the layout step). Every other step passed: the
footprint and its bad input, the hand-off views and six bad inputs, the
equivalence of the final netlist, the floorplan targets, the four-state and
scan-shift simulations, the clock, trunk and layer checks with their bad
inputs, the timing report by path group (``runs/timing_func_aged.rst``), the
exception endpoints, the SRAM read simulation at ss and ff, the committed
tables against the layout, and the count ceiling.

Release bars and lineage
------------------------

Run 3 applied the release bars, in which an open item fails, and compared
the figures with the committed record:

::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top: 32 passed; not applicable: rebuilt, levels

Run 4 signed releases 1.0 and 1.1 off under their own configurations and ran
the transition check on each run:

::

   SIGNOFF PASS trk_top_1_0: 31 passed; not applicable: frozen, rebuilt, levels
   make check-transition TRANSITION_RUN=build/signoff/trk_top_1_0 TRANSITION_OUT=build/checks/transition/1.0
     worst clock pin clkbuf_1_0__f_clk_sram_leaf_1/A 0.450 ns, limit 0.500 ns
     highest other pin rebuffer2719/A 0.626 ns, limit 0.750 ns
   pass transition: every pin within its limit in 12 of 12 sessions
   SIGNOFF PASS trk_top_1_1: 32 passed; not applicable: rebuilt, levels
   make check-transition TRANSITION_RUN=build/signoff/trk_top_1_1 TRANSITION_OUT=build/checks/transition/1.1
     worst clock pin clkbuf_1_0__f_clk_sram_leaf_1/A 0.450 ns, limit 0.500 ns
     highest other pin eco_356/A2 0.700 ns, limit 0.750 ns
   pass transition: every pin within its limit in 12 of 12 sessions

Items that release 1.2 keeps
----------------------------

=====================================  ==========================================================
Item                                   Step of run 2
=====================================  ==========================================================
footprint of release 1.1               ``footprint`` and sign-off's ``frozen`` (4 of 4)
spares designed in                     ``tables_current`` (165 spare cells in 11 clusters) and
                                       the hand-off read-back's spare rule
                                       (``handoff_spare_bad_input``)
balanced scan chains                   ``scan_shift``: seven chains of 739 or 740 flops and one of
                                       102 on ``ring_clk``
releases 1.0 and 1.1 rebuilt           ``base_layout`` and ``eco``, DEFs identical
hand-off views read back               ``handoff`` at every corner, aging and mode, and its bad
                                       inputs
committed tables of this layout        ``tables_current``
CI within its time limit               37 of 37 steps in 934 s on ``e3f86fd``
=====================================  ==========================================================

Not checked here: the read margin aim of +0.03 ns, which is missed
(+0.010 ns at ff, aged; run record ``route_feed_segments``).
