Honeybee-TRK integration
========================

``trk_top`` is delivered to chip integration as a hard block. It is one flat
level of ``sky130_fd_sc_hd`` cells with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside, with signal pins on all
four edges and supply pins at the ends of its met5 straps on the west and east
edges. It has two asynchronous clocks (``core_clk`` at 90 MHz in release 1.4
and at 80 MHz in releases 1.0 to 1.3, ``ring_clk`` at 20 MHz), a reset for
each, and eight scan chains. The ports and their protocols are given in the
interface reference, and the rules behind them in the specification. These
notes give what the parent level needs to place, clock, supply and time the
block.

The release delivered is release 1.4, the 90 MHz grade of the block. It is a
drop-in part for release 1.3, with the footprint, ports, pins and function of
release 1.3 (see Release 1.4 below). Release 1.3 is a metal-only ECO of the
release-1.2 layout that changes the candidate quality (see Release 1.3 below).
Its base layers, footprint, ports, pins, clock tree and via3 to met5 are those
of release 1.2, whose layout is a new layout of the release-1.1 RTL with a
rebuilt ``core_clk`` tree (clock tree reference, Release 1.2 tree). The
generated tables below are those of the grade's layout of run
``release_1_4``, which ``make integration-tables`` writes from the layout of
the build, by default that of the grade in ``build/g90``. The tables
of earlier releases are those of these notes at their release commits.

Figures of the layout name the run that made them. Those that release 1.1
changed are given in Release 1.1 below, for the run ``signoff_release_1_1``.
The others are of release 1.0, whose layout the ECO of release 1.1 keeps apart
from the changes listed there. Most come from the run ``signoff_closing``
(``make signoff`` from a clean checkout of ``e996989``), whose verdict is
``SIGNOFF PASS``. Its routed and final DEFs are byte-identical to those of the
run ``signoff_fresh_balance`` (``8358efa``) and of the layout rebuilt on
``28b4822``, so the few figures that only those recorded still hold and keep
their run's name. The ``core_clk`` insertion misses the project's own 3.5 ns
target at ss, and the parent must balance to the larger figure given in Clocks
(see Status). The tables of pins, scan chains, clocks and shipped constraints
are generated from the build by ``make integration-tables`` and name their
source in their first line. Those of clocks and shipped constraints come from
the clock check and the hand-off read-back of the same layout, which must have
run before.

Release 1.4
-----------

Release 1.4 runs ``core_clk`` at 11.11 ns (90 MHz) in place of 12.5 ns. The
corner, derates, uncertainties, port budgets in nanoseconds and the 20 MHz of
the ring and of scan shift are those of release 1.3. The bound on
``core_rst_n`` and on the clock crossings is one ``core_clk`` period, and so
becomes 11.11 ns. The rate (one hit in four cycles) and the latency (at most
560 cycles) are counted in cycles and do not change. The constraints reference
(Budget at 11.11 ns) derives the grade's budget.

Nothing changes at the pins. The outline, ports, pins and pin order are those
of release 1.3, held against its rebuilt final DEF at sign-off, and the
function at the ports is that of release 1.3 cycle for cycle, so the
release-1.3 testbench passes unchanged. The block is a new full layout with
the release-1.3 floorplan, the structure of the release-1.2 clock tree, the
same spare clusters and the same eight scan chains. Its netlist differs,
because the peak finder forms ``peak_room`` in another way (specification,
Scan and clear), so a parent that holds release 1.3 takes the new views as a
whole. The parent times the block at the grade's period with the grade's
limits, ``signoff/trk_top_90mhz.limits.toml``, which the views carry in place
of ``signoff/trk_top.limits.toml``, and balances to the clock insertion of the
grade's layout, not to that of release 1.3. Figures of the grade's layout are
given in the README's targets table.

Release 1.3
-----------

Release 1.3 gives the candidate's quality field (bits 2:0 of ``cand_data``)
as the count of the peak cell divided by 4 and held at 7, in place of the
count divided by 16. A word with ``found`` low keeps quality 0. The
specification gives the rule, and the ports, protocols and register map are
unchanged.

The change is made in metal only (see the ECO reference, Metal-only ECO of
release 1.3). Six spare cells of the bank56 cluster carry the new logic, and
the spare table below leaves them out. No cell was added, removed, moved or
resized, so the base-layer masks, the pins and the clock
tree's cells and wiring are those of release 1.2. New wiring lies on met1 to
met3 with mcon, via and via2; via3, met4, via4 and met5 are those of release
1.2. The clock figures of the block moved by at most 0.001 ns (see Clocks),
so the parent's balance for release 1.2 stands.

Release 1.1
-----------

Release 1.1 adds a sector mask, with which the ring controller drops the
hits of a dead or noisy chamber sector, and a count of the hits dropped. The
ports, pins, outline, power grid and clock tree are those of release 1.0,
and a parent that holds release 1.0 takes the new views as a whole.

.. table:: Registers added in space 2

   =======  =====  ========================  ======  ===========================================
   Address  Bits   Reset                     Access  Function
   =======  =====  ========================  ======  ===========================================
   5        15:0   0, by a core reset        rw      ``sector_mask``, one bit per sector (hit bits 23:20)
   6        31:0   0, by a core reset        rw      ``masked_hits``, hits dropped, holds at 2^32 - 1;
                                                     a write of any value clears it
   =======  =====  ========================  ======  ===========================================

Addresses 7 to 2047 read 0. A ring reset clears neither register. A masked
hit is taken at the port like any other and keeps the pacing, and its
``last`` ends its event, which gives its words as usual. An event of masked
hits only gives one word with found = 0. The mask applies from the first hit
of the next event after the write. The interface reference and the
specification (Sector mask) give the rules in full.

The layout is a functional ECO on the routed release-1.0 database (see the
ECO reference). The changed logic of the input and configuration units is
built from new cells beside the old ones, and only the nets whose pins
changed were routed again. Spare cells stand in 11 clusters, one beside each
unit, for later metal fixes. Each holds two inverters, two ``nand2``, two
``nor2``, an ``a21oi``, an ``o21ai``, a ``mux2``, an ``xor2``, two ``buf_4``,
two ``dfrtp`` and a tie cell. Their inputs are on the tie cell, their outputs
are open, and the spare flops' clock pins are tied low.

.. include:: spare_cells.inc

.. table:: Figures of the layout that changed from release 1.0 (ss, 1.60 V, 100 C, aged unless stated)

   ==========================================  =================  =================
   Figure                                      release 1.0        release 1.1
   ==========================================  =================  =================
   setup slack, every mode and corner          +1.228 ns          +1.213 ns
   hold slack, every mode and corner           +0.061 ns          +0.061 ns
   ``core_clk`` insertion, clock check         3.33 to 3.88 ns    3.33 to 3.84 ns
   ``core_clk`` skew, clock check              0.545 ns           0.514 ns
   ``core_clk`` clock pins                     5,132              5,198
   flops in scan chain 0                       730                796
   worst data pin transition                   0.626 ns           0.700 ns
   cell area                                   275,841 um2        281,726 um2
   power on the workload, tt                   93.9 mW            95.2 mW
   static drop, worst rail, tt                 0.65%              0.67%
   ==========================================  =================  =================

The release-1.0 figures are those of the run ``signoff_release``. The parent
balances to the ``core_clk`` insertion of release 1.1 given in Clocks, taken
by the clock check over 5,198 clock pins. The ECO also moved the mean
``core_clk`` arrival, so the shipped constraints of release 1.1 take another
reference register for the ``core_clk`` port budgets than those of release
1.0 (``u_peak.older_row[0]$_DFF_P_``), while the ``ring_clk`` register is the
same (see Shipped constraints). The scan chain table under Scan is that of
release 1.1.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the routed
layout, reads each set back in a session of its own and writes
``listing.txt`` only once every set has passed. The timing views are of the
functional mode.

The views are those of the layout that they are built from. ``FLOW_RELEASE``
selects the constraints and the limits file, and ``FLOW_BUILD`` the layout.
By default ``make handoff`` builds the views of the 90 MHz grade from
``build/g90``, with the constraints of ``build/g90/constraints``, whose
period is resolved to 11.11 ns, and the grade's limits. The views of release
1.3 are built with ``FLOW_RELEASE=1.2 FLOW_BUILD=build/r1.3/eco``, which take
the constraints of ``constraints/`` at 12.5 ns and
``signoff/trk_top.limits.toml``. Both are written to ``build/handoff``, which
holds one set at a time.

======================  ======================================  =======================================
View                    File                                    Contents
======================  ======================================  =======================================
layout                  ``trk_top.gds``                         the block's own cell tree, with the
                                                                cell and SRAM layouts merged in
abstract                ``trk_top.lef``                         outline, pins and obstructions
timing, ss aged         ``trk_top_ss_aged.lib``                 ss, 1.60 V, 100 C, slow SPEF
timing, ss fresh        ``trk_top_ss_fresh.lib``                ss, 1.60 V, 100 C, slow SPEF
timing, tt aged         ``trk_top_tt_aged.lib``                 tt, 1.80 V, 25 C, typical SPEF
timing, ff fresh        ``trk_top_ff_fresh.lib``                ff, 1.95 V, -40 C, fast SPEF
timing, ff aged         ``trk_top_ff_aged.lib``                 ff, 1.95 V, -40 C, fast SPEF
netlist                 ``trk_top.v``                           final netlist without supply pins
netlist with supplies   ``trk_top_pg.v``                        final netlist with ``VPWR`` and
                                                                ``VGND``
parasitics              ``trk_top_slow.spef``,                  extracted with the PDK's maximum,
                        ``trk_top_typical.spef``,               nominal and minimum rules
                        ``trk_top_fast.spef``
constraints             ``trk_top_func.sdc``,                   functional and scan-shift modes
                        ``trk_top_shift.sdc``
derates and limits      ``grade/derate_aged.sdc``,              the grade step's derates and limits,
                        ``grade/derate_fresh.sdc``,             read by both SDC files
                        ``grade/limits.sdc``
grade step              ``grade/grade.tcl``,                    the grade step's scripts and the
                        ``grade/npc_padding.py``,               locked limits of the views' release
                        ``grade/signoff/*.limits.toml``
PDK checksums           ``grade/kit.md5``                       checksums of the PDK files that the
                                                                grade step reads, for ``md5sum -c``
                                                                under ``PDK_ROOT``
listing                 ``listing.txt``                         every view with its size
======================  ======================================  =======================================

The run ``signoff_closing`` built this whole set and read every view back.
The read-back passed, and ``listing.txt`` lists 21 files, 214 MB in all.

.. table:: Sizes in ``listing.txt``, run ``signoff_closing``

   ======================  ========================================
   Views                   Size
   ======================  ========================================
   layout                  85.5 MB
   parasitics              37.7 to 40.8 MB each
   netlists                4.0 MB, and 5.7 MB with supplies
   timing                  185 to 216 kB each
   abstract                45.7 kB
   constraints             3.8 kB (shift) and 4.6 kB (functional)
   grade step              0.3 to 12.3 kB each
   ======================  ========================================

Each Liberty view is written in a session of its own with its corner alone,
from the routed layout with the clock tree propagated, so its arcs are
referred to the clock pins and hold the block's insertion delay. Paths through
the SRAMs rest on the SRAM's typical view (see SRAM timing).

Shipped constraints
~~~~~~~~~~~~~~~~~~~

``trk_top_func.sdc`` and ``trk_top_shift.sdc`` are the project's
constraints with two changes, made by ``flow/handoff_sdc.tcl``. They read
the derates and limits from ``grade/`` beside them, and every port budget
names its reference register instead of calling sign-off's
``at_mean_arrival``. Neither file reads anything outside the hand-off folder.

Each file names one reference register for every corner and aging, the
register that ``at_mean_arrival`` takes with that corner alone: the register
whose clock arrival, midway between early and late, lies nearest the mean
over the clock's registers, with the SRAMs and clock gates left out. They are
found once for each mode, with the real constraints on the routed database
and the slow, typical and fast parasitics loaded at ss, tt and ff, fresh and
aged, and written as ``-clock CLOCK -reference_pin [get_pins {PIN}]`` in a
``switch`` on the session's corner and aging. In release 1.2 no single
register lies within 10 ps of the mean at every corner, because the balance
cells of the clock tree grow from ff to ss unlike the rest of it.

.. include:: reference_register_table.inc

The parent sets ``clock_tree_built`` to 1 before it reads either file, or the
clocks stay ideal, sets ``AGING`` to ``fresh`` for the fresh derates, and sets
``PROCESS`` to ``tt`` or ``ff`` at those corners (``ss`` if unset), a Tcl or
environment variable like ``AGING``. The
files name ``sky130_fd_sc_hd`` cells as port drivers, so the PDK's library
must be loaded. The reference pins are names of the block's netlist, and a
parent that times the block flat puts the block's instance path in front of
them. A parent that places the block by its Liberty views does not read these
files.

The read-back times each file alone (``constraints_func`` and
``constraints_shift``) with the shipped netlist, the slow parasitics, the
PDK's ss Liberty and its own SRAM view, at ss, aged. It fails on any word of
the file that is an absolute path or contains ``..``, on any ``source`` that
leaves the folder, on an object query that matches nothing, on a gap that
``check_setup`` reports and on a negative slack. ``make handoff-sdc-fault``
must see it fail on a copy that sources sign-off's ``sdc.tcl`` again and on a
copy that takes the grade folder from the build tree.

The same sessions compare the period with the shipped limits. The functional
period of ``core_clk`` is taken from the one ``*.limits.toml`` file in
``grade/signoff``, from its ``[[timing.clock]]`` entry named ``core_clk`` with
modes ``func_*``, and a line of that file that cannot be read fails the check.
In ``trk_top_func.sdc`` the clock's period as the timer holds it, the bound
from ``core_rst_n`` and both crossing bounds must equal it within 0.5 ps, and
in ``trk_top_shift.sdc`` both crossing bounds. The bounds are read back from
the timer with ``write_sdc``. ``make handoff-period-fault`` must see the check
fail on copies of both files with ``core_period`` at 12.5 ns, and on shipped
limits whose ``core_clk`` period carries a unit. The parent of each timing
view also takes its clock periods from the shipped limits.

The spare flops are the only registers that may stay unclocked. A flop counts
as an unused spare when it is named ``spare_*``, each of its inputs is driven
by a tie cell and none of its outputs has a load. The outputs are looked at
because a spare taken into use by a metal fix with its clock and data pins
left on the tie cell shows as no other gap when its output feeds only a reset
pin, or gates whose other inputs are timed. ``make handoff-spare-fault`` must
see the read-back fail on two netlists, each with a spare flop and tie cell
added. In the first the spare's ``Q`` drives the reset pin of
``u_input.dropped`` in place of the core reset, and in the second the spare's
clock pin is open.

The port budgets are then checked at every corner, aging and mode that a
parent can time: ss, tt and ff, fresh and aged, functional and shift, twelve
sessions in all (``budgets_func_ss_aged`` to ``budgets_shift_ff_fresh``). Each
times the shipped netlist with the PDK's Liberty and parasitics of its corner,
once with the shipped file and once with the real constraints, whose
``at_mean_arrival`` then sees that corner alone, as in sign-off. The worst
setup and hold slack of every path group and port group must agree within
10 ps, and no slack with the shipped file may be negative. The session sets
``PROCESS`` and ``AGING`` to its corner, so the shipped file names the
register that ``at_mean_arrival`` takes there. The
table gives the register taken where it is not the shipped one, the range of
the differences over all groups, the largest of them, and the least slack
with the shipped file. ``make handoff-budget-fault`` must see the check fail
at tt, fresh on a copy of ``trk_top_func.sdc`` whose ``core_clk`` budgets
count from ``gen_bank[2].u_bank.u_sram.read_data1[11]$_DFF_P_``, one of the
first registers that the clock reaches.

.. include:: budget_table.inc

The means in these tables are taken by the router's timer, with sign-off's
helper. In release 1.0 they lay 6 to 9 ps from sign-off's own figures at ss,
and up to 41 ps at tt and ff, for a cause that has not been measured.

Derates in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every view carries the derates of its mode, so the parent sets none on the
block instance. The timing model writer puts the derates into the check
and pulse-width arcs only, and writes the clock-to-output and
clock tree arcs without them whatever derate is set. A late cell derate of
2.0 left those tables unchanged. ``flow/handoff_derate.py`` therefore scales
the delay tables of every clock-to-output arc and of the clock tree arcs by
the cell derate of the mode in ``grade/``. The late tables take the late
derate and the early ones 0.95. Transitions are not scaled.

===========  ===========  ============
Views        Late         Early
===========  ===========  ============
aged         1.113        0.95
fresh        1.05         0.95
===========  ===========  ============

The factor is the cell derate, while the wires of the routed block are
derated by 1.05 late, so the read-back bounds the error. Each view is placed
in a parent of its own with the loads of the functional constraints and the
clocks at zero transition, as it was written. Its arrival at ``hit_ready``
and ``cand_valid`` and the clock insertion that the parent reads from its
clock tree arcs, late and early and for both edges of both clocks, are
compared with the routed database timed with the same parasitics and
constraints at the view's corner (``arc_ss_aged`` and the others). The block's
insertion is taken over the clock pins of the clock's registers and SRAMs,
the earliest early and the latest late arrival, each less the arrival of its
edge at the port. The limit is 20 ps for the clock-to-output arcs and 10 ps
for the clock tree arcs, whose only expected error is the late derate of the
tree's wires (1.113 in the view, 1.05 in the block).

.. include:: view_arc_table.inc

The early figures of the clock tree agree, because the early derate is 0.95
for cells and wires alike. ``make handoff-arc-fault`` must see the check fail
on the ss aged view with the derate taken out of the ``hit_ready`` arcs again
(-540.8 ps late and +232.7 ps early), and ``make handoff-tree-fault`` on the
same view with the derate taken out of the ``core_clk`` clock tree arcs alone
(-369.8 ps late and +142.2 ps early on the rising edge), where the
clock-to-output arcs still pass. Only the zero clock transition and the loads
of the constraints are compared.

Pins
----

The pins are placed at the floorplan and do not move in later stages, and the
placed and routed DEFs give the same positions. The tables below are generated
by ``make integration-tables`` from the final DEF (``build/flow/final.def``)
and the scan stitch report of the layout rebuilt on commit ``28b4822``. Both
files are byte-identical to those of the run ``signoff_closing``, so the
tables hold for its layout. Positions are pin centres in the block's own
coordinates.

.. include:: pin_table.inc

The parent routes to the signal pins on the layer of the pin. The signal
routing inside the block uses met1 to met4, and only the clock trunk and the
power grid use met5.

Clocks
------

``core_clk`` enters on the south edge about 50 um from the southwest corner.
The pin drives a ``clkinv_16`` placed 5 um inside the core, which starts the
trunk to the middle of the die. ``ring_clk`` enters on the north edge beside
the ring pins and drives a small tree of its own. The constraints take both
clocks as driven by ``sky130_fd_sc_hd__clkbuf_8``. The two clocks are
asynchronous and the block needs no phase relation between them.

The parent balances its own registers that talk to the block against the
arrival of the clock at the block's registers, taken from the pin. Both
clocks must run during and after a reset.

The insertion of ``core_clk`` is taken from the pin to every register and
SRAM clock pin by the project's clock check (``make check-clocks``), with the
clock driven by the ``clkbuf_8`` of the constraints.

.. include:: clock_insertion_table.inc

The clock tree's targets at ss, aged are 3.5 ns of insertion and 0.6 ns of
skew. The skew is met at every corner. The insertion is not met at ss, where
the latest pin and the aged mean both lie above the target (see Status). The
parent must balance to the figures in the table, not to the 3.5 ns target.

The clock check does not cover ``ring_clk``. The timing views carry the
insertion of both clocks as clock tree arcs, which a parent reads as the
block's internal clock latency. The table gives the earliest early and the
latest late arrival at the clock pins of the registers and SRAMs, with the
view's derates and an ideal clock at the pin, and the read-back holds each
figure within 10 ps of the routed block (see Derates in the timing views).
The views leave out the clock's driver, which the parent's own tree
provides. The clock check drives the pin through the ``clkbuf_8`` of the
constraints, which accounts for the whole gap between the late ``core_clk``
figure at ss, aged and the check's largest (0.166 ns in release 1.1).

.. include:: view_insertion_table.inc

The port budgets count from sign-off's mean clock arrival at the registers.
Sign-off's helper takes it over the clock pins of the clock's registers,
leaving out the SRAM macros and the clock gates, with each pin's arrival
taken midway between its early and its late arrival. For the port delays the
helper names the register whose arrival lies nearest that mean at every
corner, and the budgets count from that register's clock pin. In release 1.0
its port skew, the figure for the registers on port paths, was 0.123 ns. The
table gives the mean with one corner loaded, as sign-off loads them.

.. include:: clock_arrival_table.inc

The shift mode gives the same arrivals as the functional one. The helper's
mean lies below the clock check's at every corner, because the two are taken
differently. The clock check takes the late arrival alone, over every
``core_clk`` register and the 20 SRAM clock pins. The helper takes the
midpoint of the early and late arrivals, which the derates hold apart, and
leaves the SRAM pins out. How much of the difference comes from each has not
been measured.

Port budgets and loads
----------------------

A budget is the largest delay outside the block, counted from the mean clock
arrival at the block's registers. The parent's path from its launching
register, or to its capturing register, must fit in it at every corner when
the parent's registers are clocked at that mean arrival. Every minimum delay
is 0. Setup uncertainty is 0.375 ns and hold uncertainty 0.05 ns on both
clocks in every mode.

.. table:: Budgets by mode, from the functional and scan-shift constraints

   =============================  ===  ============  =====================================  ============  ==============
   Ports                          Dir  Clock         Functional                             Shift         Driver or load
   =============================  ===  ============  =====================================  ============  ==============
   ``core_clk``                   in                 11.11 or 12.5 ns period                50 ns period  ``clkbuf_8``
   ``ring_clk``                   in                 50 ns period                           50 ns period  ``clkbuf_8``
   ``hit_valid``, ``hit_data``    in   ``core_clk``  4.5 ns                                 20 ns         ``buf_4``
   ``hit_ready``                  out  ``core_clk``  4.5 ns                                 20 ns         10 fF
   ``cand_ready``                 in   ``core_clk``  6.5 ns                                 20 ns         ``buf_4``
   ``cand_valid``, ``cand_data``  out  ``core_clk``  6.5 ns                                 20 ns         20 fF
   ``ring_in``, ``ring_update``   in   ``ring_clk``  20 ns                                  20 ns         ``buf_4``
   ``ring_out``                   out  ``ring_clk``  20 ns                                  20 ns         10 fF
   ``core_rst_n``                 in   ``core_clk``  asynchronous, 11.11 or 12.5 ns bound   20 ns         ``buf_4``
   ``ring_rst_n``                 in   ``ring_clk``  asynchronous, 50 ns bound              20 ns         ``buf_4``
   ``scan_in[6:0]``               in   ``core_clk``  held at 0                              20 ns         ``buf_4``
   ``scan_in[7]``                 in   ``ring_clk``  held at 0                              20 ns         ``buf_4``
   ``scan_out[6:0]``              out  ``core_clk``  false path                             20 ns         10 fF
   ``scan_out[7]``                out  ``ring_clk``  false path                             20 ns         10 fF
   ``scan_en``, ``scan_mode``     in                 held at 0                              held at 1     ``buf_4``
   =============================  ===  ============  =====================================  ============  ==============

Where the functional figure is given twice, the first is that of the 90 MHz
grade and the second that of releases 1.0 to 1.3. The reset bound is a
maximum delay from the pin to the reset synchronizer with no hold check,
because the reset is released through the synchronizer. In shift the resets bypass their synchronizers and are timed inputs with
recovery and removal checks. ``scan_en`` and ``scan_mode`` are constant in
both modes, so no mode times a change of either (see Scan).

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer on its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Reset
     - Domain
     - Release
     - Cleared and kept
   * - ``core_rst_n``
     - ``core_clk``
     - The core acts from the fourth rising ``core_clk`` edge after the pin
       rises. The pin must stay low for at least three rising edges, because
       the registers that drive the table pins take their reset at the second
       or third edge after it falls.
     - Clears the pipelines, queues, counters and configuration registers,
       enable included, then sweeps every bank for 512 cycles. The table
       contents and the ring node are kept.
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring node acts from the third rising ``ring_clk`` edge after the
       pin rises. The first update must come at least 16 ``ring_clk`` cycles
       after the release to find the handshake idle.
     - Clears the ring segment, request and state. The core's configuration
       and the tables are kept.

After power-up, and after every core reset, the block takes hits only once
the sweep is done and a write of enable = 1 has been sent over the ring. The
order is:

#. Hold ``scan_mode`` and ``scan_en`` low, and run both clocks.
#. Assert both resets, ``core_rst_n`` for at least three ``core_clk`` edges.
#. Release both resets, in either order.
#. Once the core is out of reset and 16 ``ring_clk`` cycles have passed since
   the ring reset was released, write every table word that a hit can
   address, then the threshold and the fit coefficients. After a core reset
   alone the tables are kept and only the registers need writing.
#. Write enable = 1. ``hit_ready`` can rise once the 512-cycle sweep is done.

A table write answered with status 00 was cut off by a core reset and must be
sent again.

Supply
------

``VPWR`` and ``VGND`` are the only supply nets. The SRAM supplies join them
inside the block. The supply pins are the ends of the met5 straps, 21 for each
net on each of the west and east edges (see Pins). The DEF and the abstract
carry two overlapping shapes at each of them, one 3.2 um and one 1.6 um deep
from the die edge, so sign-off counts 84 pin shapes for each net. Sign-off
feeds the grid at every one of these pins and at no other point, because the
configuration sets no feed points of its own. The parent must connect every
pin on both edges, because the drop budget takes each met5 strap as fed from
both ends, and a strap fed from one end drops four times as much at its far
end.

The block's share of the static drop is 3% of the supply on each rail,
measured from its own supply pins. The drop in the parent's grid up to those
pins is not part of it. The specification sets the share at ss, 1.60 V, and
splits its 48 mV by layer.

==================================  ===========
Part of the block's grid            Budget
==================================  ===========
met5 straps                         24 mV
met4 straps and vias to met5        12 mV
met1 rails and vias to met4         12 mV
total per rail                      48 mV
==================================  ===========

.. table:: Power and static drop on the workload at tt, 1.80 V, run ``signoff_closing``

   ======================================  ======================================
   Figure                                  Value
   ======================================  ======================================
   power                                   93.9 mW, about 52 mA at 1.80 V
   static drop, worst rail                 0.65% (11.7 mV)
   ======================================  ======================================

Both figures are at tt, 1.80 V, 25 C, not at the ss corner of the budget.
Sign-off computes the power and the drop at its typical corner only, and the
0.65% is a share of 1.80 V. The 11.7 mV stands against the 48 mV of the
budget, and no drop at ss, 1.60 V has been computed. Both figures are
estimates, with 3 mW counted for each SRAM because the SRAM has no power
view. Current density in the straps and pins is not judged by sign-off and
was not checked.

SRAM timing
-----------

The SRAM has a typical timing view only (``TT_1p8V_25C``). The flow, sign-off
and the hand-off views use it at every corner with its own derates, so every
figure on a path into or out of an SRAM is an estimate.

.. table:: SRAM derates by mode

   ========  =============  =============
   Aging     Early          Late
   ========  =============  =============
   fresh     0.90           1.10
   aged      0.90           1.166
   ========  =============  =============

.. table:: Figures that rest in part on the SRAM view, run ``signoff_closing``

   ===========================================  ================================
   Figure                                       Value
   ===========================================  ================================
   read register ahead of its macro's clock     +0.015 ns least (ff, fresh)
   setup slack, worst of the block              +1.228 ns (``func_aged``, ss)
   hold slack, worst of the block               +0.061 ns (``func_aged``, ff)
   SRAM share of power and drop                 3 mW for each of the ten
   ===========================================  ================================

SRAM read data goes invalid during the precharge after the next rising edge at
the macro's clock pin, and no Liberty arc shows it. Each read register is
therefore clocked no later than its macro, and the project's clock check
measures the margin at every corner on the typical view. The SRAM view also
limits its address and mask pins to 0.04 ns of transition, which no cell meets
at ss, and those pins are held to 0.1 ns instead. Every other pin is held to
0.5 ns on a clock path and 0.75 ns elsewhere (``grade/limits.sdc``). In
``func_aged`` at ss the worst transitions are 0.450 ns at a clock pin and
0.626 ns at a data pin, as given in the timing report by path group of the
run ``signoff_closing``.

The run ``signoff_closing`` also simulated the final netlist with the routed
delays at ss and at ff, against an SRAM model whose read data goes unknown at
the clock edge with no hold time. Every read register that the testbench uses
took its word, and no timing check failed. The simulation has no aged derate
and no on-chip variation (see SRAM read registers in simulation in the own
checks).

No timing path joins a port and an SRAM pin, as the timing graph of the
layout rebuilt on ``28b4822`` shows. The port arcs of the hand-off views
therefore do not rest on the SRAM view, and only the slack inside the block
does.

Scan
----

In the functional modes ``scan_mode`` and ``scan_en`` must be held low and
``scan_in`` should be held low, as the constraints assume. ``scan_out``
carries nothing outside shift.

Every flop is a scan flop. Seven chains run on ``core_clk`` and one on
``ring_clk``, and no chain mixes the clocks. In shift both clocks run at
20 MHz, ``scan_en`` and ``scan_mode`` are high, ``scan_mode`` holds every SRAM
chip select inactive, and the resets reach the flops directly. A bit driven
on ``scan_in[i]`` in cycle *k* appears on ``scan_out[i]`` in cycle *k* + *N*
for a chain of *N* flops. The chain lengths below come from the stitch report
(``build/flow/scan_chains.txt``) of the same rebuild. The run
``signoff_closing`` shifted every chain through the final netlist, with 730
or 731 flops in each ``core_clk`` chain and 102 in the ``ring_clk`` chain.

.. include:: scan_chain_table.inc

Scan mode is entered and left under both resets, so that no table write is
cut off, no register that still holds scan data drives a table pin, and the
ring node does not act on scan data. The order that the testbench checks
(run ``scan_reset``) is:

#. Assert ``core_rst_n`` and ``ring_rst_n``, then raise ``scan_mode``.
#. Shift and capture as the test requires. In scan mode the resets reach the
   flops directly, so a flop with an asynchronous reset shifts only while its
   reset is released.
#. With both resets low, lower ``scan_en`` and give at least two rising
   ``core_clk`` edges with ``scan_en`` low. These edges reset the registers
   that drive the table pins.
#. Lower ``scan_mode``, with both resets still low.
#. Release ``ring_rst_n``, then ``core_rst_n``, and load the block as after
   a core reset. The tables are kept.

The run holds both resets low from before ``scan_mode`` rises until after it
falls, while ``scan_en`` and ``scan_in`` change at random for 600 cycles, and
then reads back every table word that it had loaded. It passed on the RTL
and on the synthesized and final netlists in the run ``signoff_closing``. In
the final netlist the flops without an asynchronous reset, the table pin
registers among them, shift while ``scan_en`` is high. A shift with the resets released followed by a return to
reset, an exit with ``ring_rst_n`` high, and a release of ``core_rst_n``
first have not been tested.

The same run also raises ``scan_mode`` without a shift while the block is out
of reset. A table write sent then is not done, and ``scan_mode`` falls after
two rising ``core_clk`` edges with ``core_rst_n`` low and ``ring_rst_n`` high.

No mode times a change of ``scan_en``, because it is held at 0 in the
functional modes and at 1 in shift. Neither the delay of its buffer tree to
the flops and clock gates nor its arrival ahead of a shift or capture edge is
checked, and no capture mode is timed. The tester must let it settle before
the next clock edge, and the time that this takes has not been measured.

Limits of the block
-------------------

Pacing of short events
~~~~~~~~~~~~~~~~~~~~~~

The block accepts at most one hit every four cycles. An event is scanned for
512 cycles after its last hit, and a word with ``last`` is accepted only once
the scan of the previous event has issued its read of cell 252, so transfers
with ``last`` are at least 516 cycles apart. Events of 129 hits or more
therefore run at one hit every four cycles. A shorter event is paced to one event every
516 cycles. While its ``last`` word waits, ``hit_ready`` stays low and the
receiver must hold the word and absorb the back-pressure.

====================  ========================  ==============================
Event length (hits)   Least cycles per hit      Least spacing of ``last``
====================  ========================  ==============================
129 or more           4                         4 *n* cycles
*n* below 129         516 / *n*                 516 cycles
20                    25.8                      516 cycles
====================  ========================  ==============================

The latency limit of 560 cycles is counted from the transfer of the last hit,
not from its first offer, and the time that a ``last`` word waits at the port
is outside it. With a 512-cycle scan and two halves, events shorter than 129
hits cannot have both one hit every four cycles and 560 cycles from the offer
of their last hit (design review, finding R4). The design presents the first
candidate at most 543 cycles after that transfer. While ``cand_ready`` is low
the output queue, the fit, the peak queue and the next scan stall in turn,
and the next ``last`` word waits for as long as the stall lasts.

.. table:: Rate and latency on the workload, run ``signoff_closing``

   =============================  =====================  =================
   Figure                         Limit                  Result
   =============================  =====================  =================
   sustained rate                 4.0 cycles per hit     4.0
   latency, last hit to word      560 cycles             543
   =============================  =====================  =================

Status
~~~~~~

Release 1.2 is signed off by the run ``release_1_2``: ``make signoff`` and
sign-off's release bars from clean checkouts of the release commit (README).
Its ``core_clk`` insertion at ss, aged, is 2.699 to 3.211 ns, under the
target of 3.5 ns, with 0.512 ns of skew, and no clock pin exceeds 0.5 ns of
transition at any corner (0.419 ns at ss, ``make check-transition``). The
parent balances its registers that talk to the block to the insertion given
in Clocks. The figures below this paragraph are those of releases 1.0 and
1.1.

Release 1.1 is signed off by the run ``signoff_release_1_1``: ``make
signoff`` and sign-off's release bars from clean clones of the release commit
both ended ``SIGNOFF PASS``, with 30 sign-off checks passed, the frozen check
of the ECO against the rebuilt release-1.0 layout among them. The lock had
nothing to compare in the clean clones. Release 1.0, rebuilt from this
repository with its final DEF identical, signs off under its own
configuration. Release 1.0 itself was signed off by the run
``signoff_closing`` with 29 checks passed.

The project's own clock check fails only on the ``core_clk`` insertion at ss.
In release 1.1 it is 3.33 to 3.84 ns aged (3.15 to 3.64 ns fresh), against
the target of 3.5 ns, while the skew of 0.514 ns meets its 0.6 ns target.
Sign-off does not check this target, and the verdict does not depend on it.
The target is missed and stays open, listed in the open items of the
sign-off configuration as ``clock_insertion``. An attempt to shorten the tree
(run record ``cts_sram_branches``) was not adopted. The parent must therefore
balance its registers that talk to the block to the insertion given in
Clocks, up to 3.84 ns at ss, aged, and not to 3.5 ns.
