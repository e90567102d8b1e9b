grade_skew_trim
===============

The 90 MHz grade with a third round in the routed ECO stage (commit
``97cde07``), which gives a clock group that ends more than
``ECO_SKEW_WINDOW`` (0.5 ns) before the latest pin one more cell on the
extracted wiring and routes only its nets again.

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

Fix
---

On the extracted wiring after the repair round, the unit's registers ended
2.482 ns and its pin 2.782 ns against a target of 3.130 ns, which left 0.235
ns before the pin reached a quarter of the window short of the target. One
``clkbuf_1`` went ahead of the unit's chain, and its two nets were routed
again with every other cell and net held (no DRC violation, no wiring fault).

Results
-------

``make check-clocks`` on the routed layout, ss, aged:

=====================  ==============  ==============
Figure                 Before          After
=====================  ==============  ==============
insertion              2.413 to 3.130  2.572 to 3.129
skew (limit 0.6)       0.717           0.557
skew, ss fresh         0.676           0.523
least read margin      +0.003 (ff)     +0.003 (ff)
=====================  ==============  ==============

The flow's figures were unchanged elsewhere: setup +0.271 ns at ss, aged,
hold +0.088 ns at ff, aged. Sign-off on this layout (``signoff run
signoff/trk_top_90mhz.toml``) passed every check but ``record``, which had no
rows of the grade: setup +0.313 ns, hold +0.098 ns, power 103.54 mW, 15,751
cells after synthesis, mutants 27 of 30 and 18 of 20 in control.

The skew aim of 0.55 ns is missed by 7 ps. The unit's registers can rise only
as far as its pin, which trails them by 0.3 ns, may follow.

The read margin aim
-------------------

The least read margin is +0.003 ns at ff, aged (bank 5, second port). The aim
of +0.03 ns was tried on this tree with the pins slowed until 0.07 ns behind
their registers at ff (``SRAM_PIN_MARGIN_ECO`` 0.07 in place of 0.04), from
the same routed database:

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
