release_1_4
===========

Release 1.4, the 90 MHz grade of ``trk_top``, at commit ``6b6137b``: the
layout of ``af5ad35`` (run record ``grade_trunk_cells``) with the sign-off
record of the grade. Its layout inputs are those of ``af5ad35``; later commits
changed the README, the run records, the generated tables of the integration
notes, the record and the timing report's parser.

Runs
----

``6b6137b`` is the release commit. It is ``52127bd`` with the timing report's
parser mended (the report of the grade opened with the timer's warning that
the two clocks have no common period); sign-off does not run that script, and
the layout, configuration and record are those of ``52127bd``.

=========================================================  ================================  ================================
Run                                                        Where                             Verdict
=========================================================  ================================  ================================
``signoff run signoff/trk_top_90mhz.toml --record``        working build, layout of          SIGNOFF PASS, record written
(run ``release_1_4_record``)                               ``af5ad35``
``make signoff RUN_NAME=release_1_4``                      clean checkout of ``6b6137b``     SIGNOFF PASS, 31 checks with the
                                                                                             record compared
``signoff run signoff/trk_top_90mhz.toml --release``       clean checkout of ``52127bd``     SIGNOFF PASS, 31 checks with the
                                                                                             record compared
``make -j4 signoff-lineage SIGNOFF_THREADS=4``             clean checkout of ``52127bd``     1.2 and 1.3 SIGNOFF PASS; 1.0 and
                                                                                             1.1 killed for memory
``make -j2 signoff-1.0 signoff-1.1 SIGNOFF_THREADS=4``     the same checkout at ``6b6137b``  1.0 and 1.1 SIGNOFF PASS
``.ci/run`` with an empty ``HOME``                         clean checkout of ``52127bd``     31 of 31 steps in 11.4 minutes
``signoff lock``                                           the working checkout              LOCK PASS
=========================================================  ================================  ================================

The first ``make signoff`` of ``52127bd`` ran beside the four lineage runs
and the release run. The machine ran out of memory, killed three processes,
and the grade's and release 1.0's sign-off runs lost their routing check
(``openroad exited with -9``) while release 1.1's run was killed. Those runs
were repeated with at most three sign-off runs at once. That first ``make
signoff`` also found the timing report's parser failing on the warning above,
which ``6b6137b`` mends; its other own steps passed.

The lock sits beside the working checkout, so sign-off in a clean checkout
finds nothing to compare and marks ``lock`` not applicable; in the working
checkout ``signoff lock`` compares the four locked files and the pending list.

Sign-off
--------

``signoff run signoff/trk_top_90mhz.toml --release`` on a clean checkout of
``52127bd``:

::

   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        96 of 96 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_top_90mhz: 31 passed; not applicable: lock, rebuilt, levels

Final DEFs
----------

==========  ==============================  ==================================
Release     Final DEF MD5                   Compared with
==========  ==============================  ==================================
1.0         ``5942659c…``                   ``release/1.0/final.def.md5``
1.1         ``b570a31b…``                   ``release/1.1/final.def.md5``
1.2         ``638bfbe8…``                   ``release/1.2/final.def.md5``
1.3         ``f07cd04d…``                   ``release/1.3/final.def.md5``
1.4         ``bf61537a…``                   the working build's, identical
==========  ==============================  ==================================

Paths by group
--------------

Worst setup path of each group at ss, aged (``make report-path-groups``; the
clock tree and routed rows with propagated clocks and the placement's wire
estimate), and sign-off's worst setup slack:

=====================  ========  ==========  ========  ==================================================
Group                  Placed    Clock tree  Routed    Routed worst path
=====================  ========  ==========  ========  ==================================================
register to register   +1.015    +0.884      +0.884    ``u_config.projection_slope[2]`` to
                                                       ``u_fit.g_step[0].base[8]``
input to register      +0.947    +0.696      +0.315    ``cand_ready`` to ``u_fit.cand_data[31]``
into the SRAMs         +1.473    +1.286      +1.286    ``gen_bank[0].u_bank.forward`` to ``din0[24]``
out of the SRAMs       +2.645    +2.155      +2.120    ``dout1[16]`` of bank 6 to its read register
register to output     +2.434    +2.085      +2.261    ``u_fit.cand_data[27]`` to ``cand_data[27]``
=====================  ========  ==========  ========  ==================================================

The flow's own figures on its extracted wiring are +0.947 ns placed, +0.641
ns at the clock tree stage and +0.314 ns routed; sign-off gives +0.373 ns at
ss, aged (func_aged), and +0.049 ns of hold at ff, aged. The report of
func_aged at ss by path group is in ``timing_func_aged.rst``.

Own checks
----------

In ``make signoff`` of ``6b6137b`` 45 of 46 steps passed, the sign-off step
(3,125 s) and the timing report with its bad input among them. The one that
failed is the listed miss ``equivalence_paired_bad_input``. In the first
``make signoff`` of ``52127bd`` 42 of 46 steps passed. The four
that failed were the sign-off step (its routing check killed for memory), the
listed miss ``equivalence_paired_bad_input`` (the paired equivalence job ends
the planted difference in the final netlist without an answer, a pending row
starting 'tool:'), and the timing report and its bad input, whose parser met
the warning that ``6b6137b`` leaves out. Among those that passed: the
rebuilds of releases 1.2 and 1.3 with their checksums and the checksum's bad
input, the grade's full flow, the footprint, floorplan, hand-off (with the
period bad input), transition, equivalence, scan shift, clock, trunk, layer,
exception, SRAM read (with the period bad input) and count-ceiling checks with
their bad inputs, and the committed tables against the final layout.


Figures
-------

======================================  =====================================================
Figure                                  Release 1.4
======================================  =====================================================
setup, hold at sign-off                 +0.373 ns (ss, aged), +0.049 ns (ff, aged)
clock insertion, skew at ss, aged       2.584 to 3.129 ns, 0.545 ns (``make check-clocks``)
least SRAM read margin                  +0.009 ns at ff, aged
worst clock pin transition              0.439 ns at ss (``clkbuf_1_0__f_ring_clk/A``)
highest other pin transition            0.639 ns at ss
trunk and layers                        0 of 153 trunk wires off, 0 of 23,672 nets above met4
power, IR drop                          103.56 mW, 0.68%
coverage                                100% of lines, 99.6% of branches
mutants                                 27 of 30, 18 of 20 in control (1 more proved equivalent)
cells after synthesis                   15,751 and 10 SRAMs
======================================  =====================================================
