signoff_release
===============

The sign-off runs of release 1.0, both from clean checkouts of the release
commit ``8e0154d`` with empty build folders. ``THREADS=8 SIGNOFF_ARGS=--record
make signoff`` rebuilt the layout in 204 s, byte-identical to that of
``signoff_closing``, and ran sign-off and the own checks. In a second
checkout, ``make finish handoff`` rebuilt the layout and the views, and
``signoff run signoff/trk_top.toml --release -j 6 --out build/signoff/release``
judged it against the release bars, with nothing allowed to stay open.

``make signoff``
----------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        96 of 96 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       32 of 32 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          43 of 43 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

``signoff run --release``
-------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        96 of 96 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       32 of 32 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          43 of 43 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top: 30 passed; not applicable: lock, frozen, rebuilt, levels

Both verdicts are ``SIGNOFF PASS``. The lock is not applicable in a clean
checkout, which has no locked files beside it, and its line is left out above.
``signoff lock`` passes in the working checkout. The release run compared the
figures of ``runs/signoff.csv`` (record, 17 of 17), which the first run wrote
again unchanged.

Worst slack in ns, setup (with output and recovery checks) over hold (with
output and removal checks), from sign-off's slack items of the first run:

=============  ===============  ===============  ===============
Mode           ss, 1.60 V       tt, 1.80 V       ff, 1.95 V
=============  ===============  ===============  ===============
func_aged      +1.228 / +0.400  +3.385 / +0.149  +4.141 / +0.061
func_fresh     +1.830 / +0.494  +3.556 / +0.202  +4.255 / +0.096
shift_aged     +4.933 / +0.400  +8.867 / +0.149  +10.306 / +0.061
shift_fresh    +5.344 / +0.499  +9.064 / +0.202  +10.425 / +0.096
=============  ===============  ===============  ===============

The aged slow corner is reported by path group in ``runs/timing_func_aged.rst``,
written by ``make report-timing`` from this run. Its worst transitions are
0.450 ns at a clock pin and 0.626 ns at a data pin, against 0.5 and 0.75 ns.

The steps of ``make signoff`` passed 16 of 17. The clock check failed on
insertion at ss only, as in ``signoff_closing``; that item stays open:

::

   fail insertion      ss_100C_1v60 aged    mean 3.558 max 3.879 ns over 5132 pins, limit 3.5
   pass skew           ss_100C_1v60 aged    0.545 ns (3.334 to 3.879), limit 0.6
   fail insertion      ss_100C_1v60 fresh   mean 3.366 max 3.669 ns over 5132 pins, limit 3.5
   pass read_register  ff_n40C_1v95 fresh   0 of 352 short of their requirement, least margin +0.015 ns ...

The hand-off read-back, the layer, trunk and SRAM read checks, the scan shift,
the four-state simulation, the floorplan targets, the timing report and every
bad input passed. The mutants check caught 28 of 30 and 19 of 20 in control
logic, with the survivors of ``function_survivors`` (1, 6 and 108 of this
draw) argued and not proved.
