grade_trunk_cells
=================

The 90 MHz grade with the balance cells that hang on a trunk line taken from
``clkbuf_8`` and ``clkbuf_16`` only, and one pass for the trunk-alone route
after the balance (commit ``af5ad35``). This is the release layout.

Cause
-----

The sign-off run that was to record the layout of ``28cef10`` (run record
``grade_skew_trim``) failed one check:

::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: clk_trunk_west_1 on via4 at
         clk_balance10904/A (ratio 6.01, at most 6.00)

``clk_balance10904`` is the ``clkbuf_4`` that the balance put ahead of the
root of ``u_table_high``'s second port, on the west trunk line. The via4
stacks that drop from the line's met5 to its met4 sit over that small gate.
The flow's own antenna check after the balance (``5_route_antennas.rpt``)
had reported the same net, but antennas are repaired only before the
balance. Earlier layouts of the grade had passed, because their skew round
had routed that line again.

Runs
----

============  ================================================  ====================================================
Commit        Change                                            Result
============  ================================================  ====================================================
``20583f1``   SRAM roots' first cells ``clkbuf_8`` or           no antenna violation, but the trunk-alone route
              ``clkbuf_16``                                     after the balance left eight violations at the new
                                                                cells' pins and the full route cleared them with
                                                                ``clk_trunk_west_1`` on met1 to met3 (39 of 186
                                                                trunk wires off)
trial         as ``20583f1``, trunk-alone route with 3 or 1     the trunk kept its layers, but the via4 ratio of
              passes (``build/g90_a``, ``build/g90_c``)         6.01 came back at a ``clkdlybuf4s15_1`` and a
                                                                ``clkdlybuf4s25_1`` that the balance hung on the
                                                                same line
``af5ad35``   every balance cell whose input hangs on a         no antenna violation in the flow's checks, 0 of 153
              trunk line is a ``clkbuf_8`` or ``clkbuf_16``,    trunk wires off, no other net above met4
              and the trunk-alone route gets one pass
============  ================================================  ====================================================

The trunk cells are set by ``BALANCE_TRUNK_CELLS`` and the pass by
``TRUNK_ALONE_PASSES`` in ``flow/grade_settings.mk``, for the grade only;
releases 1.0 to 1.3 leave them as they were. The trunk-alone route is kept to
one pass, because in release 1.2 more passes moved routed signal wires onto
met4 and met5.

Results
-------

``make check-clocks``, ``make check-trunk`` and ``make check-layers`` on the
routed layout of ``af5ad35``:

=======================================  ==============  ==============
Figure                                   ``28cef10``     ``af5ad35``
=======================================  ==============  ==============
insertion at ss, aged                    2.597 to 3.130  2.584 to 3.129
skew at ss, aged (limit 0.6, aim 0.55)   0.533           0.545
least read margin (ff, aged)             +0.003          +0.009
trunk wires off their rule               0 of 156        0 of 153
flow's setup at ss, aged                 +0.271          +0.314
flow's hold at ff, aged                  +0.100          +0.091
=======================================  ==============  ==============

The skew round put one ``clkbuf_16`` ahead of the same unit's root here too. Placed, clock tree and routed
slack of this layout are +0.947, +0.641 and +0.314 ns in the flow; its
sign-off figures are in run record ``release_1_4``.
