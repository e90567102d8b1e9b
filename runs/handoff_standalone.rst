handoff_standalone
==================

The hand-off views were rebuilt on ``06c88c1`` from the routed layout of
release 1.0 in ``build/flow``, held by make's ``-o`` so that the layout was
not rebuilt, with the shipped constraints resolved and the derates scaled into
the timing views. ``make handoff``, ``make handoff-check-fault``, ``make
handoff-sdc-fault`` and ``make handoff-arc-fault`` ran at ``THREADS=4``, and
their log excerpts stand in tools/ under the run's name.

Constraints
-----------

The shipped SDC files of 1.0 sourced sign-off's ``sdc.tcl`` by its absolute
path and called ``at_mean_arrival`` for every port budget, so a parent needed
that file at that path. They now name the register that ``at_mean_arrival``
takes on the routed block with ss, tt and ff loaded, and read nothing outside
the hand-off folder.

::

   resolved core_clk: u_peak.older_row[0]$_DFF_P_/CLK, mean 3.302 1.806 1.213 ns at ss tt ff
   resolved ring_clk: u_ring.segment[0]$_DFF_PN0_/CLK, mean 2.341 1.310 0.869 ns at ss tt ff
   check budgets_func: core_clk from gen_bank[4].u_bank.scan_target[2]$_DFF_P_/CLK by at_mean_arrival at ss, u_peak.older_row[0]$_DFF_P_/CLK shipped

With ss loaded alone, as in sign-off, ``at_mean_arrival`` takes another
``core_clk`` register, and the port slacks move by 3.3 and 7.1 ps. Path
groups and the ``ring_clk`` ports do not move.

Timing views
------------

The timing model writer leaves the derates out of the clock-to-output and
clock tree arcs. Written after four derate settings in one session, the views
differ only in their check and pulse-width groups, while the routed block's
late arrival at ``hit_ready`` went from 4.676 ns with no derate to 9.267 ns
with a late cell derate of 2.0. The written delay tables are now scaled by
the mode's cell derates.

.. table:: ``core_clk`` to ``hit_ready`` at ss, aged, late, 10 fF, zero clock transition

   ====================  ==========  ==========  ===========
   View                  View        Block       Difference
   ====================  ==========  ==========  ===========
   as written (1.0)      4.680 ns    5.199 ns    -519.0 ps
   scaled                5.209 ns    5.199 ns    +9.9 ps
   ====================  ==========  ==========  ===========

The first row is the bad input of ``make handoff-arc-fault``, whose
``hit_ready`` arcs are divided by the derates again. Every arc compared is
within 9.9 ps, against a limit of 20 ps (integration notes, Derates in the
timing views).

Results
-------

``make handoff`` passed all 24 read-back sets and listed 21 files. Each of the
three bad-input targets saw its check fail with the expected line.

Not checked: the clock tree arcs against the routed block, the views at a
clock transition other than zero, the shipped constraints at tt, ff or fresh
against the real ones, and the choice of register by sign-off's own timer,
which differs from the router's by up to 41 ps in the mean arrival at tt and
ff. The hand-off run at ``THREADS=8`` and ``FLOW_BUILD=build/eco`` was not
made.
