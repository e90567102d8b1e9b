Honeybee-TRK clock tree
=======================

``core_clk`` enters at the southwest corner and reaches 5,132 clock pins,
those of the 5,112 registers and the twenty SRAM clock pins, through 47
clock gates. A scripted trunk on
double-width met4 and met5 carries it from the pin to the middle of the die,
where drivers split it into the two halves of a horizontal spine and two
vertical ribs. Taps, clock gates and SRAM leaves hang on the trunk, and the
trees below them run on met1 to met4. ``ring_clk`` has a small tree of its own
for the 102 registers of the ring node. The clock tree is built by
``flow/cts.tcl`` (checkpoint ``4_cts``) and balanced once more after detailed
routing by ``flow/balance.tcl`` (checkpoint ``5_route``). The figures quoted
are those of the run ``signoff_fresh_balance`` unless stated.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``cts``
     - ``flow/cts.tcl``
     - ``4_cts``
     - trunk, taps, gated and SRAM trees, tree builder, balance, repair
   * - ``spares``
     - ``flow/spares.tcl``
     - ``4_spares``
     - release 1.2 only: spare clusters on the built tree, legalized with
       every other cell locked (ECO reference, Spares in the full flow)
   * - ``route``
     - ``flow/route.tcl``, ``flow/balance.tcl``, ``flow/eco.tcl``
     - ``5_1_route``, ``5_route``
     - global route, repair, antennas, the trunk routed alone, detailed
       route, clock balance on
       extracted timing, fill, wiring check, then an ECO that moves a register
       lying more than 250 um from the rest of its clock leaf back to it and
       routes its nets again (run record ``route_leaf_eco``)
   * - ``finish``
     - ``flow/finish.tcl``, ``flow/stream.py``
     - ``final``
     - final DEF, netlist, GDS and ``routed.png``
   * - ``handoff``
     - ``flow/handoff_layout.tcl``, ``flow/handoff.tcl``,
       ``flow/handoff_sdc.tcl``, ``flow/handoff_derate.py``,
       ``flow/handoff_gds.py``, ``flow/handoff_check.tcl``
     -
     - views for chip integration in ``build/handoff``: the GDS of the
       block's own cells, the abstract LEF, the netlist with and without
       supply pins, SPEF for the slow, typical and fast extraction, Liberty
       for ss aged and fresh, tt aged and ff fresh and aged (each written
       with its corner alone), and both SDC files. The SDC files read the
       grade step's derates and limits from ``grade/`` beside them, and
       their port budgets name a reference register of the shipped
       netlist. ``grade/`` also holds the grade step's scripts and a
       checksum list of the PDK files that they read. The Liberty views
       carry the mode's derates in every arc, the clock-to-output and
       clock tree arcs scaled by ``flow/handoff_derate.py``. Every view is
       read back in a session of its own, the shipped constraints against
       the real ones at every corner, aging and mode, and the Liberty arcs
       against the routed block, and ``listing.txt`` is written once all
       agree.

The targets are in ``flow/backend.mk`` and their settings in
``flow/backend_settings.mk``. A stage runs again when its scripts or settings
change. The routing stage stops on global-route overflow, and before detailed
routing if setup at the global route is worse than ``ROUTE_START_WNS``
(-0.1 ns).

Trunk
-----

The trunk nets are named ``clk_trunk_*`` and their cells ``clk_trunk_*`` too.
They carry the non-default rule ``clk_trunk``, with the widths that the grade
step writes to ``build/grade/trunk.tcl`` (0.6 um on met4, 3.2 um on met5) and
the minimum spacing, and a net layer range of met4 to met5. They are
dont_touch, and their cells are fixed after legalization.

The router holds a net's layer range only where tracks are free. Each
routing stage therefore routes the open trunk nets alone before anything
else, with the pins of every other unrouted net taken off for that pass and
the router's bottom layer at met4, and then routes the rest around them
(``route_trunk_alone`` in ``flow/stage_common.tcl``). The clock balance
drops the wires of a trunk net that gains a balance cell, so that the net is
routed alone again. Pin access reaches the cells through via stacks from met4
(run record ``route_trunk_first``).

=========================  ==============================================================
Part                       Design
=========================  ==============================================================
root                       ``clkinv_16`` at the pin, 5 um inside the core
feed                       up the west strip on met4, then east on met5, 40 um below the
                           spine in the next band between the met5 straps
feed repeaters             ``clkinv_16`` at the turn and at every third of the run east to
                           the middle, about 520 um apart
arm drivers                ``clkbuf_16`` at the middle of the die, on the last feed net
spine halves               west and east along mid-height (y = 1081.2 um) on met5
ribs                       north and south along the spine channel (x = 1632.5 um) on met4
arm parts                  one driver for every 8 loads; a part whose loads begin beyond
                           600 um gets a repeater where they begin, or at 850 um
=========================  ==============================================================

The spine and the ribs lie midway between the supply straps of their layer.
A rib drawn over a met4 strap was routed on met2, and the parts of the west
half that ran in parallel through one band between the met5 straps were
taken down to met1 and met3 (run record ``route_trunk_layers``), before the
trunk was routed alone. The feed
carries no load, and every half and rib leaves from the middle, so all arm
drivers switch together.

The feed is about 2.6 mm long and is loaded only by its repeaters. It is
built of inverters, the root and three repeaters, because a ``clkinv_16``
stage with 0.14 to 0.17 pF takes about 0.24 ns at ss with the aged derate,
against 0.57 to 0.69 ns for the ``clkbuf_16`` stages of the first feed
(run record ``cts_insertion_attempt2``). The count of inverters must be
even, and the script adds a segment where it is not. The arm drivers stay
``clkbuf_16``, because their twelve inputs would load the last feed net with
0.46 pF as inverters. The arm drivers switch 1.71 ns after the pin on
average.

Loads of the trunk
------------------

==================  ======  ================================================================
Load                Count   Tree below it
==================  ======  ================================================================
register tap        14      ``clkbuf_16`` on the line of its arm, about 150 registers in a
                            k-means group, tree by the tree builder (0.08 ns skew bound,
                            0.23 ns leaf slew)
clock gate          46      ``sdlclkp_4`` where it was placed; scripted tree of
                            ``clkbuf_16`` leaves, one per 16 registers, with roots beside the
                            gate, one per 8 leaves, where it has more than 4 leaves
SRAM root           12      ``clkbuf_16``; tree by the tree builder to the read registers of
                            one SRAM port, and through a delay cell to the macro's clock pin
SRAM pin root       1       a root of its own for a macro pin more than 800 um from its
                            registers
==================  ======  ================================================================

The gated trees are scripted, because the tree builder puts a root buffer and
a branch level under each gate, which cost a gated register about 1 ns
(run record ``cts_trunk_depth``). Every gate is sized to ``sdlclkp_4``.
The SRAM clock pins of the bank write ports (``clk0``) have no read register
and hang on the register taps with the registers around them.

SRAM leaves
-----------

SRAM read data turns invalid during the precharge after the next rising edge
at the macro pin, so each read register must be clocked no later than its
macro. The read registers of one port (``read_data0`` or ``read_data1`` of
``trk_sram_512x32``) and the port's clock pin hang on one SRAM root. The pin
is driven through a delay cell, which starts as ``clkbuf_2`` and is taken a
step slower (``dlymetal6s2s_1``, ``clkdlybuf4s15``, ``s18``, ``s25``) while
the pin is less than 30 ps behind its latest register at either corner
(50 ps in the balance on extracted timing, whose new cells are timed without
wire). A pin that the slowest cell leaves short gets a balance cell ahead of
its delay cell. The check runs before the balance, after repair, and before
and after the balance on extracted timing. The SRAMs have a typical view
only, so the margins are estimates.

The margin binds at ff, and a pin trails its registers at ss by about three
and a half times its margin at ff. The first step, ``dlymetal6s2s_1``, adds
about 0.06 ns at ff and 0.12 ns at ss, where ``clkdlybuf4s15`` after
``clkbuf_2`` adds 0.11 and 0.28 ns, so a pin a few ps short at ff is not
moved far behind its registers at ss.

=========================================  ===========================
Figure (run ``signoff_closing``)           Value
=========================================  ===========================
least margin over the requirement          +0.015 ns (ff, fresh)
=========================================  ===========================

Balance
-------

The tree builder balances each tap on its own, and the scripted trees are not
balanced at all. Each leaf driver is therefore given delay cells
(``clkdlybuf4s50``, ``s25``, ``s15``, ``clkbuf_2``, ``clkbuf_1``) ahead of it
until no cell fits into the gap to the latest clock pin at ss, macro pins
included. The registers of an SRAM root are aimed 0.12 ns short of that pin,
but no shorter than puts their own macro pin at it, because the macro pin
behind its delay cell trails its registers by 0.15 to 0.3 ns at ss and would
otherwise become the latest pin after each balance. Registers whose macro
pin hangs on a root of its own are kept ``SRAM_READ_LEAD`` ahead of that pin.
The cells are chosen by
the delays listed in ``BALANCE_CELLS``, which for ``clkbuf_1`` and
``clkbuf_2`` (0.2 and 0.3 ns) are what they take ahead of a leaf driver.

The clock tree stage balances on the global route. The global route's clock
delays differ from the extracted ones by up to 0.3 ns, which left 0.75 ns of
skew after routing, so ``flow/balance.tcl`` balances again on the extracted
timing of ``5_1_route``, routes the cells as an ECO and repairs hold in both
modes (run record ``route_clock_eco``). It starts afresh: every balance cell
of the clock tree stage is taken out, and the changed nets are routed and
extracted, because the cells placed on the global route end later than aimed
once routed, and the latest padded pin would otherwise become the target for
all the others (run record ``route_fresh_balance``). It then balances in
four passes (``ECO_BALANCE_PASSES``). It slows the SRAM pins
that are short of their margin before it balances, so that the balance sees
their final delay cells. It then leaves alone every leaf that ends within
``ECO_BALANCE_WINDOW`` (0.3 ns, half the skew budget) of the target and aims
the others at the middle of that window. Its cells are timed without wire
and take 0.1 ns more or less once routed, and padding every leaf up to the
target had moved most of them past it (run record ``cts_attempt3``).

``ring_clk`` is built by the tree builder from its port, with the gated net
of its command register, and balanced in the same way.

Budgets and figures
-------------------

All figures are at ss, 1.60 V, 100 C with the aged derate unless stated, on
the parasitics extracted with the PDK's maximum rules (minimum at ff). Skew
is the spread of the clock arrivals over every register and SRAM clock pin of
the clock, because ``report_clock_skew`` pairs only timed paths.

=====================================  ==========  ===========================
Item                                   Budget      ``signoff_fresh_balance``
=====================================  ==========  ===========================
``core_clk`` insertion                 3.5 ns      3.33 to 3.88 ns
``core_clk`` skew                      0.6 ns      0.545 ns (ff: 0.210 ns)
``ring_clk`` insertion                             2.44 to 2.58 ns
``ring_clk`` skew                      0.6 ns      0.136 ns (ff: 0.016 ns)
transition on clock nets               0.5 ns      0.448 ns
transition at clock pins               0.23 ns     0.229 ns
trunk wires off the rule                           0 of 224
=====================================  ==========  ===========================

Sign-off's clocks, slack and electrical checks on this layout are in the
run record ``signoff_fresh_balance``.

The insertion delay misses its 3.5 ns. The attempts after the first tree
(4.50 to 5.09 ns, run record ``route_clock_eco``) are the run records
``cts_insertion_attempt2``, ``cts_attempt3``, ``cts_taps_at_groups`` and
``route_fresh_balance``.
The feed and the arm drivers take 1.71 ns, a far arm part 0.5 ns more, and a
tap or gate and one or two tree levels 0.8 to 1.3 ns. The rest is balance.
Without balance cells the SRAM macro pins end about 3.8 ns after the clock
pin and most registers between 2.8 and 3.1 ns, so every other branch is
delayed to the macro pins, by 1.2 ns on average. A lower insertion needs
shorter SRAM leaves or macro pins on shallower trees.

A fifth attempt, in which each SRAM port was reached by trunk parts of its
own with roots at its register groups and beside its macro pin (run record
``cts_sram_branches``), was set this budget at ss, aged, before its first
run:

==========================================  ==========
Stage                                       Budget
==========================================  ==========
feed and arm drivers                        1.75 ns
repeater of a branch beyond 600 um          0.35 ns
branch wire to the roots                    0.15 ns
group root and one tree level               0.60 ns
pin root and delay cell                     0.80 ns
macro pin, before balance                   3.05 ns
latest pin after balance                    3.30 ns
==========================================  ==========

Its SRAM pins met the budget on the global route (2.7 to 3.5 ns before
balance), and with cloned clock gates and the west loads on the first feed
segment its clock tree stage ended at 3.03 to 3.71 ns, against 3.44 to
3.98 ns. Routed and extracted, its latest unpadded pin was 3.81 ns against
3.72 ns, so it was not adopted.

The skew is set by the SRAM ports. A macro pin ends 0.18 to 0.33 ns after
its registers at ss, and a port whose pin is near the latest arrival keeps
its registers among the earliest.

The trunk check passes on the routed database, with every trunk wire on met4
at 0.6 um or on met5 at 3.2 um and 407 pieces of pin access (vias, and pieces
of 2 um or less beside a cell that the net connects). The locked routing
limit allows met5 to every net (``[routing] top_layer``), because the trunk
needs it, and the layer check holds every net other than the trunk below
met5 on the routed layout (0 of 25,996 routed nets above met4 in the run
``signoff_closing``).

Release 1.2 tree
----------------

Release 1.2 is a new layout of the release-1.1 RTL whose ``core_clk``
distribution is rebuilt for the insertion cap, by ``flow/cts_regions.tcl``
under ``FLOW_RELEASE=1.2``. Releases 1.0 and 1.1 keep the tree above.
Release 1.3, a metal-only ECO of release 1.2, keeps this tree cell for cell
and wire for wire. Its new wires moved no read-register figure of the clock
check, and the mean arrivals at ss and tt, aged, by 0.001 ns (``make
check-clocks-compare``, run ``release_1_3``).

Trunk segments
~~~~~~~~~~~~~~

Every trunk segment is driven by a ``clkinv_16`` and is held to 0.45 ns of
transition at its far pin at ss, 0.05 ns under the limit on clock nets. The
longest segment follows from the load that a ``clkinv_16`` can drive and from
the capacitance of the double-width trunk wire, both taken from sign-off's
extraction of the release-1.2 layout of commit ``6a40fbc`` (PDK maximum
rules, ss, run ``signoff_release_1_2``):

=====================================  ===================================
Quantity                               Value at ss
=====================================  ===================================
``clkinv_16`` output transition        0.45 ns at 0.42 pF (input 0.30 to
                                       0.45 ns), 0.54 ns at 0.55 pF
far pin over driver output             +0.003 ns (met5, 1,770 um),
                                       +0.006 ns (met4, 694 um)
met5 trunk wire, with coupling         0.19 to 0.27 fF/um along the row
                                       channels, 0.29 fF/um on the feed
met4 trunk wire, with coupling         0.12 to 0.18 fF/um
input of ``clkinv_16``                 0.038 pF
input of ``clkinv_8``, ``clkbuf_16``   0.020 pF, 0.0075 pF
=====================================  ===================================

A segment's wire and inputs together are therefore kept under 0.40 pF, so
that its far pin stays near 0.43 ns. At 0.29 fF/um and with one repeater
input, that is 1,250 um of met5, and at 0.18 fF/um 2,000 um of met4. The feed
runs 1,790 um on met5 from its turn to the hub and needs two segments; its
rise of 1,063 um on met4 fits in one. A line segment of
``REGION_LINE_SEGMENT`` (700 um) carries up to 0.20 pF of wire, which leaves
0.20 pF for branch cells, SRAM roots and the next repeater. On the layout of
``6a40fbc`` the line segments measured 0.23 to 0.39 ns at their far pins,
and the single feed segment 0.583 ns.

The feed was split first with a repeater at the hub kept, which adds one
inverter and turns the clock of every line. The first segments from the hub,
which carry most loads, then take ``clkinv_8`` branch cells in place of
``clkbuf_16``, but on the clock tree stage's global route the branch stage
gained only 0.09 ns while the extra stage cost 0.17 ns, and the latest pin
before balance moved from 3.24 to 3.36 ns. A ``clkbuf_16`` root in place of the
``clkinv_16`` (the same polarity change without a stage) took 0.49 ns in
place of 0.28 ns, and the latest pin came to 3.41 ns. The hub repeater is therefore dropped: the second feed
segment ends at the three line drivers of the hub, and the lines keep the
polarity of release 1.2's first layout (``REGION_ROOT_CELL``, ``clkinv_16``).
The hub repeater had also restored the edge for the line drivers, which now
take 0.05 to 0.1 ns longer, and the latest pin before balance came to
3.28 ns on the global route.

Design
~~~~~~

The tree is a set of lines of ``clkinv_16`` on the double-width trunk, and
every load joins the line nearest to it through one short branch. A
``clkinv_16`` stage takes about 0.24 ns at ss, aged, with 0.1 to 0.13 pF
and 1.2 ns more for every further pF, so a line carries few inputs and its
repeaters stand ``REGION_LINE_SEGMENT`` (700 um) apart.

=================  ===============================================================
Part               Design
=================  ===============================================================
root               ``clkinv_16`` at the pin, 5 um inside the core
                   (``REGION_ROOT_CELL``)
feed               up the west strip on met4 to the turn at mid-height, then two
                   segments of 895 um on met5 (``REGION_FEED_SEGMENT``, 900 um),
                   with repeaters at the turn and half-way
hub                the end of the feed in the middle of the spine channel
                   (x = 1825.7 um), where the starters of three lines take it
lines              east along the spine, north and south along the rib in the
                   spine channel, and west and east from the rib along the two
                   channels between the macro rows (y = 571 and 1591 um); a west
                   line leaves the feed at its turn for the loads west of the hub,
                   which lie on the way
branch             up to ``REGION_LOAD_FANOUT`` (10) loads along one segment on a
                   ``clkinv_8`` where the segment's clock is inverted and a
                   ``clkbuf_16`` where it is not, so that every load sees the
                   clock of the pin; branch nets are local clock nets on met1 to
                   met4
register leaf      ``clkbuf_16`` for up to 16 registers within 250 um
                   (``REGION_LEAF_SINKS``, ``REGION_LEAF_SPAN``)
clock gate         ``sdlclkp_4`` moved to the middle of its registers and cloned
                   for every 40 of them (``REGION_CLONE_SINKS``), each driving its
                   leaves directly
SRAM unit          the read registers of one port on leaves of up to 8, and the
                   macro pin behind a ``clkbuf_2`` and a delay cell, all below one
                   ``clkinv_16`` root on the line (a second ``clkinv_16`` ahead of
                   it where the segment's clock is not inverted)
=================  ===============================================================

The gate clones take the enable and test enable of their original, so
that every gated register keeps its gate's function. The tree builder makes
only ``ring_clk`` and the tree below the ring node's command gate.

The gate clones take the enable and test enable of their original. The
equivalence check proves the final netlist with its clones equal to the RTL
register by register, taking copies of clock gates (``make equivalence``,
tools). With free registers it found no partner for the clones and ended
without an answer. The tree builder makes only ``ring_clk`` and the tree below
the ring node's command gate.

The balance pads the leaves on the clock tree stage's global route below
``BALANCE_CEILING`` (3.1 ns). The route stage takes every balance cell out,
routes and extracts, and balances afresh below ``ECO_BALANCE_CEILING``
(3.35 ns) in a window of 0.3 ns, with the SRAM pins also aimed at the
middle of the window. An SRAM root is first padded with a cell strong
enough to drive a ``clkinv_16`` (``BALANCE_ROOT_CELLS``), and later cells go
ahead of that one. The pins' delay cells start again from the fastest on the
extracted timing and are slowed in the steps of ``SRAM_PIN_DELAYS``, which
for release 1.2 hold ``clkbuf_1`` and ``dlymetal6s4s_1`` between the coarser
steps, until each pin trails its latest register by
``SRAM_PIN_MARGIN_ECO`` (0.04 ns) at ff. A pin slowed on the global route
had been left 0.3 ns behind its registers at ss, where the balance could not
bring them up.

Measured stages
~~~~~~~~~~~~~~~

The stage delays of the release-1.1 layout (final DEF
``b570a31ba86838aac7161012eb6cb63d``), extracted with the PDK's maximum rules
and timed at ss with the aged derate, are listed by ``make clock-stages``
(``flow/report_clock_stages.tcl``). A stage is the delay from a cell's clock
input to the next cell's input.

==========================================  ======================  ===========
Stage                                       Load                    Delay (ns)
==========================================  ======================  ===========
``clkinv_16`` feed stage                    0.10 to 0.13 pF         0.23 to 0.24
last feed stage to 12 arm drivers           0.17 pF                 0.31
``clkbuf_16`` arm driver, 8 loads           0.20 to 0.24 pF         0.57 to 0.66
``clkbuf_16`` far repeater                  350 um, 6 to 8 loads    0.50
``clkbuf_16`` tap or SRAM root, long wire   800 to 1,300 um         0.50 to 0.53
``clkbuf_16`` SRAM root, short wire         300 to 750 um           0.37 to 0.43
``sdlclkp_4`` gate, one root load                                   0.38 to 0.46
``clkbuf_16`` gate root, 7 leaves           900 um                  0.46
``clkbuf_16`` leaf, 15 registers            90 to 500 um            0.33 to 0.45
tree builder level                                                  0.27 to 0.34
SRAM pin delay cell (``clkdlybuf4s15``)                             0.45 to 0.49
==========================================  ======================  ===========

A ``clkinv_16`` stage takes about 1.2 ns more for every further pF. The
feed reaches the middle of the die 1.15 ns after the pin, and the arm drivers
switch at 1.6 to 1.8 ns. Without balance cells the latest pins by kind of
load are:

==========================  ===========  ======================  ==================================================
Load                        Unbalanced   Place (um)              Path after the arm driver
==========================  ===========  ======================  ==================================================
SRAM pin, east column       3.79         2731, 1553 (bank 6)     far repeater, root over 1,314 um, leaf, delay cell
SRAM pin, tables            3.53         91, 1512                far repeater back west, root, leaf, delay cell
register tap, west          3.67         521, 1119 (config)      far repeater back west, tap, tree builder level
SRAM read register          3.51         2343, 581 (bank 5)      far repeater, root over 1,237 um, two levels
gated register              3.39         2209, 1089 (fit)        far repeater, gate, gate root, leaf
register tap, south-east    3.37         2068, 559 (bank 4)      tap over 812 um, three tree builder levels
==========================  ===========  ======================  ==================================================

Every kind of far load pays for the round trip to the middle and for
single-width wire from a root on the arm line, and the two buffer stages of
an arm driver and a far repeater take 1.1 ns between them. On the release-1.0
layout the stage delays of the clock tree stage's global route and of the
extracted wiring differ by -0.05 to +0.11 ns per stage (SRAM pin delay cells
up to +0.2 ns, because they are slowed after the global route), while
arrivals moved by up to 0.3 ns through the balance cells placed on the global
route.

Budget
~~~~~~

The tree of release 1.2 was given this budget at ss, aged, on the clock tree
stage's global route, before its first run. Each stage figure is taken from
the table above.

=============================================  ===============  ============
Stage                                          Cell             Budget (ns)
=============================================  ===============  ============
feed to the middle, root and three repeaters   ``clkinv_16``    1.00
trunk levels, three at most                    ``clkinv_16``    0.95
load inputs, latest                                             1.95
SRAM root to its registers and delay cell      ``clkbuf_16``    0.40
SRAM pin delay cell                            ``clkbuf_2`` up  0.50
gate with up to 8 leaves                       ``sdlclkp_4``    0.50
leaf with up to 20 registers                   ``clkbuf_16``    0.45
=============================================  ===============  ============

============================  =================  ==============================
Far load                      Budget (ns)        Lever
============================  =================  ==============================
SRAM pin, east column         1.95 + 0.90, 2.85  root at its read registers on
                                                 the trunk, registers on the
                                                 root without a tree level
gated leaves                  1.95 + 0.95, 2.90  gate moved to its registers,
                                                 leaves on the gate
register leaves, north-east   1.95 + 0.45, 2.40  leaf buffer on the trunk,
and south-east                                   no tap or tree level
loads off the trunk lines     as above           the trunk reaches every load,
(west loads, taps)                               no single-width wire beyond a
                                                 leaf
============================  =================  ==============================

The latest pin is aimed at 3.1 ns on the global route, 0.4 ns under the cap,
because routing and extraction added up to 0.3 ns to the release-1.1 tree and
the balance cells placed on the global route about 0.1 ns more. The
balance pads no leaf toward a pin that ends beyond ``BALANCE_CEILING``
(3.1 ns) at the clock tree stage or ``ECO_BALANCE_CEILING`` (3.35 ns) on the
extracted wiring.

The levers of the design review, and where they stand:

=============================================  ==================================================
Lever                                          Use
=============================================  ==================================================
inverters on the arm drivers and repeaters     every trunk level is a ``clkinv_16`` that drives
                                               a few inverter inputs and about a millimetre of
                                               trunk wire (``REGION_FANOUT``,
                                               ``REGION_LOAD_FANOUT``)
split of the last feed stage, polarity         the last feed stage drives no more than three top
                                               inverters (``REGION_HUB_LOADS``); where the
                                               inverters from the pin to a load are odd, the
                                               feed gets one more segment, about 0.24 ns, which
                                               every load pays alike
clock gates at their registers                 each gate is moved to the middle of its registers
                                               and drives up to ``REGION_GATE_LEAVES`` leaves
                                               directly
roots where a tap's registers begin            no tap: every leaf buffer, gate and SRAM root is
                                               a load of the trunk, grouped by k-means
fewest leaf levels                             one leaf of up to ``REGION_LEAF_SINKS`` registers
                                               below a gate or on the trunk, and the read
                                               registers directly on their SRAM root
balance into a window under the cap            ``BALANCE_CEILING`` and ``ECO_BALANCE_CEILING``
=============================================  ==================================================

Results
~~~~~~~

All figures are at ss with the aged derate unless stated, on the parasitics
extracted with the PDK's maximum rules, from ``make check-clocks`` and ``make
check-transition`` in run ``release_1_2``. The stage figures by kind of load
of the first layout are in run record ``cts_release_1_2``, and the feed's
segments in run record ``route_feed_segments``.

=====================================  ==========  ===========================
Item                                   Budget      Release 1.2
=====================================  ==========  ===========================
``core_clk`` insertion                 3.5 ns      2.699 to 3.211 ns
``core_clk`` skew                      0.6 ns      0.512 ns (ff: 0.201 ns)
                                       (aim 0.55)
latest pin, clock tree stage           3.1 ns      3.28 ns before balance
SRAM read margin                       0 ns        +0.010 ns least (ff, aged)
                                       (aim 0.03)
transition on clock nets               0.5 ns      0.419 ns (trunk: 0.401 ns)
=====================================  ==========  ===========================

The latest pins are gated registers behind the branch of a line whose clock
is not inverted, and SRAM macro pins. The clock tree stage ended 0.18 ns over
its aim, and the routed tree came out earlier than on the global route.

The skew meets its aim of 0.55 ns and the read margin misses its aim of
+0.03 ns. Each unit's macro pin trails its read registers about 3.7 times as
far at ss as at ff, and a pin aim that reached the margin at ff took the
skew at ss to 0.632 ns (run record ``route_feed_segments``).

The worst clock pin is the input of the ``ring_clk`` tree builder's first
buffer, and the worst trunk pin is the end of the feed's second segment
(``clk_trunk_south_0_driver/A``). The first layout of release 1.2 had
0.583 ns at the hub's input, at the end of a single feed segment of
1,790 um, which the flow's own extraction put at 0.476 ns. The route stage
now measures clock transition on an extraction made as sign-off's
(``make route-transition``).

Release 1.4 tree
----------------

Release 1.4, the 90 MHz grade, is a new layout, and its ``core_clk`` tree is
built again by ``flow/cts_regions.tcl`` with the structure of release 1.2:
the trunk on met4 and met5 at double width, the feed in segments, the lines
from the hub, and the read registers of each SRAM unit under the common root
of their macro pin. The targets are unchanged.

The grade adds a third round to the route stage's last step (``flow/eco.tcl``,
``5_3_eco``). The balance times its cells without wire, and the trunk nets
that gained cells are routed again after it, so a group can end earlier than
the balance saw. On the extracted wiring, a clock group that ends more than
``ECO_SKEW_WINDOW`` before the latest pin gets one more cell right ahead of
its driver, and only its nets are routed again. The window is 0.5 ns, set in
``flow/grade_settings.mk`` for the grade only, and releases 1.0 to 1.3 leave
it unset. An SRAM unit's root takes one of the root cells, because its
``clkinv_16`` input is heavy, and its macro pin is aimed an eighth of the
window short of the target. The round never puts a cell on a trunk line: a
trunk line routed again in this step left met4 and met5, so a group fed by
the trunk is reported and left alone.

On the grade's routed layout the balance had left the port-1 read registers
of ``table_high`` 0.3 ns early. The round put one ``clkbuf_16`` between the
unit's chain and its root (run records ``grade_skew_trim`` and
``grade_trunk_cells``):

=====================================  ==========  ==========  ==========
``core_clk`` at ss, aged               Limit       Before      After
=====================================  ==========  ==========  ==========
skew                                   0.6 ns      0.717 ns    0.545 ns
                                       (aim 0.55)
insertion                              3.5 ns      3.130 ns    3.129 ns
cells added by the round                                       1
=====================================  ==========  ==========  ==========

Two more settings of the grade keep the trunk to its rule. A balance cell
whose input hangs on a trunk line is a ``clkbuf_8`` or ``clkbuf_16``
(``BALANCE_TRUNK_CELLS``), because the via4 stacks of a line over a smaller
gate broke sign-off's antenna ratio (6.01 against 6.00) and antennas are not
repaired after the balance. The trunk-alone route after the balance gets one
pass (``TRUNK_ALONE_PASSES``), because with none the full route cleared its
violations by moving a trunk line to met1 to met3.

The figures of the grade's tree are given in the README's targets table.
