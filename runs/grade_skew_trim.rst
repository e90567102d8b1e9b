grade_skew_trim
===============

The 90 MHz grade with a third round in the routed ECO stage, which gives a
clock group that ends more than ``ECO_SKEW_WINDOW`` (0.5 ns) before the latest
pin one more cell on the extracted wiring and routes only its nets again. It
took three runs; the third (commit ``28cef10``) is the layout of the release.

Cause
-----

In run ``grade_peak_room`` the 32 read registers of the second port of
``u_lookup.u_table_high`` ended at 2.413 ns at ss, aged, against 2.75 ns and
later for the bulk of the clock pins and 3.130 ns for the latest. Their macro
pin trails them by 0.30 ns at ss, because its delay cell is slowed until the
pin is 0.04 ns behind its registers at ff, and the registers lie 600 to 1,990
um from the macro. The balance on the extracted wiring had timed the unit at
2.600 ns, with the pin 0.155 ns short of the target, too little for the
smallest root cell. After the trunk nets that gained balance cells were
routed again, the unit ended 0.19 ns earlier than timed.

Runs
----

On the extracted wiring after the repair round, the unit's registers ended at
2.482 ns and its pin at 2.782 ns against a target of 3.130 ns.

============  ==============================================  =====================================================
Commit        Cell and place                                  Result
============  ==============================================  =====================================================
``97cde07``   ``clkbuf_1`` ahead of the unit's chain, on      skew 0.557 ns, but the trunk line was routed again
              trunk line ``clk_trunk_west_1``                 on met1 to met3: the trunk-alone route left three
                                                              violations at the new cell's pin, and the full route
                                                              cleared them off the trunk layers (34 of 179 trunk
                                                              wires off, ``make check-trunk``)
``0ff5653``   ``clkbuf_1`` between the chain and the unit's   0.775 ns of transition at the root's input and the
              root                                            macro pin the latest of the clock: skew 0.683 ns
``28cef10``   ``clkbuf_16`` (a root cell) between the         skew 0.533 ns, transition and trunk checks pass
              chain and the root, the pin aimed an eighth
              of the window short of the target
============  ==============================================  =====================================================

The round now never puts a cell on a trunk line. A group fed by the trunk, or
whose driver feeds other cells, is reported and left alone.

Results
-------

``make check-clocks`` on the routed layout, ss, aged, before the round and
after the third run:

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
insertion              2.413 to 3.130  2.597 to 3.130
skew (limit 0.6)       0.717           0.533
skew, ss fresh         0.676           0.503
least read margin      +0.003 (ff)     +0.003 (ff)
=====================  ==============  ==============

The flow's slack was unchanged: setup +0.271 ns at ss, aged, hold +0.100 ns
at ff, aged. ``make check-trunk`` finds 0 of 156 trunk wires off their layers
and widths, and ``make check-layers`` no other net above met4. The skew meets
its 0.55 ns aim.

The read margin aim
-------------------

The least read margin is +0.003 ns at ff, aged (bank 5, second port). The aim
of +0.03 ns was tried on the tree of the first run with the pins slowed until
0.07 ns behind their registers at ff (``SRAM_PIN_MARGIN_ECO`` 0.07 in place
of 0.04), from the same routed database:

=====================  ===============  ===============
Figure                 0.04 ns          0.07 ns
=====================  ===============  ===============
flow's pin lead at ff  0.037 ns         0.085 ns
skew at ss, aged       0.557 ns         0.665 ns
insertion at ss, aged  2.572 to 3.129   2.530 to 3.195
setup at ss, aged      +0.271 ns        +0.214 ns
=====================  ===============  ===============

The slower pins became the latest pins of the clock and took the skew over
its limit, as in release 1.2, and the skew round found no group it could
raise. The setting stays at 0.04 ns, and the aim is missed.

Sign-off on the layout of the first run (``signoff run
signoff/trk_top_90mhz.toml``, before the record) passed every check but
``record``, which had no rows of the grade: setup +0.313 ns, hold +0.098 ns,
power 103.54 mW. The release's figures are in run record ``release_1_4``.
