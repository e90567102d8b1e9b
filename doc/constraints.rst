Honeybee-TRK constraints
========================

``trk_top`` has two clocks, ``core_clk`` for everything but the ring node and
``ring_clk`` for the ring node, which meet only at the ring handshake. It is
timed in a functional mode and a scan-shift mode, each with fresh and aged
derates, from two SDC files: ``constraints/func.sdc`` and
``constraints/shift.sdc``. The derates, the transition and fanout limits, the
clock trunk widths and run-time copies of the SRAM views are generated at build
time from the installed PDK by the grade step (``make grade``), which writes
them to ``build/grade``. Every SDC reads its derates and limits from there.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 18 16

   * - Mode
     - Constraints
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``, ``scan_mode``
     - ``AGING``
   * - ``func_aged``
     - ``constraints/func.sdc``
     - 12.5 ns, 11.11 ns in the 90 MHz grade
     - 50 ns
     - 0, 0
     - ``aged``
   * - ``func_fresh``
     - ``constraints/func.sdc``
     - 12.5 ns, 11.11 ns in the 90 MHz grade
     - 50 ns
     - 0, 0
     - ``fresh``
   * - ``shift_aged``
     - ``constraints/shift.sdc``
     - 50 ns
     - 50 ns
     - 1, 1
     - ``aged``
   * - ``shift_fresh``
     - ``constraints/shift.sdc``
     - 50 ns
     - 50 ns
     - 1, 1
     - ``fresh``

``func_aged`` is the main mode. ``AGING`` may be set as a Tcl or an
environment variable. Sign-off sets it for each mode, and without it the SDC
reads the aged derates, which is what the flow times. Any other value stops
the SDC with an error.

Clocks
------

Both clocks are created on their ports and are asynchronous to each other.
Setup uncertainty is 0.375 ns and hold uncertainty 0.05 ns on both, in every
mode. The clocks are propagated once ``::clock_tree_built`` is set.

The functional period of ``core_clk`` (``core_period``) is 12.5 ns (80 MHz)
in releases 1.0 to 1.3 and 11.11 ns (90 MHz) in the 90 MHz grade, release
1.4. It is set once, as make's ``CORE_PERIOD``, which the release selects
(``FLOW_RELEASE`` in ``flow/speed_grade.mk``). Each SDC file sets
``core_period`` in one line, at 12.5 ns, and the crossing and reset bounds
use it. For the grade, ``flow/resolve_period.py`` writes copies of
both files with that line resolved to ``build/g90/constraints``, which the
flow, synthesis and sign-off read. The same ``CORE_PERIOD`` reaches the
grade's design file that sign-off's bench reads, the SRAM read simulation and
the count-ceiling run. The shipped constraints are written from the resolved
copies, and the hand-off check compares their period and bounds with the
period of the shipped limits. The grade runs at 11.11 ns rather than
11.111 ns because the testbench keeps time in picoseconds and builds the
clock from half the period, which must be a whole number of picoseconds.

Port budgets count from the mean clock arrival at the registers, through
sign-off's helper (``at_mean_arrival``). Before the clock tree the helper
gives the clock alone. The flow therefore reads the SDC again after the tree
with ``::clock_tree_built`` set to 1, and the budgets then count from the
register nearest the mean arrival at every corner. All drivers, loads and case
analysis come ahead of the port delays, because the mean arrival is measured
with them.

Ports
-----

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and the clocks by
``sky130_fd_sc_hd__clkbuf_8``. Every output is loaded with 0.010 pF, and the
candidate outputs with 0.020 pF. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``hit_valid``, ``hit_data``, ``hit_ready``
     - ``core_clk``
     - 4.5 ns
     - 20 ns
   * - ``cand_valid``, ``cand_data``, ``cand_ready``
     - ``core_clk``
     - 6.5 ns
     - 20 ns
   * - ``ring_in``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - 20 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - held at 0, 20 ns and false path
     - 20 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - held at 0, 20 ns and false path
     - 20 ns
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, bound of 12.5 ns (11.11 ns in the grade)
     - 20 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous, 50 ns bound
     - 20 ns
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     - held at 1

In shift, ``scan_mode`` passes each reset straight to the flops of its domain,
and the tester drives the resets as timed inputs with their recovery and
removal checks.

``scan_en`` and ``scan_mode`` are constants in every mode, so no mode times a
change of either. For ``scan_en`` this leaves out the delay of its buffer tree
to the scan enables of the flops and the test enables of the clock gates, and
its arrival ahead of the first shift edge or of a capture edge. No capture
mode is timed, and the 20 ns shift budget of the other ports does not apply
to ``scan_en``.

Exceptions
----------

Every exception has its reason in a comment beside it in the SDC. No multicycle
path is used, and no false path lies inside one clock.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` and ``scan_mode`` at 0
     - functional
     - Functional data enters every scan flop, the reset synchronizers drive
       the resets and the SRAM chip selects are free.
   * - ``scan_in`` at 0
     - functional
     - It reaches only the scan input of the first flop of each chain, which
       ``scan_en`` = 0 ignores.
   * - false path to ``scan_out``
     - functional
     - Only the tester reads it, in shift. It carries nothing in functional
       mode. The output keeps its shift budget, because a false path cuts
       only a path that has an output delay.
   * - ``scan_en`` and ``scan_mode`` at 1
     - shift
     - Every chain shifts and every clock gate is open. The resets reach the
       flops directly, and every SRAM chip select is held off.
   * - maximum delay from ``core_rst_n`` (12.5 ns, or 11.11 ns in the
       90 MHz grade), no hold
     - functional
     - Asserted asynchronously and released through the core reset
       synchronizer.
   * - maximum delay from ``ring_rst_n`` (50 ns), no hold
     - functional
     - Asserted asynchronously and released through the ring reset
       synchronizer.
   * - maximum delay of one ``core_clk`` period each way between
       ``core_clk`` and ``ring_clk`` (12.5 ns, or 11.11 ns in the 90 MHz
       grade), no hold
     - all
     - The clocks are asynchronous, and only the handshake crosses between
       them.

The handshake crosses as request and acknowledge, each through a two-flop
synchronizer, and as the command register (``ring_clk``) and the read-data
register and done mark (``core_clk``), which stay unchanged while the handshake that
qualifies them passes. The core uses a command only after the synchronized
request has moved its handshake state machine, at least three ``core_clk``
edges after the request reaches the synchronizer. The ring loads a read word
only when the handshake is idle again, after the acknowledge has passed its
synchronizer. One ``core_clk`` period therefore bounds every crossing path with
margin, and it keeps the synchronizer inputs short. The bounds ignore clock
latency, since the two trees share nothing. Clock groups and full false paths
are not used, because they would leave the crossings unbounded.

The sign-off configuration lists the same crossings for its structural check:
request and acknowledge as synchronizers, the command and read-data registers
and the done mark as qualified by them, and both resets as reset
synchronizers in the functional modes. The raw core reset reaches nothing but
its synchronizer, because the registers that drive the table pins are reset
at clock edges from the synchronizer's third register. In the shift modes the resets bypass their synchronizers and are listed
with that reason.

The bound on a reset is one period of its own clock. The zero input delay
that each reset carries in functional mode only gives it a clock, so that
``check_setup`` finds no unclocked input.

Endpoints under the exceptions
------------------------------

Sign-off records the figure ``excepted_endpoints``, which counts for every
path exception (``set_false_path``, ``set_multicycle_path``, ``set_max_delay``
and ``set_min_delay``) the endpoints it covers in each mode that reads it, and
sums them over the four modes. An endpoint under two exceptions counts twice,
and case analysis is not counted. ``make exception-endpoints`` repeats the
count on a layout and fails unless its total equals the recorded figure.

The constraints of each mode are read with the path exceptions held back and
case analysis applied. For each exception the timer then lists the endpoints
of the paths that it names: maximum paths for a maximum delay or a ``-setup``
exception, minimum paths for a minimum delay or a ``-hold`` exception, and
both for a plain false path. Sign-off counts one more kind of pin for an
exception given by ``-from`` alone. Where a case-analysis constant turns off
the arc of a cell in the fan-out, the search stops at that cell's input, and
the pin counts although no path ends there. In every release these are the
``A1`` pins of the reset muxes, whose select is ``scan_mode``, held at 0 in
the functional modes. The table lists them as held. The count of every line
agrees with sign-off's on the layouts of the three releases.

.. include:: exception_endpoints.inc

The figure rose by 388 from release 1.0 to release 1.1, and the ECO accounts
for all of it:

* The 48 new registers of ``u_config`` (``sector_mask``, 16 bits, and
  ``masked_hits``, 32 bits) load from the ring's command registers, so their
  ``D`` pins end paths from ``ring_clk`` to ``core_clk``. Each is under
  the maximum delay and the hold false path of that crossing, in all four
  modes: 48 x 2 x 4 = 384.
* The ECO gave the new flops a reset mux of their own (``eco_41``) beside the
  first one (``_0962_``). Its ``A1`` pin is held under both exceptions of
  ``core_rst_n`` in both functional modes: 1 x 2 x 2 = 4.

The new crossing endpoints are qualified by the ring handshake like the
other registers that the command writes.

Release 1.2 synthesizes the RTL of release 1.1 afresh and counts 1,544: the
crossing endpoints of release 1.1, with one reset mux as in release 1.0,
because synthesis gives the new flops no mux of their own. Sign-off's
exceptions check gave the same 1,544 in run ``signoff_release_1_2``.

Derates
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Early / late
     - Fresh
     - Aged
   * - Cells
     - 0.95 / 1.05
     - 0.95 / 1.113
   * - Nets
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 0.90 / 1.10
     - 0.90 / 1.166

The 5% OCV derate applies to cells and nets, early and late. End of life adds
6% to the late cell delay, so the aged late derate is 1.05 x 1.06 = 1.113.
Nets do not age. The SRAM has a typical timing view only, so it is derated by
10% both ways, and its aged late derate is 1.10 x 1.06 = 1.166. The SRAM
derate is set with ``set_timing_derate -cell_delay`` on its library cell,
which takes precedence over the derate of the whole design. Figures on SRAM
paths are estimates at the slow and fast corners.

Budget at 11.11 ns
------------------

The bank loop sets the clock in the grade as in the earlier releases. Its
budget at ss, aged, is derived as in the specification (section Timing
budget), with the same uncertainty, skew limit, derates and SRAM setup:

==========================================  ==========  ==========
Item                                        12.5 ns     11.11 ns
==========================================  ==========  ==========
period                                      12.50       11.11
setup uncertainty                           -0.375      -0.375
clock skew (limit)                          -0.60       -0.60
clock OCV, 5% on the uncommon path (about)  -0.30       -0.30
SRAM ``din0`` setup (0.103 x 1.166)         -0.12       -0.12
left for cells and wires                    11.1        9.7
the same before the 1.113 derate            10.0        8.7
==========================================  ==========  ==========

The late derate of 1.113 is the 5% OCV times the 6% end-of-life derate. At
the skew aim of 0.55 ns the grade leaves 9.77 ns, or 8.77 ns nominal. The
bank loop, planned at about 6 ns nominal, keeps about 2.7 ns. Every
full-cycle path loses 1.39 ns against release 1.3, and a path out of the
SRAMs, which has half a period, loses 0.695 ns.

Limits and SRAM views
---------------------

The maximum transition is 0.75 ns on data nets and 0.5 ns on clock nets, and
the maximum fanout is 16. The grade step takes 0.75 ns and 16 from the locked
limits. Each limit must be at or below every pin limit and every default of
the three cell libraries (ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80). The
tightest of these is 1.0 ns on the ``conb_1`` outputs, and the libraries set no
fanout limit.

The SRAM view keeps its own limits (0.5 ns of transition and a fanout of 4 by
default), with one exception. It limits its address and mask pins (``addr0``,
``addr1`` and ``wmask0``) to 0.04 ns, the end of its tables, which no cell of
the library meets at ss (see the specification, section Timing budget). The
run-time copy of the view holds those pins to 0.1 ns instead, which a driver
placed beside the macro meets. The limit stands in the view because an SDC
transition limit cannot name a pin in the timer. Sign-off lists
the pins as macro pins with this reason and holds them to the SDC's data
limit. The 0.1 ns must stay at or below the view's own default.

The PDK's SRAM LEF carries no antenna figures, so the router cannot see the
gates behind its pins. The run-time copy adds ``ANTENNAGATEAREA 0.06`` to each
of its 59 input pins, and the flow repairs against it.

Trunk rule
----------

Clock trunks run on met4 and met5 at twice the minimum width of the technology
LEF: 0.6 um on met4 (minimum 0.3 um) and 3.2 um on met5 (minimum 1.6 um). The
grade step writes these widths to ``build/grade/trunk.tcl`` (``trunk_width``
and ``trunk_minimum_width``, by layer) for the clock tree script and the trunk
check. The flow platform's copy of the technology LEF must give the same
minimum widths.

Grade step
----------

``make grade`` runs ``grade/grade.tcl`` and writes:

=====================================================  =================================
File                                                   Contents
=====================================================  =================================
``derate_aged.sdc``, ``derate_fresh.sdc``              derates of each mode kind
``limits.sdc``                                         transition and fanout limits
``trunk.tcl``                                          trunk widths by layer
``sky130_sram_2kbyte_1rw1r_32x512_8.lef``              SRAM LEF with antenna gate area
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib``  SRAM view with the 0.1 ns pin limit
=====================================================  =================================

The step exits non-zero with a message naming the value and the PDK's limit
if a limit is looser than the PDK's, a derate is under 5% (10% on the SRAM), a
trunk is narrower than the minimum, a library is in units other than ns and pF,
or a file is missing. It compares the SRAM copy with the PDK's view and fails
if any other limit has changed. The files are written to a staging folder that
replaces ``build/grade`` only when every check has passed.
``tests/faults/grade_loose_clock_transition.patch`` asks for a 1.6 ns clock
limit, and the step then fails.

Tools
-----

Sign-off reads each SDC from the project's root in one session for each mode
and corner. Synthesis must be allowed to read ``/opt/signoff`` (the helper)
and ``build/grade``. The router reads the build's ``func.sdc``
(``constraints/func.sdc``, or the grade's resolved copy) before the clock
tree and again after it, as described under Clocks.

Status
------

Both files were read against the synthesized netlist of the RTL (COLUMNS = 8,
about 15,000 cells before scan and layout) with the slow cell library and the
run-time SRAM view. In the timer, the router and synthesis no name was left
unmatched, and ``check_setup`` was clean in all four modes. The router also
read each file again with ``::clock_tree_built`` set. With the scan outputs
driven from flops, as the chains will drive them, sign-off's early run passes
its ``sdc``, ``constrained`` and ``exceptions`` checks in all four modes at all
three corners. On the netlist without chains the false path to ``scan_out``
matches no path, so the early run belongs after the chains are stitched. The
``crossings`` check passes on the same netlist with a bare floorplan. Slack,
clocks and electrical checks need a routed layout and have not been run.
