cts_sram_branches
=================

A fifth attempt at the ``core_clk`` insertion delay, which misses its 3.5 ns
at ss, aged (3.33 to 3.88 ns on ``signoff_fresh_balance``). It changes the
structure of the SRAM leaves rather than the balance. In the tree of
``signoff_fresh_balance`` each SRAM root stands on the line of its arm and
drives 300 to 900 um of single-width wire to its read registers and, through
a delay cell, to its macro pin. The bank macros have ``clk1`` at their outer
corner, 300 to 600 um from the read registers, so the macro pins and their
registers ended at about 3.8 ns before balance, and every other leaf was
delayed to them.

The attempt gave each SRAM port trunk parts of its own, with a ``clkbuf_16``
root at each group of its read registers (k-means, 200 um wide) and one
beside its macro pin, all on the double-width trunk. The stage budget was set
in the clock tree document before the first run (macro pin at 3.05 ns before
balance, latest pin 3.30 ns after it). Each step below was judged at the clock
tree stage, on the global route, with the per-leaf arrivals read before any
balance cell. The flow of the attempt is commit ``20ec8c2``, reverted by
``495bb19``.

==========================================================  ================  ==================================
Step (clock tree stage, ss, aged, before balance)           core_clk          latest leaf
==========================================================  ================  ==================================
tree of ``signoff_fresh_balance``                           2.56 to 3.77 ns   ``gen_bank[6]`` macro pin
SRAM branches, one part for each port                       2.49 to 3.71 ns   clock gate leaves (``u_config``)
last feed stage split in two                                2.48 to 3.62 ns   clock gate leaves (``u_fit``)
feed of two inverters instead of four                       2.12 to 3.50 ns   arm driver input slew 0.61 ns
clock gates cloned at 48 registers                          2.41 to 3.55 ns   far west gates and SRAM pins
west loads driven from the first feed segment               1.60 to 3.37 ns   SRAM macro pins (east)
routable version: parts on the ribs, hub grid, weights      1.36 to 3.62 ns   register tap in the south east
==========================================================  ================  ==================================

Moving the SRAM roots to their registers worked as meant: the SRAM macro pins
went from about 3.8 ns to 2.7 to 3.5 ns, and the latest leaves became the
clock gate trees, whose gate, root and leaf below an arm driver ended 0.3 to
0.5 ns after the register taps. The split feed stage took back about 0.1 ns of
the 0.16 ns that the twelve new arm drivers had cost on the last feed net. The
two-inverter feed was 0.12 ns faster but its last net, 1.6 mm of met5,
brought the arm drivers an input slew of 0.61 ns, against the 0.5 ns limit
of a clock net, and was dropped, as was a feed branch for the large gates
(3.75 ns), which loaded the second feed segment with two more inverters.
Cloning each gate with more than 48 registers and placing gate and clones
at their registers removed the root level, and driving the west loads from
the first feed segment, whose clock has the polarity of the pin, took the far
west gates and the table macro pins out of the latest leaves.

The versions with the most gain had 36 to 61 trunk parts. With their arm
drivers packed in a block of about 50 by 20 um, and again in a grid of 8
columns 16 um apart, the trunk routed alone on met4 and met5 kept 25 to 27
shorts at the drivers and in the read channels after seven or eight passes,
which took up to three minutes each, and those runs were stopped. The
spine's band between two met5 straps holds about 20 double-width wires, and
20 to 32 parts ran east along it. The routable version took the bank ports
onto the ribs, weighed a clock gate as half a buffer in the parts, and gave
each feed branch a block of adjacent columns of the grid. Its trunk routed
alone without violation (46 parts), at 1.36 to 3.62 ns before balance.

Routed and extracted, it was slower than the tree it was to replace:

==============================================  ========================  =========================
Figure (ss, aged)                               ``signoff_fresh_balance``  SRAM branches
                                                tree, rebuilt on 28b4822
==============================================  ========================  =========================
clock check at the clock tree stage             3.44 to 3.98 ns           3.03 to 3.71 ns
skew there                                      0.544 ns                  0.689 ns
routed, before the balance on extracted timing  2.40 to 3.72 ns           1.35 to 3.81 ns
latest pin there                                ``gen_bank[5]`` macro pin  ``gen_bank[4]`` gated leaf
clock nets' transition there                    0.501 ns                  0.622 ns
==============================================  ========================  =========================

The global route priced the new trunk parts, which leave the arm lines for
the register groups and the clones, about 0.2 ns faster than the extracted
wiring did. The balance on extracted timing then had 2.4 ns of spread to
close with cells of at most 0.95 ns, and after its third pass the leaves
still ended 2.55 to 3.81 ns. A trunk net that had gained a balance cell was
being routed alone again inside the finished layout, with shorts growing
from 4 to over 11,000, when the run was stopped. Neither the final insertion
nor sign-off was reached for the attempt.

The attempt was not adopted, and the tree of ``signoff_fresh_balance``
stands. What limits the insertion in both trees is the path from the pin at
the southwest corner to the far loads: 1.3 ns of feed over 2.6 mm, 0.55 ns in
an arm driver at the middle, 0.45 ns in a repeater for loads beyond 600 um,
and two or three cells in the leaf. What the attempt kept is the rule of the
read registers, which the clock check now holds at every corner to the
register's hold time and the hold uncertainty (specification, Clock tree and
clock check in the own checks document).
