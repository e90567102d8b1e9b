Honeybee-TRK own checks
=======================

Sign-off judges the netlists, the timing, the electrical limits and the layout
of ``trk_top``. Four checks of the project's own cover the targets that it
does not measure: the scan chains are shifted in simulation, the clock tree is
measured for insertion delay, skew and the clocking of the SRAM read
registers, the routed netlist is simulated with the delays of the routed
layout and read data that goes invalid at the macro's clock edge, the routed
clock trunk is held to its layers and width, and every other net is held
below met5. Sign-off's routing limit allows met5 to every net, because the
trunk needs it, so the last check carries the rest of the layer rule. A
timing report by path group is written from sign-off's own parasitics beside
the checks. Sign-off's electrical check does not judge the transition limit of
clock nets. The timer applies the constraints' clock limit of 0.5 ns only where
a clock is ideal, and with the clocks propagated it holds clock pins to the
data limit of 0.75 ns. The transition check therefore judges every pin of the
routed layout in every mode and corner of a sign-off run. On the RTL, the
bench runs once more with a checker of the register rules on which the
arguments for sign-off's surviving mutants rest, and the count of masked hits
is taken to its ceiling from a preset.
The endpoints under each timing exception are counted on the layout and
matched with sign-off's recorded figure. The wiring of the metal-only ECO of
release 1.3 is compared with that of the release-1.2 layout it starts from, and
so are its clock figures, because its clock tree is that of release 1.2. Each check is a make target
that ends with a non-zero exit and a line starting with ``fail``, ``ERROR`` or
``Error`` when its bar is not met. A check that cannot run fails in the same
way, whether a file is missing, a tool stops or a report line cannot be read.

========================  ======================================  ===============================================
Target                    Script                                  Reads
========================  ======================================  ===============================================
``scan-sim``              ``tests/scan_shift_tb.sv``              ``build/flow/3_place.v`` (``SCAN_NETLIST``) and
                                                                  ``build/flow/scan_chains.txt``
``check-clocks``          ``flow/check_clocks.tcl``               ``build/flow/4_cts.odb`` (``CLOCK_LAYOUT``)
                          and ``flow/clock_paths.tcl``
``check-trunk``           ``flow/check_trunk.tcl``                ``build/flow/5_route.odb`` (``TRUNK_LAYOUT``)
``check-layers``          ``flow/check_layers.tcl``               ``build/flow/5_route.odb`` (``TRUNK_LAYOUT``)
``check-wiring``          ``flow/compare_wiring.py``              ``build/flow/final.def`` (``WIRING_BASE``),
                                                                  ``build/r1.3/eco/final.def``
                                                                  (``WIRING_LAYOUT``) and
                                                                  ``build/r1.3/eco/touched_nets.txt``
                                                                  (``WIRING_TOUCHED``)
``check-clocks-compare``  ``flow/compare_clocks.py``              the clock check's reports in ``build/checks``
                                                                  and ``build/checks/r1.2``
                                                                  (``CLOCK_BASE_CHECKS``)
``sram-read-sim``         ``tests/sram_read_model.v``             ``build/flow/final.v`` (``SRAM_READ_NETLIST``)
                          and ``tb/trk_tb.sv``                    and ``build/flow/5_route.odb`` (``SDF_LAYOUT``);
                          (``SRAM_READ_BENCH``)                   the bench sources of ``SRAM_READ_BENCH``
``own-checks``                                                    the checks above and their bad inputs
``exception-endpoints``   ``flow/exception_endpoints.tcl``        ``build/flow/final.def`` (``EXCEPTION_LAYOUT``),
                          and ``flow/exception_endpoints.py``     the modes of ``signoff/trk_top_90mhz.toml``
                                                                  (``EXCEPTION_CONFIG``) and ``runs/signoff.csv``
``exception-table``       the same                                ``build/r1.0/flow/final.def``,
                                                                  ``build/eco/final.def``,
                                                                  ``build/flow/final.def`` and
                                                                  ``build/r1.3/eco/final.def``
``report-timing``         ``flow/report_timing_groups.tcl``       ``build/signoff/trk_top_90mhz``
                          and ``flow/timing_groups.py``           (``TIMING_RUN``)
``check-transition``      ``flow/check_transition.tcl``           ``build/signoff/trk_top_90mhz``
                          and ``flow/transition_check.py``        (``TRANSITION_RUN``)
``report-path-groups``    ``flow/report_path_groups.tcl``         ``build/flow/3_place.odb`` (``GROUPS_STAGE``)
``equivalence-rtl-1.3``   the equivalence target of ``tools/``    the RTL of ``design.json``, and the RTL of
                                                                  ``build/r1.3/src`` with its synthesis in
                                                                  ``build/r1.3/synth``
``report-patched-paths``  ``flow/patched_paths.tcl``              ``build/signoff/trk_top_1_3`` (``PATCHED_RUN``)
                                                                  and ``build/r1.3/eco/patch.tcl``
``mutant-asserts``        ``tests/trk_invariants.sv``             the RTL of ``design.json`` and the bench runs
                          and ``tb/trk_tb.sv``                    that it lists
``count-ceiling``         ``tests/trk_count_preset.sv``           the RTL of ``design.json`` and bench test
                          and ``tb/trk_tb.sv``                    ``mask_count``
========================  ======================================  ===============================================

The make variables in parentheses name another netlist or layout, such as
``build/flow/final.v`` or ``build/flow/final.def``. A layout may be an
``.odb`` or a ``.def``. The layout folder ``build/flow`` is that of a
release-1.2 build, and the default build, the 90 MHz grade, lays out in
``build/g90`` instead. The simulator's target is in ``tools/checks.mk`` and
the layout targets are in ``flow/checks.mk``. Logs and reports are written
under ``build/checks``, and the timing report under ``build/timing``.

Scan shift
----------

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and both resets
deasserted, and runs ``core_clk`` and ``ring_clk`` in phase at 20 MHz. It reads
the chain lengths from the lines ``chain i clock C ... length N`` of the stitch
report and fails unless it finds exactly eight chains. Each chain gets its own
pseudo-random bit sequence (a 32-bit maximal-length LFSR with its own seed) on
``scan_in[i]``.

``scan_in`` changes 5 ns after the falling clock edge and ``scan_out`` is
strobed 1 ns before each change. A bit driven in cycle *k* is then due at
``scan_out[i]`` in cycle *k* + *N* for a chain of *N* flops, whether or not the
chain starts with falling-edge flops. The chains are shifted for twice the
longest length plus 16 cycles, so that every chain is flushed and then read out
in full. From cycle *N* on, every strobe of a chain must equal the bit sent *N*
cycles before and must not be unknown. A chain that is one flop longer or
shorter than its report fails on about half of its bits.

The netlist runs in four states from an unknown start, with the PDK's
functional cell models at zero delay (``-DFUNCTIONAL -DUNIT_DELAY=``) and the
SRAM's behavioural model. ``scan_mode`` holds the SRAM chip selects inactive,
so the SRAMs take no part in the shift.

Clock tree
----------

The layout is timed with the cell libraries of three corners (ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95) and the SRAM's typical view at each of them.
``constraints/func.sdc`` is read with the clock tree flag set, so both clocks
are propagated, once with ``AGING`` set to ``fresh`` and once to ``aged``.
Parasitics are extracted where the layout holds wires, with the PDK's
maximum, nominal and minimum rules at ss, tt and ff. An unrouted tree is
timed on a global route with the flow's routing layers, because the placement
estimate takes every clock wire as met3.

The sinks are the clock pins of every edge-triggered register of ``core_clk``
and both clock pins of every SRAM. The check counts 5,132 of them on the
layout rebuilt on ``28b4822``, as in the run ``signoff_fresh_balance``, which
are the 5,112 flops of the seven ``core_clk`` chains and the 20 clock pins of
the ten SRAMs. The clock gates are not counted. The early and late arrival
of the active edge are read at each pin from ``report_arrival``, pin by pin,
because ``report_clock_skew`` pairs only the registers of timed paths. At each
corner and aging:

=================  ==============================================  ============
Figure             Taken as                                        Bar
=================  ==============================================  ============
insertion          mean and largest late arrival                   max 3.5 ns
skew               largest less smallest late arrival              0.6 ns
read register      early arrival at the macro's pin less the late  0 ns or more
                   arrival at the register, plus the credit of
                   the common clock path, less the register's
                   hold time and the hold uncertainty
=================  ==============================================  ============

Skew is taken between arrivals of one kind, so it leaves out the on-chip
variation between early and late paths, which the timing budget holds apart.

A read register is a register inside an SRAM wrapper whose ``D`` is driven
from the macro's ``dout0`` or ``dout1`` through buffers only. Its margin is
taken against the macro's clock pin of the same port. The netlist holds 352:
32 on port 1 of each macro, less the 4 unused bits in each bank, and 32 on
port 0 of each table. Read data goes invalid during the precharge after the
next rising edge at the macro's pin, which no Liberty arc shows, so a register
clocked later than its macro can capture invalid data (design review R8). The
hold time is the one that the timer applies at the register's ``D`` pin at
that corner and aging, and the uncertainty is the constraints' hold
uncertainty, both read from the timer's worst hold check at that pin. The
read register margins are estimates, because the SRAM has a typical view only.
The check fails if it finds no read register at a macro.

The macro pin is taken at its early arrival and the register at its late
arrival, because on-chip variation can move the two clock paths apart. Only
the part that both paths share cannot be early and late at once, so its
spread is given back as a credit, the clock reconvergence pessimism removal
of a timer. The check traces each clock path through the netlist from the
clock pin back to the ``core_clk`` port, through repeaters and clock gates
only, and takes the last driver pin on both paths as the common point. The
credit is the late less the early arrival there, for the same clock edge. A
clock path through any other cell stops the check. At ss, aged, on the ECO
layout the credit at ``clk_trunk_feed_repeater_3/Y`` is 0.161 ns for the
rising edge, and the timer's own pessimism removal on the hold path from the
same macro to the same register, which starts at the falling edge, is
0.155 ns at that pin, equal to its spread on the falling edge.

The figures of every corner are written to ``build/checks/clocks/clocks.rpt``,
and every read register with its macro pin, common point, arrivals, credit
and margin at every corner to ``build/checks/clocks/clocks_read.rpt``. The
verdict line names the common point of the least margin.

SRAM read registers in simulation
---------------------------------

The clock check compares arrival times only. This check runs the testbench
(run ``readback``) on the final netlist with the delays of the routed layout,
against an SRAM model written for it, so that a read register clocked after
its macro takes an unknown word and the bench reports the result.

The delays are written as SDF by ``flow/write_sdf.tcl`` from the routed
layout and the router's extraction, at ss (1.60 V, 100 C) and ff (1.95 V,
-40 C), with the SRAM's typical view at both. The derates of the constraints
are not in the SDF. The SRAM rows keep their wires and timing checks and lose
their clock-to-output delays, because the model sets its own read timing:

* inputs are taken at the rising edge of each port's clock pin,
* writes and reads happen at the falling edge, and read data appears 2 ns
  later,
* read data is unknown from the rising edge on, with no hold time,
* memory words start at random values.

The cells run with the PDK's timing models and the SDF timing checks, which
are reported and do not change a value. A run passes when the bench ends with
``BENCH PASS``, every cell of the SDF was matched with no wire left
unresolved, and no timing check failed at a read register. Both corners must pass.
The bench and the SRAM model are clocked at ``CORE_PERIOD`` (11.11 ns in the
90 MHz grade), so the read registers have the grade's half period, and a run
whose log shows the bench at another period fails.

Clock trunk
-----------

The trunk nets are those named ``clk_trunk_*``, which the clock tree script
gives to the feed, the spine halves and the ribs (``TRUNK_NETS`` names another
pattern). The trunk widths come from ``build/grade/trunk.tcl``, which the grade
step derives from the PDK's minimum widths:

=======  ==============  ============
Layer    Minimum width   Trunk width
=======  ==============  ============
met4     0.3 um          0.6 um
met5     1.6 um          3.2 um
=======  ==============  ============

Every wire of a trunk net must lie on met4 or met5 and be at least the trunk
width of its layer, taken as the narrower side of its rectangle. A trunk
reaches the pins of its buffers through via stacks and short pieces of metal
on any layer and at the default width. Vias, and pieces of 2 um or less that
lie within 2 um of a cell on the same net, are counted apart as pin access. The check fails if no net matches, if a trunk net has no
wires, or if any other wire is off the trunk layers or narrower.

Routing layers
--------------

Signals and the local clock trees are routed on met1 to met4, and only the
trunk nets (``clk_trunk_*``) reach met5. The layer check reads the routed
layout and lists every other net that has a wire, a via or a port pin above
met4. A via counts by its upper layer, so a via4 counts as met5 even where the
net has no met5 wire. Special wiring of a signal net is read as well. The
supply nets ``VPWR`` and ``VGND`` are the power grid, whose met5 straps are
planned, and are not checked. ``SIGNAL_TOP_LAYER`` names another top layer.

==================  ==========================================================
Line                Fails when
==================  ==========================================================
``trunk_nets``      no net matches ``clk_trunk_*``
``signals_routed``  no other net has wires, or one with two or more pins has
                    none
``signal_layers``   any net but the trunk is above met4, or no net is routed
==================  ==========================================================

Each net above met4 is written to ``build/checks/layers/layers.rpt`` with its
count of wires and vias and the first place found. The check must refuse a
layout that is not routed, because a placed layout has nothing above met4 and
would otherwise pass.

Wiring of the metal-only ECO
----------------------------

Release 1.3 is made on the routed layout of release 1.2 with new wires on
met1 to met3 only. The ECO stage writes its final DEF and the list of the
nets that it rewired, one net a line and spelled as in the ``NETS`` section
of the DEF. ``make check-wiring`` compares the two DEFs and passes only when
all of the following hold:

* the nets whose connections or wiring differ are exactly the listed nets. A
  net in one DEF only counts as changed, and a listed net that did not change
  fails.
* no wiring statement on via3, met4, via4 or met5 differs in any net, listed
  or not.
* the components, pins and special nets are unchanged, and every via of the
  release-1.2 DEF keeps its definition.

The wiring statements of a net are compared as written, in any order, so a
wire moved by one database unit counts as a change. A statement is on the
held layers when its layer is met4 or met5 or it places a via with a cut or
metal on via3 to met5. That covers the kit's ``M3M4_PR`` and ``M4M5_PR``
vias, which the trunk nets use as well, and the grid's own vias
``via4_5_*`` and ``via5_6_*``. Note that these names count the layers from
li1, so ``via3_4_*`` joins met2 and met3. The layers of each via are taken
from the technology LEF (``TECH_LEF``) and from the DEF's ``VIAS`` section.
On release 1.2, 16,643 wiring statements of 2,775 nets are on the held
layers.

The check fails on a missing file, section or touched list, on a section
whose declared count differs from the entries read, and on any line that it
cannot read. It prints the counts of nets compared, changed and touched, a
line for each touched net with what changed, and a line ``fail wiring NET``
or ``fail held_layers NET`` for each net at fault. The same lines go to
``build/checks/wiring/wiring.rpt``. The DEFs are read as they stand and are
not prerequisites of the target, so the check never starts a rebuild of the
release-1.2 layout. Both DEFs, of about a million lines each, are read in
about 12 s.

Before the ECO's DEF existed, the check was run on a copy of the release-1.2
DEF with three nets edited: an input of ``spare_bank0_0`` moved from its tie
net to ``_0001_``, with a met1 wire added there, and a new net on its output.
With those three nets listed, the copy passed. It failed with ``fail
held_layers _0001_`` when that net also gained an ``M3M4_PR`` via, and with
``fail wiring _0005_: not touched, but routing differs`` when a met2 wire of
``_0005_`` was moved by one track.

Clocks and patched paths of the metal-only ECO
----------------------------------------------

The ECO of release 1.3 keeps the clock tree of release 1.2, so its clock
figures may move only by what the new wires add to the extraction of nearby
clock nets. ``make check-clocks-compare`` reads the clock check's reports of
the ECO layout (``build/checks/clocks``) and of release 1.2
(``build/checks/r1.2/clocks``, written by ``make check-clocks
CHECKS_BUILD=build/checks/r1.2``) and holds every figure of the table by
corner and aging, and the macro arrival, register arrival and margin of every
SRAM read register, to within ``CLOCK_NOISE`` (0.002 ns, twice the 1 ps to
which the reports round). Each read register must keep its common point. The
check fails when both reports are of the same layout or when a row is missing
or unread. On the release-1.3 layout no register figure moved, and the mean
arrivals at ss and tt, aged, rose by 0.001 ns.

``make report-patched-paths`` names the worst setup and hold path into each
register input that the patch connects to a new net, in every session of a
sign-off run, with the session's own parasitics. It is a report, since
sign-off's slack check judges the same paths, and it fails only when a
session or an input is missing or untimed.

Register rules of the surviving mutants
---------------------------------------

The checker module ``trk_invariants`` is bound into ``trk_top`` by a ``bind``
statement in its own file, which only this target adds to the sources. It
asserts seven rules at rising ``core_clk`` edges. The first six are disabled
while the core reset is asserted, and the last is checked only then:

======================  =======================================================
Assertion               Rule
======================  =======================================================
``new_row_edge``        ``new_cell``, ``new_tag`` and ``new_row`` of ``u_peak``
                        hold from each falling edge to the next rising one
``new_row_enable``      the same registers hold across an edge at which
                        ``row_valid`` is low
``lookup_half_phase``   ``u_lookup.lookup_half`` holds across an edge at which
                        ``phase_odd`` is high
``scan_half_start``     after the sweep, ``u_event_ctrl.scan_half`` holds
                        across an edge at which ``scan_start`` is low
``row_tag_first_row``   ``row_tag`` holds across an edge that does not take
                        row 0
``row_tag_held``        at the edge that takes a row after row 0, ``scan_tag``
                        equals ``row_tag``
``dropped_reset``       once the core has run, ``u_input.dropped`` is low at
                        every edge under a core reset
======================  =======================================================

Unknown bits are compared as values. Every run of ``design.json`` must end
with ``BENCH PASS`` and no failed assertion. Each assertion counts only the
checks whose condition held, and the checker counts the changes of each
register, so a rule that was never put to the test fails the target: over
all runs every assertion needs one check or more and its register one change
or more. ``mutant-asserts-fault`` applies a patch of ``tests/mutants`` or
``tests/faults`` to a copy of the RTL and runs the bench runs in order until
the assertion named for the patch fails. It fails if none does.

Masked-hit count from presets
-----------------------------

The count of masked hits reaches its ceiling only after 2^32 hits, and the
sign-off bench may not reach into the design to preset it. ``make
count-ceiling`` therefore adds ``tests/trk_count_preset.sv``, whose module is
bound into ``trk_config`` and forces ``masked_hits`` to the value of
``+count_preset`` for 1 ns after every clear. The bench reads the same
plusarg and gives its model the preset at the clear's edge. Bench test
``mask_count`` is run from three presets, and its last 8,200 masked hits take
the count to its ceiling (``fffffff0``), across bit 24 (``00fffff0``) and
across bit 16 (``0000fff0``). Each run must end with ``BENCH PASS`` and the
bench's line with the count that the model gives. The force needs the RTL's
register name, so this check runs on the RTL only.

Timing by path group
--------------------

``make report-timing`` writes ``build/timing/timing_func_aged.rst``, the worst
setup and hold path of each path group in the mode ``func_aged`` at
``ss_100C_1v60`` (ss, 1.60 V, 100 C, aged derates), with the slack of the same
paths in ``func_fresh`` beside them. It reads a finished sign-off run
(``TIMING_RUN``, by default ``build/signoff/trk_top_90mhz``) and takes its inputs
from sign-off's own timing script of each mode at that corner
(``timing/MODE/ss_100C_1v60/sta.tcl``): the layout database, the libraries,
the parasitics that sign-off extracted, the constraints and the mode variables
(``AGING``). It runs in sign-off's own timer, whose whole-mode slacks then
equal sign-off's. As in sign-off, one corner is loaded to a session, the SPEF
is read before the constraints, clocks are propagated, and on-chip variation,
recovery and removal and clock gating checks are on. The report also gives
the worst transition at a clock pin and at any other pin of that session,
against the constraints' limits of 0.5 ns and 0.75 ns.

=====================  ===========================================================
Group                  Paths
=====================  ===========================================================
register to register   ``core_clk`` register clock pins to ``core_clk`` register
                       data pins, SRAMs aside (recovery and removal included)
input to register      input ports, clocks aside, to the same data pins
register to output     ``core_clk`` register clock pins to output ports
into the SRAMs         any start to an input pin of an SRAM
out of the SRAMs       from the clock pins ``clk0`` and ``clk1`` of the SRAMs
ring                   ``ring_clk`` to ``ring_clk``, ring ports included
ring_clk to core_clk   the crossing, bounded by ``set_max_delay`` of one ``core_clk``
                       period (12.5 ns, 11.11 ns in the 90 MHz grade)
core_clk to ring_clk   the crossing, bounded in the same way
=====================  ===========================================================

The fresh session times each aged worst path again, from its start pin
through every pin to its end pin, each with the edge of the aged path, and the
report fails if it finds another path. Every path is shown with its stages
(pin, cell, edge, incremental delay, arrival, slew, fanout and load) and the
terms of its slack. The term that costs most is named as its limit: the cells
or the wires of the data path, clock skew, an external delay, the library time
or the clock uncertainty. Paths that pass an SRAM are marked as estimates,
because the SRAM has a typical view only, scaled by the derates.

The crossings have no hold path, because the constraints cut hold between the
clocks. Every other group must have a setup and a hold path, and a group
without one is written as missing and fails the target. So does any report
line that cannot be read, a path whose stages do not add up to its arrival
time, or a sign-off run without the figures ``setup_slack_func_aged_ss_100C_1v60_ns``
and ``hold_slack_func_aged_ss_100C_1v60_ns`` in its ``report.json``, which the
report sets beside its own worst slack of the whole mode and which must agree with
it to 2 ps. ``RUN_NAME`` names
the run in the report.

Transitions
-----------

``make check-transition`` judges the transition at every pin of the routed
layout in each session of a finished sign-off run (``TRANSITION_RUN``, by
default ``build/signoff/trk_top_90mhz``): the modes ``func_aged``, ``func_fresh``,
``shift_aged`` and ``shift_fresh`` at each of the three corners, twelve
sessions in all. A session reads sign-off's libraries, layout, parasitics,
constraints and mode variables from sign-off's timing script of that mode and
corner, as the timing report by path group does, and both source the same
script for it (``flow/signoff_session.tcl``). At every pin and port the worse
of the rising and falling maximum slew is taken. Power pins are left out.

A pin is on the clock network when the timer's own clock network holds it,
that is when a clock reaches it from its port through the tree, whatever the
names of its net and cell. The network takes in every pin of the tree cells
and clock gates on the way and ends at the clock pins of the registers and
SRAMs. Each pin is held to the tightest limit that applies to it:

==================================  ==========================================
Limit                               Pins
==================================  ==========================================
``set_max_transition -clock_path``  on the clock network
``set_max_transition``              every other pin
Liberty                             the pin's own ``max_transition``, or for
                                    an output the library's
                                    ``default_max_transition``, where it is
                                    tighter, as the timer takes them from the
                                    libraries that sign-off reads
==================================  ==========================================

The first two limits are read from ``build/grade/limits.sdc``
(``TRANSITION_LIMITS``), which the grade step writes from the kit and both
constraint files source. Today they are 0.5 ns and 0.75 ns. The file is read
as it stands and is no prerequisite of the target, so the check judges against
the limits with which the sessions were timed. The judge reads the line
``set_max_transition -clock_path VALUE [all_clocks]`` and the line
``set_max_transition VALUE [current_design]`` and prints both values with
their line numbers and the file. It fails before it reads a session when the
file is missing, when either line is absent or given twice, or when a
``set_max_transition`` line has any other form.

Only the run-time SRAM view is tighter than the constraints, with 0.1 ns on
the address and mask pins and 0.5 ns on the data outputs. Note that sign-off
holds the listed address and mask pins to 0.75 ns, while this check holds them
to the view's 0.1 ns.

For each mode and corner the check prints the number of clock and other pins
judged, the worst pin of each kind (the least margin to its limit), the pin of
each kind with the highest transition, and a line ``fail transition MODE
CORNER PIN KIND ...`` for every pin over its limit. The same lines, with the
ten highest pins of each kind, are written to ``transition.rpt`` beside the
session tables in ``build/checks/transition/layout`` (``TRANSITION_OUT``).
The check fails on any pin over its limit, and on a session whose table is
missing, unfinished or holds a line that cannot be read. It also fails when a
session has fewer clock pins than the netlist has register and SRAM clock
pins, counted from the cells whose Liberty view has an ``ff`` group and from
``clk0`` and ``clk1`` of each SRAM (5,322 on release 1.2). The 22 flops of
the spare clusters are among them, but their clock pins are tied low, so they
are listed as off the clock network and do not fail the check. ``make
signoff`` runs the check and its bad inputs on its own sign-off run, and
``signoff-1.0`` and ``signoff-1.1`` run the check on theirs, with the reports
in ``build/checks/transition/1.0`` and ``1.1``.

``make check-transition-fault`` needs the report of the layout and puts two
bad inputs into copies of the run's layout, resized by
``tests/resize_cells.tcl``. The nets keep their names, so sign-off's
parasitics still apply.

======================================  ====================================  ==========================================
Case in ``tests/cases``                 Change                                Must fail at
======================================  ====================================  ==========================================
``transition_trunk_repeater.cells``     ``clk_trunk_west_1_repeater`` from    ``clk_trunk_west_1_repeater/Y``, a clock
                                        ``clkinv_16`` to ``clkinv_1``         pin
``transition_data_driver.cells``        the driver of                         that pin, against its Liberty limit of
                                        ``u_lookup.u_table_low.u_macro/``     0.1 ns
                                        ``addr1[3]`` to ``buf_1``
======================================  ====================================  ==========================================

Each copy must fail with a line that names its pin, the pin must not fail in
the layout itself, and every session of the copy must count as many clock and
other pins as the layout. The check must then refuse the layout's own tables
with the last session removed and one pin line cut short. Three copies of the
limits file are judged on the layout's own tables:

=================================  ==========================================  =========================================
Case in ``tests/cases``            Change                                      Must fail with
=================================  ==========================================  =========================================
``limits_no_clock_path.sed``       the clock-path line removed                 ``fail transition limits``, and no
                                                                               session read
``limits_data_other_form.sed``     the data limit set on                       ``fail transition limits``, and no
                                   ``[get_designs trk_top]``                   session read
``limits_tight_clock.sed``         the clock-path limit lowered to 0.1 ns      clock pins over 0.100 ns
=================================  ==========================================  =========================================

The transitions were judged on the sign-off runs of releases 1.0 and 1.1 and
of the first release-1.2 layout (``6a40fbc``, with the timing and electrical
checks only), and on run ``release_1_2`` of the declared release-1.2 layout.
They do not change with the mode or the aging, because the derates scale
delays and not slews and the shift constraints clock the same tree, so each
figure holds for all four modes.

=====================================  ==========  ==========  ===========  ==========
Figure                                 1.0         1.1         1.2, first   1.2
=====================================  ==========  ==========  ===========  ==========
clock pins judged                      8,080       8,166       7,798        7,830
other pins judged                      79,100      81,074      78,050       77,958
register and SRAM clock pins           5,234       5,322       5,322        5,322
worst clock pin, ss                    0.450 ns    0.450 ns    0.583 ns     0.419 ns
worst clock pin, tt                    0.300 ns    0.300 ns    0.346 ns     0.281 ns
worst clock pin, ff                    0.218 ns    0.219 ns    0.260 ns     0.205 ns
highest other pin, ss                  0.626 ns    0.700 ns    0.629 ns     0.626 ns
highest other pin, tt                  0.383 ns    0.434 ns    0.377 ns     0.372 ns
highest other pin, ff                  0.279 ns    0.301 ns    0.267 ns     0.268 ns
worst SRAM address pin, ss (0.1 ns)    0.078 ns    0.079 ns    0.088 ns     0.088 ns
verdict                                pass        pass        fail         pass
=====================================  ==========  ==========  ===========  ==========

Releases 1.0 and 1.1 have their worst clock pin at ss at
``clkbuf_1_0__f_clk_sram_leaf_1/A``. The first release-1.2 layout failed at
ss in every mode at the hub's input ``clk_trunk_feed_repeater_2/A``
(0.583 ns) and at the output of the repeater that drives it,
``clk_trunk_feed_repeater_1/Y`` (0.580 ns), and nowhere else. The declared
layout has its worst clock pin at the input of the ``ring_clk`` tree's first
buffer, ``clkbuf_1_0__f_ring_clk/A``, and its worst trunk pin at the end of
the feed, 0.401 ns. On the first layout both bad inputs failed as intended,
the trunk repeater with 4.406 ns at ss and 1.474 ns at ff at its output, and
the address pin with 0.444 ns at ss and 0.187 ns at ff behind a ``buf_1``
that had been a ``buf_12``. The twelve sessions of one run take about four
minutes.

Endpoints under the exceptions
------------------------------

``make exception-endpoints`` reads the constraints of every mode that the
sign-off configuration lists on a layout, with the path exceptions held back,
and counts the endpoints that each exception covers, in the way the
constraints reference describes (section Endpoints under the exceptions). It
writes one file per mode to ``build/checks/exceptions/layout`` and fails if an
exception ends no path in a mode that reads it, or if the total over all modes
differs from sign-off's ``excepted_endpoints``. That figure is read from
``runs/signoff.csv`` under the configuration's name, or from a sign-off report
given as ``EXCEPTION_FIGURE="--signoff build/signoff/trk_top/report.json"``.
``make exception-table`` runs the count on the layouts of releases 1.0 and
1.1 under their own configurations and writes ``doc/exception_endpoints.inc``
for the constraints reference.

The recorded figure belongs to one layout. A full flow of the release 1.1 RTL
has a single reset mux for ``core_clk``, where the ECO added a second one, so
its count is 1,544 against the ECO's 1,548. On ``build/flow/4_cts.def`` of
such a flow the count gave 1,544, equal to sign-off's early run on the same
DEF, and needs that run's report as ``EXCEPTION_FIGURE``. The bad input's
second part always compares with the record of release 1.0.

Bad inputs
----------

Each check has a second target that builds a bad input and passes only if the
check fails on it with the expected line. The trunk target also runs the check
on the unchanged DEF and passes only if the bad copy has one more wire off the
rule, so that it still shows the fault while the layout itself fails. The
copies with a clock pin changed keep no signal wires, because a routed layout
with one unrouted net cannot be extracted, so they are timed on a global
route.

=========================  ==========================================  ============================================
Target                     Bad input                                   Change
=========================  ==========================================  ============================================
``scan-sim-fault``         ``tests/cases/scan_cut_link.sed``           ``SCD`` of ``u_core_reset_sync.second`` tied
                                                                       low in a copy of the netlist
``check-clocks-fault``     ``tests/cases/late_read_register.tcl``      a ``clkdlybuf4s50_1`` put before the clock
                                                                       pin of ``u_lookup.u_table_low.read_data1[0]``
                                                                       in a copy of the layout without signal wires
``check-clocks-``          ``tests/cases/``                            the clock pin of
``branch-fault``           ``read_register_other_branch.tcl``          ``u_lookup.u_table_low.read_data1[0]`` moved
                                                                       to the clock net of the nearest register
                                                                       whose clock leaves its macro's path above
                                                                       the common point, in a copy of the layout
                                                                       without signal wires
``check-trunk-fault``      ``tests/cases/trunk_narrowed.sed``          one met4 or met5 wire of the first trunk net
                                                                       set to the default width (DEF ``TAPER``) in a
                                                                       copy of the routed DEF
``check-layers-fault``     ``tests/cases/signal_on_met5.awk``          the first met4 wire of the first routed
                                                                       signal net moved to met5 in a copy of the
                                                                       routed DEF, and the placed DEF
                                                                       (``PLACED_DEF``) as it is
``check-wiring-fault``     ``tests/cases/wiring_moved_point.awk``      the far end of the first met1 wire of the
                                                                       first signal net that is not touched moved
                                                                       by one met1 track (0.34 um) in a copy of the
                                                                       ECO's DEF
``check-clocks-``          ``tests/cases/clocks_moved_margin.awk``     the register arrival of
``compare-fault``                                                      ``u_lookup.u_table_low.read_data1[0]`` at ff
                                                                       aged 10 ps later in a copy of the ECO's
                                                                       clock report, which must be named
``sram-read-sim-fault``    ``tests/cases/late_read_register.sdf.sed``  the clock wire of
                                                                       ``gen_bank[6].u_bank.u_sram.read_data1[0]``
                                                                       set to 1.0 ns in a copy of the SDF at ss
``sram-read-sim-period-``  the bench run at 12.5 ns                    the bench's period, not ``CORE_PERIOD``
``fault``                                                              (11.11 ns), although the bench passes
``report-timing-fault``    the reports of ``report-timing``            the ring's setup report emptied, and the cell
                                                                       cut off the first ``Q`` pin of the register
                                                                       to register report
``mutant-asserts-fault``   ``tests/mutants/mutant_1_*.patch``          clock of the new-row gate inverted, which
                                                                       must fail ``new_row_edge``
``mutant-asserts-fault``   ``tests/mutants/mutant_6_*.patch``          ``lookup_half`` loaded at every edge, which
                                                                       must fail ``lookup_half_phase``
``mutant-asserts-fault``   ``tests/mutants/mutant_105_*.patch``        ``scan_half`` loaded from ``pending_half``
                                                                       between scans, which must fail
                                                                       ``scan_half_start``
``mutant-asserts-fault``   ``tests/faults/release_at_cell_248.patch``  the release at cell 248, not 252, which must
                                                                       fail ``row_tag_held``
``mutant-asserts-fault``   ``tests/mutants/mutant_100_*.patch``        ``dropped`` without its reset, which must
                                                                       fail ``dropped_reset``
``count-ceiling-fault``    ``tests/faults/masked_hits_wraps.patch``    ``masked_hits`` wrapping past 2^32 - 1,
                                                                       which must fail the run from ``fffffff0``
``mutant-asserts-``        the simulator's assertions dropped          every count 0, which must fail with
``unevaluated``                                                        ``fail invariant NAME: 0 checks``
``exception-endpoints-``   ``tests/cases/exception_no_endpoint.sdc``   a false path from ``ring_in`` to
``fault``                                                              ``core_clk`` read after every mode's SDC,
                                                                       and the total compared with the figure of
                                                                       ``signoff/trk_top_1_0.toml``
``equivalence-fault``      ``tests/cases/``                            the register of ``hit_ready`` driving its
                           ``equivalence_inverted_register.sed``       loads from ``Q_N`` in a copy of the final
                                                                       netlist, searched with registers paired
``equivalence-fault-``     ``tests/cases/``                            the same change in a copy of the placed
``free``                   ``equivalence_inverted_register.sed``       netlist (the final one at sign-off),
                                                                       searched with free registers
=========================  ==========================================  ============================================

The layer target passes only if the check fails with ``fail signal_layers``
naming the moved net, which the unchanged DEF must not list, and fails on the
placed DEF with ``fail signals_routed``. The wiring target passes only if the
check fails on the copy with ``fail wiring NET: not touched`` for the net
moved, which it must not name on the ECO's DEF itself. The timing target
passes only if the report stops with ``missing: ring setup`` and with an
unparsed line.

The layout itself may fail the clock check, so the branch target reads the
read register report of ``make check-clocks`` and passes only if the check
fails on the copy, the moved register is short at one corner or more, and its
common point differs from the one it has in the layout. The exception target
passes only if the count names the added line as ending no path while its
total still equals sign-off's, and if that total then fails against release
1.0's figure. The equivalence targets are described in the tools manual
(Tools, Equivalence): each passes only if the checker reports the difference
at ``hit_ready`` with exit code 1. The paired search on the final netlist,
which is the job that proves that netlist, ends without an answer on every
difference tried, so ``equivalence-fault`` fails and CI and sign-off run
``equivalence-fault-free``.

Release 1.1
-----------

For release 1.1, ``make signoff`` ran every check on the ECO layout, with
``FLOW_BUILD=build/eco``, ``SCAN_NETLIST=build/eco/final.v`` and
``SCAN_CHAINS=build/eco/scan_chains.txt``, after three steps that the ECO
needed:

=======================  ============================================  ================================================
Step                     Target                                        Passes when
=======================  ============================================  ================================================
release 1.0 rebuilt      ``base-1.0-check``                            the patched sources match ``release/1.0/sources.md5``
                                                                       and the final DEF matches
                                                                       ``release/1.0/final.def.md5``
ECO equivalence          ``equivalence``                               the ECO netlist is proved equal to the RTL
committed tables         ``spare-table``, ``integration-tables``,      the spare, pin, scan chain and exception endpoint
                         ``exception-table``                           tables written from the final layouts, and the
                                                                       clock and shipped constraint tables written from
                                                                       the clock check and hand-off read-back, equal
                                                                       the committed ones
=======================  ============================================  ================================================

Three bad inputs are new. ``equivalence-fault`` must find the difference
that a planted fault makes in the final netlist. ``spare-table-fault``
must see the spare table refuse the release-1.0 layout, which holds no
spare. The hand-off read-back has its own bad inputs,
which the integration notes describe:

=========================  ==================================================  ==============================================
Target                     Bad input                                           Must fail with
=========================  ==================================================  ==============================================
``handoff-check-fault``    ``tests/cases/handoff_renamed_pin.sed``             the renamed pin missing from the netlist and
                                                                               the GDS
``handoff-sdc-fault``      ``tests/cases/handoff_sdc_signoff.sed``,            the line that leaves the hand-off folder
                           ``tests/cases/handoff_sdc_parent.sed``
``handoff-period-fault``   ``tests/cases/handoff_sdc_period_80mhz.sed``,       ``core_period`` at 12.5 ns against the shipped
                           ``tests/cases/handoff_limits_period_unit.sed``      limits in both files, and a ``core_clk``
                                                                               period of the limits that cannot be read
``handoff-spare-fault``    ``tests/cases/handoff_spare_in_use.awk``,           ``spare_fault_12`` named as a spare, with its
                           ``tests/cases/handoff_spare_open_clock.awk``        ``Q`` loaded or its ``CLK`` off the tie cell
``handoff-budget-fault``   ``tests/cases/handoff_budget_early_register.sed``   the budget from ``hit_data`` more than 10 ps
                                                                               off the real constraints at tt, fresh
``handoff-arc-fault``      ``tests/cases/handoff_arc_underated.awk``           ``hit_ready`` off the block in the ss aged view
``handoff-tree-fault``     ``tests/cases/handoff_tree_underated.awk``          the ``core_clk`` clock tree off the block in
                                                                               the ss aged view, and no clock-to-output arc
=========================  ==================================================  ==============================================

The clock and shipped constraint tables are written only from a read-back
that passed (``listing.txt`` present) on the views of the layout named by
``FLOW_BUILD``, whose final netlist must equal the shipped one, and from a
clock report of a layout in the same folder. Otherwise ``make
integration-tables`` stops before it writes any table.

In the run ``signoff_release_1_1`` every own check passed but the clock
insertion at ss: 3.33 to 3.84 ns aged and 3.15 to 3.64 ns fresh over 5,198
clock pins, with a skew of 0.514 ns aged. The least read register margin is
+0.021 ns at ff, fresh. The scan shift passed on all eight chains, chain 0
now holding 796 flops, the trunk check found 0 of 224 wires off the rule,
and none of the 26,411 routed nets other than the trunk is above met4.

Read registers against the common clock path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

That margin compared the late arrivals of the macro pin and the register,
which overstates it where the two clock paths part early. Taken with the macro
pin early, the register late and the credit of the common path, the ECO layout
(``build/eco/5_route.odb``, extracted) fails at five of the six corners:

==============  =====  ====================  ====================  ==================
Corner          Aging  Late to late          Early to late,        Registers short
                                             with credit           (of 352)
==============  =====  ====================  ====================  ==================
ss_100C_1v60    fresh  +0.255 ns             +0.018 ns             0
tt_025C_1v80    fresh  +0.080 ns             -0.046 ns             22
ff_n40C_1v95    fresh  +0.021 ns             -0.063 ns             30
ss_100C_1v60    aged   +0.262 ns             -0.123 ns             32
tt_025C_1v80    aged   +0.083 ns             -0.123 ns             32
ff_n40C_1v95    aged   +0.024 ns             -0.112 ns             32
==============  =====  ====================  ====================  ==================

Every register short of its requirement is one of the 32 ``read_data1``
registers of ``u_lookup.u_table_high``. Their macro pin ``clk1`` hangs on an
SRAM pin root of its own (``clk_sram_root_driver_9_pin`` on the west spine),
while the registers hang on ``clk_sram_root_driver_9`` on the east spine, so
the two paths share only the trunk feed and the common point is
``clk_trunk_feed_repeater_3/Y``. The credit there is 0.042 to 0.161 ns,
against 0.09 to 0.48 ns at the common points of the other ports. Every other
port shares its SRAM root with its registers and keeps a least margin of
+0.006 ns (ff, aged, ``gen_bank[1]``). The rebuilt release 1.0 layout shows the same
pattern, from -0.004 ns (ss, fresh) to -0.146 ns (ss, aged), where the late
to late figure had been +0.015 ns at ff, fresh.

On the branch bad input the moved register's common point went from
``clk_sram_root_driver_11/X`` to ``clk_trunk_feed_repeater_3/Y`` and it was
short at five corners, least margin -0.120 ns (ff, aged). The late to late
comparison passed the same copy at every corner, with +0.112 ns at that
register at tt, fresh.

Release 1.2
-----------

Release 1.2 is a full layout of the release-1.1 RTL in ``build/flow``, and
``make signoff`` runs every check above on it with the default layout
variables. Before it, releases 1.0 and 1.1 are rebuilt, and after it both
are signed off again under their own configurations (``signoff-1.0`` and
``signoff-1.1``). Two steps are new:

=======================  ============================================  ================================================
Step                     Target                                        Passes when
=======================  ============================================  ================================================
release 1.1 rebuilt      ``base-1.1-check``                            release 1.0 is rebuilt as above and the ECO's
                                                                       final DEF matches ``release/1.1/final.def.md5``
footprint                ``check-footprint``                           die, core, signal ports, pins and pin order of
                                                                       ``build/flow/final.def`` equal those of the
                                                                       release-1.1 DEF (floorplan, Checks)
=======================  ============================================  ================================================

Both fail on one bad input, ``tests/cases/footprint_swapped_pins.sed``,
which swaps ``hit_valid`` and ``hit_data[22]`` in a copy of the release-1.1
DEF. ``base-1.1-check-fault`` passes only if the checksum reports
``final.def: FAILED`` on the copy, and ``check-footprint-fault`` only if the
footprint check fails on both the pins and the pin order. CI runs the
footprint check on the floorplan of release 1.2, and ``make signoff`` on its
final DEF.

Release 1.4
-----------

Release 1.4, the 90 MHz grade, is a full layout in ``build/g90``, and ``make
signoff`` runs every check above on it. The tree's sources are those of
release 1.4, so releases 1.2 and 1.3 are built from checked copies of them,
and release 1.3 is rebuilt before the grade because its final DEF is the
reference of the grade's footprint. ``make signoff-lineage`` signs off
releases 1.0 to 1.3 under their own configurations at 12.5 ns.

=======================  ============================================  ================================================
Step                     Target                                        Passes when
=======================  ============================================  ================================================
release 1.2 sources      ``sources-1.2``, ``synth-1.2``                the tree's sources with
                                                                       ``release/1.2/sources.patch`` applied in
                                                                       ``build/r1.2/src`` match
                                                                       ``release/1.2/sources.md5`` and hold no other
                                                                       file, and are synthesized in ``build/r1.2``
release 1.3 rebuilt      ``base-1.3-check``                            release 1.2 is rebuilt and checked, the
                                                                       metal-only ECO runs again in
                                                                       ``build/r1.3/eco``, and its final DEF matches
                                                                       ``release/1.3/final.def.md5``
release 1.3 signed off   ``signoff-1.3``, in ``signoff-lineage``       the wiring check and its bad input pass, and
                                                                       ``signoff/trk_top_1_3.toml`` gives
                                                                       ``SIGNOFF PASS`` with the transition check
                                                                       passing on that run
RTL against release 1.3  ``equivalence-rtl-1.3``                       the tree's RTL is proved equal to the
                                                                       release-1.3 RTL register by register, with
                                                                       exit code 0
=======================  ============================================  ================================================

``make grade-files`` writes the grade's copies of both constraint files to
``build/g90/constraints`` with ``flow/resolve_period.py``, which sets
``core_period`` to ``CORE_PERIOD`` (11.11 ns) and stops unless the file sets
it in exactly one line. It also writes the grade's design file
``build/g90/design.json`` with the same period (``flow/base_design.py
--period``). ``make report-path-groups`` writes the worst setup path of each
group at ss, aged, on the stage that ``GROUPS_STAGE`` names (``3_place``,
``4_cts`` or ``5_route``), to ``reports/STAGE_groups.txt`` in the layout
folder. The groups are register to register, input to register, into the
SRAMs, out of the SRAMs and register to output, and a group without a path
fails the target. After the clock tree it is run with ``GROUPS_PROPAGATED=1``,
so that the clocks are propagated and the port budgets count from the mean
clock arrival.

The new bad inputs:

=============================  ==================================================  ==============================================
Target                         Bad input                                           Must fail with
=============================  ==================================================  ==============================================
``base-1.3-check-fault``       ``tests/cases/def_pin_moved.sed``                   ``final.def: FAILED`` against
                                                                                   ``release/1.3/final.def.md5``, on a copy of
                                                                                   the ECO's final DEF with ``hit_valid`` moved
``sources-1.2-fault``          ``tests/cases/sources_patch_divide_by_8.sed``       ``rtl/trk_fit.sv: FAILED`` and the line that
                                                                                   the patched sources are not those of release
                                                                                   1.2, on a copy of the release-1.2 patch that
                                                                                   still applies but writes the count divided
                                                                                   by 8
``equivalence-rtl-1.3-fault``  ``tests/cases/equivalence_rtl_room_inverted.sed``   ``peak_room`` inverted in a copy of the RTL,
                                                                                   which the paired job must not prove and the
                                                                                   search with free registers must find at a
                                                                                   port (tools manual, Tools)
=============================  ==================================================  ==============================================

``sources-1.2-fault`` replaces ``sources-1.3-fault``, which changed the
quality in the release-1.3 patch. The tree now holds the quality of release
1.3, and the release-1.2 patch is the one that changes it. The hand-off period
check and the period of the SRAM read simulation have the bad inputs
``handoff-period-fault`` and ``sram-read-sim-period-fault`` given above.

Results
-------

The figures are those of the run ``signoff_fresh_balance`` (``make signoff``
from a clean checkout of ``8358efa``), on the final netlist and the routed
layout ``5_route``.

``scan-sim`` passes on the final netlist. Chains 0 to 6 hold 730 or 731
flops each and chain 7 holds 102, and each gave its sequence back after
exactly its length with no unknown bit. On the cut netlist chain 0 fails with
375 of 748 bits wrong.

====================================  ==================  =======
Figure                                ``5_route``         Bar
====================================  ==================  =======
insertion, ss, aged, mean and max     3.56 and 3.88 ns    3.5 ns
insertion, ss, fresh, mean and max    3.37 and 3.67 ns    3.5 ns
skew, ss, aged                        0.545 ns            0.6 ns
skew, ss, fresh                       0.513 ns            0.6 ns
insertion, tt and ff, largest         2.14 ns             3.5 ns
skew, tt and ff, largest              0.296 ns            0.6 ns
least read register margin            +0.015 ns (ff)      0 ns
trunk wires off the rule              0 of 224            0
====================================  ==================  =======

The layer check was run on ``final.def`` of the layout rebuilt from
``28b4822``, before that run's sign-off had finished. It passes: none of the
25,996 routed nets other than the 20 trunk nets is above met4, and no signal
net with two or more pins is unrouted. Its bad inputs failed as intended: the
moved wire (net ``_0036_``, met5 from (1519.380, 1588.140) to (1519.380,
1603.100)) gave ``fail signal_layers`` naming that net, and the placed DEF gave
``fail signals_routed`` with none of its 21,136 other nets routed. A copy with
one via of the same net changed to ``M4M5_PR`` failed in the same way.

The clock check fails on insertion at ss only. The trunk check passes, with
407 pieces of pin access. The read register margins are estimates. Both bad
inputs failed as intended on the routed layout: the delay buffer put its
register 0.26 to 0.60 ns after its macro, and the narrowed wire left 1 of 224
trunk wires off the rule.

``sram-read-sim`` passed at ss and at ff on the final netlist of the layout
of ``28b4822`` (run ``function_survivors``), with every SDF cell matched and
no timing check failed anywhere in the block. Its bad input failed as intended:
the late register took unknown words, and ``hit_ready`` and ``cand_valid``
went unknown once the first event was scanned. The model with read data
unknown 1 ns before the rising edge (``+sram_early_invalid_ns=1``) failed the
same way. The run shows every read register that the bench uses taking its
word, with its hold time met, before the unknown value from its macro's clock
edge reaches ``D``, at the underated delays of two corners. It does not show
the aged derate or on-chip variation, which the clock check covers as an
estimate.

On the flow's first clock tree and routed layout both checks had failed, with
a largest insertion of 4.90 ns, skew of 0.64 to 0.90 ns and 83 of 370 trunk
wires off the rule. The run records ``cts_insertion_attempt2``,
``cts_attempt3``, ``route_trunk_first``, ``cts_taps_at_groups`` and
``route_fresh_balance`` follow the changes since.

``mutant-asserts`` passes on the RTL of ``8e0154d`` in all 12 bench runs, and
mutants 1, 6 and 105 and the early release each fail their own assertion (run
``function_survivors``). Mutant 109 fails none, because it never changes the
value of ``row_tag``.
