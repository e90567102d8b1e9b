Function_sector_mask
====================

Sign-off's function checks on the RTL of release 1.1 (``55e43db``), which adds
the sector mask, with the testbench cases of the mask. The run
``signoff run signoff/trk_top.toml --only bench,coverage,mutants`` was made
twice: with the bench of ``c889212``, and with that of ``f06092a``, which
answers the survivors of the first run that lie in the new logic.

::

   PASS  bench        16 of 16 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 459 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Results
-------

================================  =============  ===============  ===============
Figure                            Release 1.0    1.1, first run   1.1, final run
================================  =============  ===============  ===============
bench runs passed                 12 of 12       12 of 12         12 of 12
cycles per hit (``workload``)     4.0            4.0              4.0
latency (``workload``)            543 cycles     543 cycles       543 cycles
lines covered                     99.7%          99.704%          99.704%
branches covered                  99.2%          99.27%           99.27%
mutants caught, all               28 of 30       26 of 30         27 of 30
mutants caught, control           19 of 20       17 of 20         17 of 20
simulation time of the 12 runs                   10.4 s           7.7 s
================================  =============  ===============  ===============

The draw of 1.1 differs from that of 1.0, because the new expressions enter
it. Four mutants fell on the new code. Mutant 5 (address bit 3 in the read
decode of ``sector_mask``) is caught by ``ring_reset+mask_reset``. Mutants 1
and 14 lie in the adder of ``masked_hits`` and 100 removes the reset of the
drop pulse ``u_input.dropped``. The other survivors, 2, 6, 106 and 110, are
mutants 1, 6, 105 and 109 of release 1.0 under new numbers. In the control draw
the survivors are 100, 106 and 110.

Survivors in the new logic
--------------------------

The count's adder adds the constant 1, so its mutants show only when the
count crosses one bit. Mutant 1 loses the carry into bit 13, and no run
masked 8,192 hits without a clear. ``mask_count`` now ends with a clear and
8,200 masked hits, which catches it in run ``random+mask_count``. Mutant 14
loses the carry into bit 16, which needs 65,536 masked hits (3.3 ms at the
full rate), so no bench run catches it. ``make count-ceiling`` presets the
count through a module bound into ``trk_config`` and crosses bits 16 and 24
and the ceiling, and it fails with the mutant as
``tests/mutants/count_adder_generate_3_7.patch`` writes it into the RTL:

::

   -- +count_preset=0000fff0
   BENCH FAIL mask_count cycle 4339 (54240000): ring response op 10 space 2 address 6 data 00000022, expected op 10 space 2 address 6 data 00010022 (mask ffffffffffff)

Mutant 100 changes the drop pulse only between the assertion of a core reset
and the next clock edge, which clears it anyway because ``hit_ready`` is low.
The new invariant ``dropped_reset`` of ``make mutant-asserts`` requires the
pulse to be low at every edge under a core reset, and ``mask_reset`` now
asserts its core reset half a cycle after a masked hit's transfer. The
invariant held on all 12 runs of the RTL (2,305 checks) and failed with the
mutant in run 3.

Cases and the faults that they catch
------------------------------------

Each new case was run alone on the RTL with a fault, at ring phase 27.5 ns.
The first three faults are the ``[[fault]]`` entries of the sign-off
configuration. The others were applied by hand: a masked hit with ``last``
that does not end its event, ``sector_mask`` also cleared by the ring reset,
the model's core reset keeping ``sector_mask``, and mutant 1 as written into
the RTL.

============================  =====  =====  =====  =====  =====  =====  =====
Fault                         a      b      c      d      e      f      g
============================  =====  =====  =====  =====  =====  =====  =====
none                          pass   pass   pass   pass   pass   pass   pass
``sector_mask_ignored``       fail   fail   fail   fail   fail   pass   fail
``sector_mask_not_latched``   pass   pass   pass   pass   fail   pass   pass
``count_clear_drops_hit``     pass   pass   pass   pass   pass   fail   pass
masked last hit kept open     fail   fail   fail   fail   fail   fail   pass
mask cleared by ring reset    pass   pass   pass   pass   pass   pass   fail
model keeps the mask          pass   pass   pass   pass   pass   pass   fail
mutant 1 of the 1.1 draw      pass   pass   pass   pass   pass   fail   pass
============================  =====  =====  =====  =====  =====  =====  =====

The cases are a ``mask_workload``, b ``mask_last``, c ``mask_single``, d
``mask_all``, e ``mask_switch``, f ``mask_count`` and g ``mask_reset``. The
ceiling of f is checked by ``make count-ceiling``, which fails on
``tests/faults/masked_hits_wraps.patch``. One line of each first catch:

::

   BENCH FAIL mask_workload cycle 21736 (271694000): candidate tag 1314 last 0 found 1 azimuth 247 curvature 44 quality 0, expected tag 1314 last 1 found 1 azimuth 247 curvature 44 quality 0
   BENCH FAIL mask_last cycle 10285 (128556000): last transfers 24 cycles apart, the release rule needs at least 516
   BENCH FAIL mask_single cycle 2765 (34556000): found = 0 word after 143 cycles from the last hit at cycle 2621, not 543
   BENCH FAIL mask_all cycle 21393 (267406000): found = 0 word after 191 cycles from the last hit at cycle 21201, not 543
   BENCH FAIL mask_switch cycle 3881 (48506000): candidate tag 1314 last 1 found 0 azimuth 0 curvature 0 quality 0, expected tag 1314 last 0 found 1 azimuth 781 curvature 4 quality 0
   BENCH FAIL mask_count cycle 4736 (59203000): ring response op 10 space 2 address 6 data 00000031, expected op 10 space 2 address 6 data 00000032 (mask ffffffffffff)
   BENCH FAIL mask_count cycle 43717 (546465000): ring response op 10 space 2 address 6 data 00000008, expected op 10 space 2 address 6 data 00002008 (mask ffffffffffff)
   BENCH FAIL mask_reset cycle 20622 (257778000): ring response op 10 space 2 address 5 data 00000000, expected op 10 space 2 address 5 data 00000104 (mask ffffffffffff)
   BENCH FAIL mask_count cycle 4339 (54240000): ring response op 10 space 2 address 6 data 00000022, expected op 10 space 2 address 6 data ffffffff (mask ffffffffffff)

The lines are, in order, the mask ignored (a, c, d), the masked last hit kept
open (b), the live mask (e), the lost increment (f), mutant 1 (f), the ring
reset (g) and the wrapping count (``count-ceiling-fault``).

Sign-off's ``signoff run signoff/trk_top.toml --only faults`` plants each
entry in a copy of the project and passes, 5 of 5, with each new fault
caught by the bench:

::

   pass sector_mask_not_latched: caught by bench:run/test=boundary+mask_switch,ring_phase_ns=38.8: BENCH FAIL boundary+mask_switch cycle 29552 (369394000): candidate tag 1327 last 1 found 0 azimuth 0 curvature 0 quality 0, expected tag 1327 last 0 found 1 azimuth 875 curvature 4 quality 0
   pass count_clear_drops_hit: caught by bench:run/test=random+mask_count,ring_phase_ns=27.5,seed=5: BENCH FAIL random+mask_count cycle 40239 (502990000): ring response op 10 space 2 address 6 data 00000031, expected op 10 space 2 address 6 data 00000032
   pass sector_mask_ignored: caught by bench:run/test=workload+mask_workload: BENCH FAIL workload+mask_workload cycle 28485 (356056000): candidate tag 1322 last 0 found 1 azimuth 200 curvature 44 quality 0, expected tag 1322 last 1 found 1 azimuth 200 curvature 44 quality 0

With ``sector_mask_ignored`` six of the 12 runs fail, every run that holds a
case of the mask but ``random+mask_count``.

Own checks
----------

``make model-test`` and ``model-test-fault``, ``make sim-x``, ``make
mutant-asserts`` with ``mutant-asserts-unevaluated`` and the five
``mutant-asserts-fault`` runs (mutants 1, 6, 105 and 100 and the early
release), and ``make count-ceiling`` with ``count-ceiling-fault`` all pass.
The RTL was not changed: no test showed it wrong.

Not checked
-----------

* The gate-level bench of sign-off (``gatesim``), synthesis, equivalence and
  the layout were not run, because the layout of 1.1 comes from a functional
  ECO. The bench now reads registers 5 to 7 in ``readback`` and expects the
  mask, so it will fail on a 1.0 netlist, ``make sram-read-sim`` included.
* The ceiling and the carries above bit 13 of ``masked_hits`` are checked
  only by the own preset runs, which force an RTL name and cannot run on a
  netlist. Mutant 14 stays a survivor of sign-off's draw.
* The bench works out the core edge of each write to registers 5 and 6 from
  the ring edge of its update. This holds for ring clocks of exactly 50 ns, on
  which ``mask_count`` and ``mask_switch`` run. It was not tried with the
  drifting ring clocks of ``readback``, where only zeros are written there.
