Honeybee-TRK design review
==========================

The plan was reviewed against the requirements before design work started. The
review worked concrete cases through the plan step by step (full-rate traffic,
event boundaries, resets and mode changes, the floorplan, clock and power plans
and the timing budgets) and kept only faults that a failing case could show.
The plan was then changed as the table states, and the specification and the
interface reference describe the changed plan.

Tests are named as the testbench runs them (``+test=NAME``). Runs are named
as in the table of runs under ``runs/``. Where a finding is only partly
covered, the row says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With one fill half per edge, the last update of one event and the first
       read of the next fall on one edge at a back-to-back boundary, and one
       lands in the wrong half. The first scan read of an event can also meet
       the last clear of the one before.
     - Every update carries its half as address bit 8. Forwarding compares all
       9 bits, and the clear address is the scan address, half included,
       two edges later.
     - ``boundary``, and the assertion in ``trk_accum_bank`` that a write's
       half equals its update's half.
   * - R2
     - serious
     - Released too early, a word with ``last`` lets the next fill of a half
       start before that half's last clear, so an old count leaks into the new
       event or a new hit is cleared. Two release rules were given, and the
       looser allowed 16 cycles of overlap.
     - One release rule by cycle (read of cell 252 at or before T-1), which
       puts transfers with ``last`` at least 516 cycles apart.
     - ``boundary`` and ``short_events``, with hits on cells 248 to 255 at
       every boundary and the scoreboard against the reference model.
   * - R3
     - serious
     - The last hit was accepted and then held inside ``trk_input``, because a
       registered ready cannot fall in the cycle that a ``last`` word appears
       (948 cycles from acceptance to candidate for a short event after a long
       one).
     - ``hit_ready`` for phase 3 is decided from the word presented in phase 2
       and the release rule, so a ``last`` word is refused at the port.
     - Latency check in every bench run, and the latency figure of
       ``workload``.
   * - R4
     - serious
     - Events shorter than 129 hits cannot have one hit every four cycles and
       560 cycles from the offer of the last hit, with a 512-cycle scan and
       two halves. This follows from the requirements.
     - Latency is counted from the transfer of the last hit. The full rate is
       stated for events of 129 hits or more, shorter events are paced and the
       receiver absorbs the back-pressure.
     - ``workload`` (cycles per hit and latency figures) and
       ``short_events``.
   * - R5
     - serious
     - A read answered into a segment that shifts on every ``ring_clk`` edge
       lands two to four bit positions late, by the phase between the clocks.
     - The update copies the segment into a command register, and the read is
       answered at the next update with a status code.
     - ``readback``, table words written and read at shifting phases between
       the clocks.
   * - R6
     - serious
     - A reset of one domain during a command in flight clears the command or
       read word that the other domain is taking (zeros written to table
       address 0, or a read returning 0).
     - The command and read-data registers have no reset. Only the request,
       acknowledge and state registers are reset.
     - ``core_reset`` and ``ring_reset``, each with a read-back of the entry
       concerned.
   * - R7
     - serious
     - A core reset alone clears the threshold and the fit coefficients and
       reopens ``hit_ready``, so false candidates are sent against a threshold
       of 0.
     - An enable bit, cleared by a core reset and set over the ring, holds
       ``hit_ready`` low.
     - ``core_reset``: reset in mid-traffic, a hit offered in the first cycle
       after the reset ends, no transfer until enable is written.
   * - R8
     - serious
     - SRAM read data goes invalid in the precharge after the next rising edge
       at the macro's clock pin, which no Liberty arc shows, so a read register
       clocked late captures invalid data.
     - Each read register is on its macro's clock leaf and never clocked later
       than the macro's pin.
     - The clock check (``make check-clocks``) on the routed layout at every
       corner, fresh and aged: the macro's pin later than each read register
       by the register's hold time and the hold uncertainty, least margin
       +0.015 ns at ff, fresh (run ``signoff_closing``, an estimate on the
       typical-only SRAM view). The gate-level run
       ``make sram-read-sim`` of the final netlist with the routed layout's
       delays at ss and ff, against an SRAM model whose read data is unknown
       from the clock edge with no hold time: bench run ``readback`` passes at
       both corners, and fails with one bank read register clocked 1 ns late
       (run ``function_survivors``). The derates are not in that run.
   * - R9
     - serious
     - Cell sums of count, x and x times wire give one word for a track on
       wires 0 to 7 and on wires 8 to 15, and the curvature correction came
       out about four times too small.
     - The cell holds count, sum of x and sum of (wire - 8). The curvature
       correction comes from the counts of the neighbouring columns.
     - The reference model's self-test (``trk_model_test``, fit across cells
       and columns), and every bench run that compares candidates with the
       model (``workload``, ``many_peaks``, ``random``).
   * - R10
     - serious
     - A spine fed from its west end puts 0.9 ns between its first and last
       taps, and 2.75 mm of met5 on one buffer gives 0.48 to 0.58 ns of
       transition.
     - The spine is fed at its middle by an unloaded trunk and split east and
       west. Skew is budgeted by stage and leaves are built to 0.23 ns.
     - The clock check on the routed layout at every corner, fresh and aged
       (run ``signoff_fresh_balance``): skew 0.545 ns at ss, aged, and clock
       transition 0.448 ns, both within limit, but insertion 3.33 to 3.88 ns
       against 3.5 ns, which stays open.
   * - R11
     - serious
     - The SRAM view limits address and mask pins to 0.04 ns of transition,
       which no cell meets at ss, and the rule never to be looser than the PDK
       would stop the build.
     - Those pins are listed with their reason and held to about 0.1 ns with
       drivers beside them, the one written exception in the grade script.
     - The grade script's fault test
       (``tests/faults/grade_loose_clock_transition.patch``, which must make it
       fail), and sign-off's electrical check, which passes with the 220 listed
       SRAM pins held to the constraints' limits (run ``signoff_first_pass``
       and later). The 0.1 ns limit stands in the run-time SRAM view, because
       the timer takes no transition limit on a pin.
   * - R12
     - serious
     - Leaving scan mode, or entering reset, in the middle of a table write
       lets flops that still hold scan data write one table word.
     - The table chip selects are inactive while ``scan_mode`` is high. The
       registers that drive them are reset at clock edges (finding S2), and
       scan mode is left under reset after two ``core_clk`` edges with
       ``scan_en`` low.
     - ``scan_reset``: random shifting with a table write in flight, scan
       mode left under reset, every table word read back over the ring.
   * - R13
     - minor
     - A signed 6-bit offset from the sector's first cell reaches two sectors
       in one direction only.
     - The offset counts from the sector's middle cell, and the table
       generator fails on an entry out of range.
     - The table generator refuses the geometry of
       ``tests/cases/geometry_out_of_range.json`` (smallest track radius
       36 cm).
   * - R14
     - minor
     - The SRAM ``clk1`` pins are on met4, out of reach of local trees on met1
       to met3. The loop budget left out skew and clock OCV, and a ripple
       adder would take 13 ns.
     - Local trees use met1 to met4, the budget is restated with skew and OCV
       (10.0 ns nominal), and the loop uses a prefix adder.
     - Routed and extracted setup at ss, aged, positive in every mode (run
       ``signoff_first_pass``: +1.074 ns worst over the block, and the bank
       loop is not among the worst paths).

Two smaller points were settled in the same review. A scan starts only when
the peak queue can take a whole event and then runs to its end, so the reads in
flight always have room (``backpressure``). A ring update that comes too
early gets status 11 and its command is dropped (``table_writes``).

Second review
-------------

A second review of the plan worked four more cases through it. Each held for
the plan as first written. The design had already settled two of them, and
the other two were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - The plan lets the scan stop before any read. A ``last`` released when
       the previous scan reads cell 252 relies on that scan's later clear
       times. If the scan stopped before cell 252 with the queues full, the
       first hits of the event after next, which fills the same half, would
       be counted in the old event and cleared.
     - Already settled in the specification: a scan starts only when the
       peak queue can take a whole event, and then never stops. The
       specification's release rule now says that it relies on this.
     - ``stall_release`` (run with ``backpressure``): full-rate events of
       eight peaks or more, first hits on cells 248 to 255, ``cand_ready``
       held low from chosen points of the scan before, scored against the
       model; and the assertion in ``trk_accum_bank`` that no fill update
       touches a half between the read of its cell 0 and the clear of its
       cell 255.
   * - S2
     - serious
     - The raw core reset cleared the table address and select registers
       asynchronously and held the selects off through logic. A reset that
       falls just before a clock edge changes the table pins inside the
       macro's setup and hold window, and a kept table word can be lost.
     - The registers that drive the table pins, and the phase, input and
       handshake registers behind them, are reset synchronously from a third
       register of the core reset synchronizer. The raw reset now reaches
       only the synchronizer.
     - The assertion in ``trk_lookup`` that the table pins seen at a falling
       edge still stand at the next rising edge, with core resets asserted
       0.6 of a period after an edge in ``core_reset`` and
       ``handshake_reset``; sign-off's crossing check, which no longer lists
       a path from the raw reset to a chip select; and the fault
       ``table_phase_async_reset``. The assertion runs on the RTL only.
   * - S3
     - serious
     - A core reset after the core has executed ``enable = 1`` but before the
       ring has seen the acknowledge leaves the ring's request high. The core
       executed it again after the reset and opened ``hit_ready`` with the
       thresholds and coefficients at their reset values.
     - A request that is high in the core's first cycle out of reset is
       acknowledged without execution, and the ring answers that command
       with status 00. ``hit_ready`` opens only after an enable write sent
       after the reset.
     - ``handshake_reset`` (run with ``core_reset``): 68 cases of an enable
       write, a threshold write, a table write and a table read, with the
       core reset 0 to 38 core edges after the update, then the answer, the
       registers, the table word and hits offered after the sweep.
       ``acknowledge_reset`` (same run): a threshold write and a table read,
       each with the core reset 2, 25 and 48 ns after the ring edge at which
       the node takes the acknowledge, must answer 01 or 10.
   * - S4
     - serious
     - The plan names a maximum rule but not what equal neighbours do. Two
       equal counts in neighbouring cells give no peak under a strict rule and
       two under a loose one.
     - Already settled in the specification: preceding neighbours must be
       strictly lower and following ones lower or equal, with the cell index
       taken modulo 256. The specification now states what the rule does on
       plateaus.
     - ``make model-test`` (``tb/trk_model_test.sv``, hand-computed ties side
       by side, diagonal, anti-diagonal, 2 by 2 and a V of three cells), and
       ``many_peaks`` with the same shapes, ties across cells 255 and 0 and
       a column of equal counts all round, through the RTL.

Sector mask review
------------------

Release 1.1 answers one change request: a sector mask that drops a dead or
noisy chamber sector without a new layout, a count of the hits it drops, the
change made as a functional ECO on the routed release-1.0 layout with spare
cells, and hand-off views that stand alone. This change request is the reason
for the only change of the RTL after its freeze for release 1.0. Its review
worked operation, limits, mode changes and the ECO plan through the change as
first described and found five faults. Each was fixed in the specification,
the RTL or the ECO plan before the tests and runs below were made.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - An event of masked hits only, or any event with all 16 sectors
       masked, was said to give no candidate, while every event whose last
       hit is transferred gives at least one word (found = 0 without a
       peak).
     - Such an event gives exactly one word with found = 0, its tag and
       last = 1, at the usual latency of that word.
     - ``mask_single``: one-hit events in masked sectors, each answered by
       the found = 0 word at T + 543. ``mask_all``: all 16 sectors masked
       over seven events of 1 to 140 hits, one word for each event, no
       track, every latency checked, and 4.0 cycles per hit.
   * - C2
     - serious
     - Read as one register loaded at an event's first hit, "the mask in
       force for an event" lets the first hit of event N+1 load it while
       the last hit of N is still in the lookup pipeline, so N is partly
       masked.
     - Each hit is judged once at its transfer edge, the first hit of an
       event against ``sector_mask`` and the later ones against the mask
       latched then, and the decision travels with the hit.
     - ``mask_switch``: six back-to-back events of 130 hits whose first and
       last hits, and the cells at the threshold, are in sector 6, with the
       mask of sector 6 written in the middle of each, so that every second
       event is masked whole. The fault ``sector_mask_not_latched`` fails
       it.
   * - C3
     - serious
     - A 16-bit saturating count of masked hits reaches its ceiling in
       52 ms for one noisy sector, and only a core reset would clear it.
     - ``masked_hits`` has 32 bits and holds at its ceiling. A ring write to
       its address clears it, and a hit counted at the edge of the clear
       is counted after it.
     - ``mask_count``: the count read and cleared while every hit is
       masked, with clears at four phases of the ring clock against the
       core clock, then 8,200 masked hits after a clear, and the fault
       ``count_clear_drops_hit``. The ceiling is reached from a preset in
       the own simulation ``make count-ceiling``, because the sign-off bench
       may not reach into the design.
   * - C4
     - serious
     - A frozen-placement ECO on the release-1.0 database cannot place new
       cells, since fill takes the free sites. Sign-off's frozen check fails
       on removed fill, swept gates, resized and moved cells and new clock
       cells that the plan does not except, and spares with tied inputs are
       swept as dead logic.
     - Fill is removed first and placed again last. Spares are inserted
       after the sweep and kept from it. Every changed start cell is listed
       under the frozen exceptions, by name or pattern, with its reason.
     - ``signoff run`` with ``[frozen]`` against the rebuilt release-1.0
       final DEF, keeping ports, pins, pin order, outline, placement and
       clock tree, in run ``signoff_release_1_1``, with its figures
       cells_added, cells_removed, cells_resized, cells_moved and
       nets_rerouted (README, release 1.1). ``make spare-table-fault`` shows
       the spare table refusing a layout without spares.
   * - C5
     - serious
     - New flops copied from synthesis are not scan flops, sit on no chain,
       and their clock pins reach no leaf of the frozen tree, so they would
       be clocked 3.3 to 3.9 ns early on the port net. Equivalence in
       functional mode and the old scan-shift run would not see it.
     - The ECO swaps the new flops to scan flops, links each into the
       nearest ``core_clk`` chain, regenerates the scan chain table, and
       hooks each clock pin to a nearby leaf, or to a copy of a leaf driver
       with its balance cell, within the clock transition limit.
     - ``make scan-sim`` on the ECO netlist with its chain file (all eight
       chains, the 66 new flops in chain 0), and the clocks check of
       sign-off and ``make check-clocks`` over every register, the new ones
       included, in run ``signoff_release_1_1``.

Clock distribution review
-------------------------

Release 1.2 is a new layout of the release-1.1 RTL whose ``core_clk``
distribution was redesigned for the insertion cap of 3.5 ns at ss, aged.
The RTL and the testbench are those of release 1.1. The plan was reviewed
once before design work, against its budgets, at corners and mode changes,
and in the flow and release lineage, and five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - A reserve of 0.2 ns for routing is less than the gap already seen:
       the global route's clock delays differ from the extracted ones by up
       to 0.3 ns, and balance cells move about 0.1 ns once routed.
     - The latest pin is aimed at 3.1 ns at the clock tree stage, on the
       global route, and the route stage balances again on extracted
       wiring, below a ceiling of 3.35 ns. The tree is adopted only on its
       routed and extracted figure.
     - The clock check at the clock tree stage and on the routed,
       extracted layout, both against the budget in run record
       ``cts_release_1_2``, and ``make check-clocks`` in run
       ``signoff_release_1_2``.
   * - D2
     - serious
     - The bound counted only trunk wire, two leaf levels and the SRAM pin,
       while the gated leaves and far register taps, fed over 300 to 900 um
       of single-width wire from roots on the trunk lines, had become the
       latest loads.
     - A stage budget by kind of far load at its real position, from the
       measured stages of release 1.1, with a lever for each: every load
       joins a trunk line through a short branch, gates are moved to their
       registers and drive their leaves, and no single-width wire runs
       further than a branch.
     - The budget table in the clock tree reference, written before the
       first run, and the stage figures by kind of load in run record
       ``cts_release_1_2``.
   * - D3
     - serious
     - Clocking the read registers from an earlier branch than their macro
       pin leaves the pin's path below the branch unshared, and a check of
       late against late arrivals overstates the read margin by 0.05 to
       0.07 ns at ff.
     - Each port's read registers and macro pin hang on one SRAM root, and
       the pin's lead is made below it. The clock check compares the pin's
       early arrival with the register's late arrival, with credit only for
       the shared path, and names the common point.
     - ``make check-clocks`` at every corner, fresh and aged, and its bad
       input ``check-clocks-branch-fault``, and ``make sram-read-sim`` at ss
       and ff, in run ``signoff_release_1_2``.
   * - D4
     - serious
     - Turning macros so that their clock pins face the trunk breaks the
       floorplan's orientation rules and lengthens the bank loop, and moving
       the east banks inward narrows the spine.
     - Macro columns and orientations stay, and the footprint of release
       1.1 (outline, ports, pins, pin order) is kept.
     - ``make check-floorplan`` and ``make check-footprint`` on the
       release-1.2 layout, and sign-off's ``[frozen]`` check against the
       rebuilt release-1.1 DEF, in run ``signoff_release_1_2``.
   * - D5
     - serious
     - Any change of the flow's clock tree, settings, floorplan or spares
       changes the rebuilt release-1.0 DEF and breaks the rebuild of
       release 1.1, which had no checksum of its own.
     - Release 1.1's final DEF checksum was taken from a clean build of its
       release commit before the flow changed. ``FLOW_RELEASE=1.0`` keeps
       the flow of releases 1.0 and 1.1, each change for release 1.2 is
       made under ``FLOW_RELEASE=1.2`` or under a setting that is empty for
       1.0, and 1.1 has a configuration of its own.
     - ``make base-1.0-check`` and ``make base-1.1-check`` with their DEF
       checksums, and ``make signoff-1.0`` and ``make signoff-1.1``, in run
       ``signoff_release_1_2``.

Review of the release-1.2 layout
--------------------------------

The first release-1.2 layout (commit ``6a40fbc``, run
``signoff_release_1_2``) was read once, with its run records, pictures and
open items, for what kept it from being declared.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The hub's input (``clk_trunk_feed_repeater_2/A``) saw 0.583 ns of
       transition at ss against the 0.5 ns limit on clock nets, at the end
       of one feed segment of 1,790 um. The first try of a repeater at
       900 um did not converge in detailed routing.
     - The longest trunk segment, from sign-off's extraction at ss with an
       aim of 0.45 ns at the far pin, is derived in the clock tree
       reference (Trunk segments) and applied to the feed and the lines:
       the feed runs in two segments and ends at the line drivers. The
       router's violations of the first try (met4 shorts around the hub,
       from the trunk route after the balance) were read and their cause
       fixed (``TRUNK_ALONE_PASSES``).
     - ``make check-transition`` at every corner and mode, and ``make
       check-clocks``, in run ``release_1_2``; the attempts in run record
       ``route_feed_segments``.
   * - F2
     - serious
     - No own check failed on a clock-net transition. Sign-off's electrical
       check holds the clock pins of a propagated tree to the data limit,
       while the checks reference gave it the specification's transition
       result. Releases 1.0 and 1.1 rested on the same claim.
     - ``make check-transition`` judges every pin of every session of a
       sign-off run, clock-network pins against 0.5 ns, with two bad
       inputs. The checks reference is corrected, and the pending list
       keeps the sign-off limitation with this check standing in.
     - ``make check-transition`` and ``make check-transition-fault`` on
       release 1.2 (``make signoff``) and on releases 1.0 and 1.1 (``make
       signoff-lineage``), in run ``release_1_2``.
   * - F3
     - serious
     - The flow's clock transition at the route stage (0.476 ns) and
       sign-off's (0.583 ns) differed by 0.11 ns on the same layout.
     - The cause is the extraction: the place and route tool's own gave
       the met5 feed segment 19% less capacitance, most of it the coupling
       to the met4 wires below. The route stage now measures clock
       transition on an extraction made as sign-off's, with the check's
       own procedure.
     - The stage's figure beside the check's on the same layout, in run
       record ``route_feed_segments``.
   * - F4
     - serious
     - Skew at ss, aged, was 0.577 ns against 0.6 ns and the least SRAM
       read margin +0.010 ns, while each change of the flow moved both by
       up to 0.1 ns.
     - Aims of 0.55 ns of skew and +0.03 ns of read margin, with the limits
       unchanged. Skew meets its aim. The read margin aim is missed: an
       SRAM pin trails its registers about 3.7 times as far at ss as at ff
       (0.149 against 0.040 ns on the worst unit), and the pin aim that
       gave the margin at ff took the skew at ss to 0.632 ns.
     - ``make check-clocks`` at every corner, fresh and aged, in run
       ``release_1_2``; the trial in run record ``route_feed_segments``.
   * - F5
     - moderate
     - The final netlist is proved by the paired job, which was never seen
       to find a difference in a netlist with the gate clones.
     - A difference planted in the final netlist and searched by the same
       job. The job ends every planted difference there without an answer,
       because it pairs registers only through a proof and the clones have
       no partner, so the bad input fails and stays as a listed miss. The
       search with free registers finds the same difference in the final
       netlist.
     - ``make equivalence-fault`` (fails, listed) and ``make
       equivalence-fault-free`` on the final netlist, in run
       ``release_1_2``; tools reference, Equivalence.

Release 1.3 plan review
-----------------------

Release 1.3 changes the candidate quality from the peak count divided by 16 to
the count divided by 4, held at 7, as a metal-only ECO on spare cells of the
release-1.2 layout, with the base layers and via3 to met5 held. The plan was
reviewed once before design work, for the function, the metal-only change and
the release lineage.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Made by editing the RTL, model and testbench in the tree, as release
       1.1 was, the rebuild of release 1.2 would already hold the change and
       nothing would catch it. The 1.1 and 1.2 configurations read the tree's
       sources and would judge their netlists against the release-1.3 RTL
       and testbench.
     - The tree keeps the release-1.2 sources. The release-1.3 change is
       ``eco/sources.patch`` on a copy in ``build/r1.3/src``, checked
       against ``eco/sources.md5``, with its own synthesis and sign-off
       configuration. ``release/1.2/final.def.md5`` is committed and
       ``make base-1.2-check``, on which the ECO depends, compares it.
     - Rebuilds of releases 1.0, 1.1 and 1.2 with their DEF checksums in
       ``make signoff`` and their sign-off runs in ``make
       signoff-lineage``, in run ``release_1_3``.
   * - G2
     - serious
     - The router reroutes nets that it is not given. Routed so, the new
       nets would move met4 wires of untouched nets, fail the held layers
       and could move a clock leaf while the read margin is +0.010 ns.
     - The touched nets are routed on met1 to met3 in a scratch session
       where every other net is special wiring, and only their wiring is
       spliced into the patched DEF. The wiring of every other net is then
       compared with release 1.2, and the clock check is compared figure
       by figure.
     - Sign-off's ``[frozen]`` check with ``nets_rerouted``; ``make
       check-wiring`` and its bad input; ``make check-clocks-compare`` and
       its bad input, in run ``release_1_3``.
   * - G3
     - moderate
     - The only count above 31 in the model test was 127, where the held
       rule, a plain ``count[4:2]`` and a truncated shift all give 7. An RTL
       and model that both leave out the hold pass every test.
     - Model-test peaks at counts 3, 4, 27, 28, 32, 40 and 64 (quality 0,
       1, 6, 7, 7, 7, 7) and a bench event whose peak holds exactly 40.
       Sign-off's draw holds no mutant on the hold, so two faults stand for
       it: the hold narrowed to bit 6 and the hold dropped.
     - Model self-test of the copy; the bench on the release-1.3 RTL and
       on the ECO's final netlist (gate simulation); sign-off's faults
       ``quality_hold_bit_6`` and ``quality_hold_dropped``, in run
       ``release_1_3``.
   * - G4
     - moderate
     - The transition check held pins to 0.5 and 0.75 ns written in the
       make file, while the constraints read the limits that the grade step
       generates.
     - The check reads both limits from the grade step's
       ``limits.sdc``, the file that the constraints source, and refuses a
       copy without the clock-path line or with the data limit in another
       form.
     - ``make check-transition`` and ``make check-transition-fault`` on
       release 1.3 (``make signoff``) and release 1.2 (``make
       signoff-lineage``), in run ``release_1_3``.

Two smaller points were taken into the plan: the spare table lists a spare
only while it is free, and the ECO has a build folder of its own, because
``build/eco`` holds release 1.1, the start of release 1.2's ``[frozen]``
check.

Release 1.4 plan review
-----------------------

Release 1.4 lays out the release-1.3 function and footprint again as a 90 MHz
grade, with the release-1.3 testbench locked. The plan was reviewed once
before design work, for operation at the new clock, limits and modes, the
release lineage and the budgets. Runs named ``release_1_4`` are those of the
declared release (README, Release).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - At 11.111 ns the bench's clock, generated in 1 ps steps from half the
       period, runs at 11.112 ns while the bench turns times into cycles with
       11.111 ns, so ring loads land an edge off after about 5,600 cycles.
     - The period is 11.11 ns (half period 5.555 ns) in the locked limits,
       the constraints, the design file and every simulation.
     - The 12 bench runs on the RTL and on the synthesized and final
       netlists at 11.11 ns (sign-off's ``bench`` and ``gatesim``), in run
       ``release_1_4``.
   * - H2
     - serious
     - The period stands in nine places, and a variable that defaults to
       12.5 ns leaves the shipped constraints, the hand-off's budget check
       and the SRAM read simulation at 80 MHz while the grade's limits are
       not shipped.
     - ``CORE_PERIOD`` is set once by release in make and reaches the
       grade's resolved constraints and design file, the SRAM read
       simulation, the count-ceiling run, the invariant runs and the
       hand-off check, which compares the shipped SDC's period and bounds
       with the shipped ``trk_top_90mhz.limits.toml``.
     - ``make handoff-period-fault`` (shipped constraints at 12.5 ns fail)
       and ``make sram-read-sim-period-fault``; the SRAM read simulation's
       log shows ``core 11.110 ns``, in run ``release_1_4``.
   * - H3
     - serious
     - A tree with the release-1.3 sources and the 1.4 timing changes is
       neither 1.2 nor 1.3, and a 1.4 build in ``build/flow`` would
       overwrite release 1.2's layout and release 1.3's ECO base.
     - ``release/1.3/final.def.md5`` was committed from run ``release_1_3``
       before the move. Releases 1.2 and 1.3 are copies made by checked
       patches (``release/1.2``, ``release/1.3``), with syntheses of their
       own at 12.5 ns, and the grade builds in ``build/g90``.
     - ``make signoff-lineage`` from a clean checkout: four final DEF
       checksums and four sign-off runs, in run ``release_1_4``.
   * - H4
     - serious
     - Routing with placed slack near zero fails at sign-off, because slack
       fell 0.2 to 0.7 ns from placement to sign-off in earlier releases;
       ``serial_mask`` and ``g_step[0].base[9]`` come near zero unnamed.
     - Routing only with placed slack of +0.4 ns or more. ``peak_room`` is
       formed ahead of the pop. ``serial_mask``, ``base[9]`` and the
       ``cand_ready`` path were tried in the RTL, and synthesis rebuilt them
       unchanged, so they are left to the layout.
     - Placed, clock tree, routed and sign-off slack of one commit in
       ``runs/runs.csv``; run records ``grade_first_layout`` (+0.841 ns
       placed) and ``grade_peak_room`` (+0.947 ns placed).
   * - H5
     - moderate
     - Turning or moving a macro to shorten a path breaks the floorplan
       check's orientation verdicts and lengthens the bank loop.
     - The macro columns and orientations of release 1.3 stay, with the
       footprint held against its final DEF.
     - ``make check-floorplan`` and ``make check-footprint`` on the grade's
       layout, and sign-off's ``[frozen]`` check, in run ``release_1_4``.

The plan's note on release 1.3 asked for a test of the ``scan_start`` mutant
that runs where sign-off's mutants run. None could be made. The mutant
changes only a bank SRAM's read address while its read select is inactive,
so no port shows it. Sign-off's design check refuses a bench that reaches
inside the design (a bind, or a name below ``dut``), and its mutants run on a
flattened copy of the RTL in which neither the unit's names nor the RTL's
assertions remain. A checker bound into the SRAM macros caught the mutant on
the RTL and on both netlists, and was not kept because sign-off refuses it.
The project's own invariant runs still catch it (``make
mutant-asserts-fault MUTANT=mutant_105_scan_half_between_scans``), and the
control figure moves with the draw (README, Status).

Mutants left standing
---------------------

Sign-off's mutants check leaves a few mutants that no bench run catches. Each
is answered here with a test that catches it, or with the reason why it
cannot change a port and the state of its proof. The rules that those reasons
rest on are asserted by ``tests/trk_invariants.sv``, which ``make
mutant-asserts`` binds into ``trk_top`` for every bench run, outside the
sign-off bench. The numbers are those of the
first draw of run ``function_survivors``. In its second draw mutant 109 is
108, and 105 is not drawn.

.. list-table::
   :header-rows: 1
   :widths: 7 30 40 23

   * - Mutant
     - Change
     - Why no run caught it
     - Outcome
   * - 4
     - ``request`` stuck at 1 in ``request & acknowledge_sync`` of the ring
       node's status
     - A short core reset that clears the done mark while the acknowledge
       still stands in the ring's synchronizer, after the node has dropped
       its request, turns the answer 01 or 10 into 00. The bench accepted
       either answer for every reset within 16 ring edges of the update.
     - Caught by ``acknowledge_reset``, which works out the ring edge that
       takes the acknowledge and requires 01 or 10 for a reset after it.
   * - 1
     - clock of the gate of the peak finder's new-row registers inverted
     - The registers take their row at the falling edge inside the cycle
       that ``row_valid`` marks. Row, cell and tag stand for two cycles, so
       they take the same word, and every reader of them is qualified by
       ``new_valid``, which is low in that half cycle.
     - Caught by assertion ``new_row_edge`` (the registers hold from a
       falling edge to the next rising one) in run ``workload``. The bench
       passes, and the equivalence proof ended with no answer after 600 s.
   * - 6
     - the lookup's half register loads at every edge
     - The half reaches the transport register one edge early, in the cycle
       after an even edge, when the banks read at the scan address and load
       no fill address.
     - Caught by assertion ``lookup_half_phase`` (``lookup_half`` holds
       across an edge with ``phase_odd`` high) in run ``workload``. The
       bench passes, and the equivalence proof ended with no answer after
       600 s.
   * - 105
     - the scan half loads the pending event's half at every scan edge that
       neither continues nor starts a scan
     - The scan half differs only while no scan reads, when it reaches the
       bank SRAMs' address pins with their chip selects inactive. A scan
       always starts by loading the same half.
     - Caught by assertion ``scan_half_start`` (after the sweep,
       ``scan_half`` holds across an edge without ``scan_start``) in run
       ``workload``. The bench passes. The equivalence proof finds the
       difference at a bank SRAM's ``addr1[8]``, which it compares with the
       chip select inactive too.
   * - 109
     - the row tag loads on every row, not only on row 0
     - The peak finder keeps the tag of row 2 only, and the scan tag changes
       only when the next scan starts, after row 255 has been read.
     - Not caught. The mutant loads the value that ``row_tag`` already
       holds, so no assertion on values can see it. Assertion
       ``row_tag_held`` (at every row after row 0, ``scan_tag`` equals
       ``row_tag``) checks the reason in every bench run and fails when the
       release is set four reads early. The equivalence proof
       (``make mutant-proof``) ended with no answer after 1,200 s.

The RTL of release 1.1 gives another draw (run ``function_sector_mask``). Of
its survivors, 2, 6, 106 and 110 are mutants 1, 6, 105 and 109 above under
new numbers. The other three lay in the new logic of the sector mask. The
count's adder adds the constant 1, so synthesis reduces it to a chain of
carries, and a mutant in it shows only when the count crosses one bit.

.. list-table::
   :header-rows: 1
   :widths: 7 30 40 23

   * - Mutant
     - Change
     - Why no run caught it
     - Outcome
   * - 1
     - bit 12 of the level-1 propagate terms of the adder of
       ``masked_hits`` stuck at 0
     - The carry into bit 13 is lost, which shows only once the count
       passes 8,191. No run masked that many hits without a clear.
     - Caught by ``mask_count``, which now counts 8,200 masked hits after a
       clear (``tests/mutants/count_adder_propagate_1_12.patch`` stands for
       it in the RTL).
   * - 14
     - in the same adder, the carry out of bits 7 to 0 stuck at 0 where it
       joins bits 15 to 8
     - The carry into bit 16 is lost, which shows only once the count
       passes 65,535. That takes 3.3 ms of masked hits at the full rate, too
       long for a bench run.
     - Not caught by the bench. ``make count-ceiling`` fails with it
       (``tests/mutants/count_adder_generate_3_7.patch``) in its runs from
       the presets ``0000fff0`` and ``00fffff0``.
   * - 100
     - ``u_input.dropped`` without its reset
     - A core reset holds ``hit_ready`` low, so the first edge under the
       reset clears the pulse anyway, long before the reset of
       ``masked_hits`` ends. The pulse differs only between the reset's
       assertion and that edge.
     - Caught by assertion ``dropped_reset`` (the pulse is low at every
       edge under a core reset once the core has run) in run
       ``ring_reset+mask_reset``, whose core reset comes half a cycle after
       a masked hit's transfer.
