signoff_closing
===============

``THREADS=8 SIGNOFF_ARGS=--record make signoff`` from a clean checkout of
``e996989``, with an empty build folder. The commit takes in the corrected
locked limits (routing top layer met5, a goal of at most 7,000,000 um2 of
die), drops the routing row of the open items, adds the layer check, the
hand-off views and their read-back, the timing report by path group, the
gate-level run of the SRAM read registers and the bench test that catches
mutant 4, and holds the read registers to their stated margin. The flow is
that of ``8358efa``: the layout was rebuilt in 224 s and its routed and final
DEF are byte-identical to those of the working build.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      18 of 18 items passed
   PASS  electrical   37 of 37 items passed
   PASS  slack        96 of 96 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       32 of 32 items passed
   PASS  constrained  33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock (left out of the lines above) is not applicable in a clean checkout, which has no locked files
beside it. ``signoff lock`` in the working checkout passes. Routing passes
with the trunk on met5, now that the limit allows it.

Worst slack in ns, setup (with output and recovery checks) over hold (with
output and removal checks), from sign-off's slack items:

=============  ===============  ===============  ===============
Mode           ss, 1.60 V       tt, 1.80 V       ff, 1.95 V
=============  ===============  ===============  ===============
func_aged      +1.228 / +0.400  +3.385 / +0.149  +4.141 / +0.061
func_fresh     +1.830 / +0.494  +3.556 / +0.202  +4.255 / +0.096
shift_aged     +4.933 / +0.400  +8.867 / +0.149  +10.306 / +0.061
shift_fresh    +5.344 / +0.499  +9.064 / +0.202  +10.425 / +0.096
=============  ===============  ===============  ===============

The steps of ``make signoff`` passed 16 of 17. The clock check failed on insertion at
ss only, as before:

::

   fail insertion      ss_100C_1v60 aged    mean 3.558 max 3.879 ns over 5132 pins, limit 3.5
   pass skew           ss_100C_1v60 aged    0.545 ns (3.334 to 3.879), limit 0.6
   pass read_register  tt_025C_1v80 aged    0 of 352 short of their requirement, least margin +0.072 ns ...
   pass read_register  ff_n40C_1v95 fresh   0 of 352 short of their requirement, least margin +0.015 ns ...
   pass trunk_wires    0 of 224 wires off met4 at 0.6 um, met5 at 3.2 um or narrower, 407 pieces of pin access
   pass signal_layers  0 of 25996 routed nets other than clk_trunk_* above met4, supply nets VGND VPWR not checked
   pass sram_read      build/checks/sram_read/ss/sim: bench passed, 0 timing check rows, none at a read register
   pass sram_read      build/checks/sram_read/ff/sim: bench passed, 0 timing check rows, none at a read register

The other steps passed: the hand-off read-back and its bad input, the
floorplan targets, the four-state simulation, the scan shift through all
eight chains and its bad input, the clock, trunk and layer checks' bad
inputs, the timing report by path group and its bad input, and the SRAM read
simulation's bad input. The mutants check caught 28 of 30 and 19 of 20 in
control logic. Its survivors, 1, 6 and 108 of this draw, are those of the run
record ``function_survivors``. Coverage is 99.7% of lines and 99.2% of
branches. ``runs/signoff.csv`` holds the 15 recorded figures, unchanged from
``signoff_fresh_balance``.
