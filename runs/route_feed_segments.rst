route_feed_segments
===================

The first release-1.2 layout (commit ``6a40fbc``) missed the 0.5 ns limit on
clock nets at the hub's input, ``clk_trunk_feed_repeater_2/A``, with
0.583 ns at ss on sign-off's parasitics, at the end of one feed segment of
1,790 um on met5. This record covers the feed's new segments, the router's
failure on the first try, why the flow's own figure was 0.11 ns low, and the
read margin trial. All figures are at ss with the aged derate unless stated.
The layouts were built at ``THREADS=8`` in their own build folders, from the
release-1.2 flow of ``4c0d0e5`` with the changes named.

Feed segments
-------------

The longest segment is derived in the clock tree reference (Trunk segments):
0.40 pF of wire and inputs for a ``clkinv_16``, which is 1,250 um of met5 on
the feed. Three ways of cutting the feed in two were built to the clock tree
stage and compared on its global route (``make clock-stages``):

=====================================  ==============  ================  ===============
Feed                                   Root to hub     Latest pin,       After balance
                                       output (ns)     unbalanced (ns)   (ns)
=====================================  ==============  ================  ===============
one segment, hub repeater (``6a40fbc``) 1.10           3.24              3.38
two segments, hub repeater kept        1.27            3.36              3.59
two segments, ``clkbuf_16`` root,      1.32            3.41              3.68
no hub repeater
two segments, no hub repeater          1.05            3.28              3.45
=====================================  ==============  ================  ===============

A third inverter turns the clock of every line, so the first segment of each
line takes ``clkinv_8`` branch cells in place of ``clkbuf_16``. That gained
only 0.09 ns at the gated registers behind ``clk_trunk_branch_35`` (0.384
against 0.477 ns) and cost 0.17 ns in the feed. The last row was kept: the
feed's second segment ends at the three line drivers, whose inputs see a
slower edge than from a hub repeater and take 0.05 to 0.1 ns longer.

Router failure of the first try
-------------------------------

The try with the hub repeater kept did not converge in the balance stage's
trunk route (``5_2_balance_trunk_drc.rpt``). Its violations rose from 5 to
1,070 and 2,328 in three passes:

=============  =====  ===  ====  ====  =====
Rule           met1   via  met2  met3  met4
=============  =====  ===  ====  ====  =====
Short          10     0    8     4     2,245
Metal spacing  13     2    2     1     37
=============  =====  ===  ====  ====  =====

All of them lay within 300 by 440 um around the hub (x 1,699 to 2,004 um, y
820 to 1,263 um), between signal nets and gate leaf nets, and none was on a
trunk net. The step routes the trunk nets that lost their wires to a balance
cell, alone and on met4 and met5 only. On a routed layout the router's later
passes move the signal wires in its way, and in the crowded middle of the die
those can then only be put back on met4 and met5. The same step ran away in a
later build without the hub repeater (6, 387, 1,321, 5,779). The trunk route
now stops after its first pass on a routed layout (``TRUNK_ALONE_PASSES`` of
0, release 1.2 only), and the caller's route, with every layer, clears what
is left: on the final layout 1 violation after the trunk route, then 181, 18,
6, 2, 1 and 0 in the full route.
``make check-trunk`` passed on the result (0 of 155 wires off the rule).

The flow's figure and the check's
---------------------------------

The route stage's figure ``clock_net_slew_ss_ns`` came from the place and
route tool's own extraction, the check's from sign-off's, both with the kit's
maximum rules. On the feed segment of the first layout:

=========================  ====================  ==================
``clk_trunk_feed_1``       Place and route tool  Sign-off
=========================  ====================  ==================
capacitance to ground      0.414 pF              0.294 pF
coupling capacitance       0.0005 pF             0.220 pF
total                      0.415 pF              0.514 pF
resistance                 58.7 ohm              90.8 ohm
slew at the hub's input    0.476 ns              0.583 ns
=========================  ====================  ==================

Neither the coupling reach nor the context depth of the tool's extraction
changed its figure for this net. The rise of the feed on met4 came out
alike in both (0.133 and 0.125 pF), so the gap lies in the coupling of met5
to the met4 wires under it. The route stage now extracts its DEF as sign-off
does and judges its session with the transition check's own scripts (``make
route-transition``, part of ``make finish``). On the new layout:

=====================================================  ===============================
Figure                                                 Worst clock pin at ss
=====================================================  ===============================
clock tree stage, global route                         0.441 ns
route stage, the tool's extraction                     0.390 ns
route stage, as the check measures (route-transition)  0.419 ns, ``clkbuf_1_0__f_ring_clk/A``
``make check-transition``, sign-off's parasitics       0.419 ns, ``clkbuf_1_0__f_ring_clk/A``
=====================================================  ===============================

The worst trunk pin is now the end of the second feed segment,
``clk_trunk_south_0_driver/A``, at 0.401 ns. The clock tree stage's figure is
an estimate on the global route and stays above the routed one here.

Read margin trial
-----------------

With the pins aimed 0.07 ns behind their registers at ff in place of
0.04 ns, the flow's least margin rose from 0.040 to 0.082 ns, but the latest
pin at ss went from 3.210 to 3.327 ns and the skew from 0.512 to 0.632 ns,
over the 0.6 ns limit. An SRAM pin trails its registers about 3.7 times as
far at ss as at ff (0.149 against 0.040 ns on ``gen_bank[4]``), so the aim
stays at 0.04 ns and the read margin aim of +0.03 ns is missed.

Result
------

``make check-clocks`` on the routed layout of the last row (final DEF
``638bfbe8ab53a27820c71a6fb40a1da1``):

==============  ======  ==========  ==========  ==========  =============
Corner          Aging   Least (ns)  Largest     Skew (ns)   Read margin
==============  ======  ==========  ==========  ==========  =============
ss_100C_1v60    fresh   2.557       3.039       0.482       +0.194
ss_100C_1v60    aged    2.699       3.211       0.512       +0.173
tt_025C_1v80    fresh   1.441       1.709       0.268       +0.062
tt_025C_1v80    aged    1.520       1.804       0.284       +0.051
ff_n40C_1v95    fresh   0.994       1.184       0.190       +0.016
ff_n40C_1v95    aged    1.048       1.249       0.201       +0.010
==============  ======  ==========  ==========  ==========  =============

Sign-off's timing on the same layout (``--only timing,electrical,clocks``)
gave setup +1.073 ns and hold +0.095 ns. Not checked here: the run-to-run
spread of the trunk route's stop at other settings, and a transition figure
at the clock tree stage made as the check makes it, which needs routed
wires.
