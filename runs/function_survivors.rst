function_survivors
==================

The surviving mutants of sign-off's mutants check, and the gate-level run of
design review R8, on the RTL of ``28b4822`` and the layout that the flow
builds from it. Sign-off's run ``--only lock,design,bench,coverage,mutants``
was made before and after the bench change.

Mutant 4
--------

Mutant 4 holds ``request`` at 1 in ``request & acknowledge_sync``, the
condition under which the ring node clears its request and, for a command cut
off by a core reset, sets the status to 00. After the node has taken the
acknowledge and dropped its request, the acknowledge still stands in the
ring's synchronizer for two more edges. A core reset in that window clears
the done mark, and the mutant then answers 00 for a command that had
completed. The interface requires 01 or 10 there, but the bench allowed
either answer for every core reset within 16 ring edges of an update.

The new test ``acknowledge_reset`` works out, from the update edge, the core
phase and the reset release, the core edge that raises the acknowledge: two
edges through the request synchronizer, one into the load state, the next
edge that ends an even phase, and three more. The ring node samples it at the
next ring edge and drops its request two ring edges later. A threshold write and a
table read each get a core reset 2, 25 and 48 ns after that edge and must
answer 01 or 10. The test was first run at four ring phases with resets 45,
30 and 10 ns before that edge as well. The RTL answered 00, 00 or 01, and 01,
because the done mark clears two to three core edges after the reset, so the
edge is worked out exactly. The test is part of the run
``+test=core_reset+handshake_reset+acknowledge_reset +ring_phase_ns=7.3``.

::

   BENCH FAIL acknowledge_reset cycle 1325 (16557000): ring response op 00 space 0 address 0 data 00000000, expected op 01 space 2 address 1 data 00000015
   BENCH FAIL acknowledge_reset cycle 1329 (16607000): status 00 for a command whose acknowledge the ring took 2.0 ns before the core reset

All six cases fail with the mutant and pass without it.

Mutants 1, 6, 105 and 109
-------------------------

These change no port in the bench's zero-delay simulation:

* Mutant 1 inverts the clock into the gate of the peak finder's new-row
  registers. They take their row at the falling edge inside the cycle that
  ``row_valid`` marks, and row, cell and tag stand for two cycles, so they
  take the same word. Every reader of them is qualified by ``new_valid``,
  which is low in that half cycle, or reads the saved rows instead.
* Mutant 6 loads the lookup's half register at every edge. The half reaches
  the transport register one edge early, in the cycle after an even edge,
  when the banks read at the scan address and load no fill address.
* Mutant 105 loads the scan half from the pending event at every scan edge
  that neither continues nor starts a scan. It differs only while no scan
  reads, at the bank SRAMs' address pins with their chip selects inactive,
  and a scan always starts by loading the same half.
* Mutant 109 loads the row tag on every row. The peak finder keeps the tag of
  row 2 only, and the scan tag changes only when the next scan starts.

Each has a patch in ``tests/mutants``, and ``make mutant-proof MUTANT=NAME``
tries to prove the mutated RTL equal to the RTL from both resets. None was
proved:

==========  ===========  ========================================================
Mutant      Budget       Outcome
==========  ===========  ========================================================
109         1,200 s      no answer (exit 2), no relation found between the
                         registers of the two designs
6           600 s        no answer (exit 2), with the note that the designs
                         differ if the two clocks do not tick in step at first,
                         and that the job's reset ticks count only under one
                         clock
1           600 s        no answer (exit 2), no relation found between the
                         registers
105         300 s        not equal (exit 1), difference at the SRAM pin
                         ``gen_bank[0].u_bank.u_sram.u_macro.addr1[8]``
==========  ===========  ========================================================

The verdict and diagnosis lines of each proof are kept with the tools' log
excerpts. For 109 the search named ``row_tag`` and ``scan_tag`` as the
registers in doubt, and no run of the two designs that it tried parted them
at a port.

The difference that mutant 105 shows is at a macro pin, which the proof
compares whether or not its chip select is active. The proof does not tell
whether the pin differs only while ``csb1`` is high. From the RTL it does:
``addr1`` takes ``scan_target`` only in cycles that are not fill cycles, and
then ``csb1`` follows ``scan_request``, which is 0 wherever the mutant has
changed ``scan_target``. Sign-off sets such mutants aside by rule, as it did
mutant 110 of the second draw, but gave no verdict of that kind on this one.

A first attempt on the event control and peak finder alone ended without an
answer after 300 s and was not kept. The deliberate fault
``tests/mutants/ring_out_bit_46.patch`` is found in 8 s (not equal, exit 1,
difference at ``ring_out``), so the proof runs and finds a
difference at a port, but it finds no relation for a register that is loaded
at other times.

Invariant assertions
--------------------

The arguments above rest on when four registers load. Each rule is asserted
by ``tests/trk_invariants.sv``, a checker that is bound into ``trk_top`` only
for the project's own bench runs, so the sign-off bench and its runs are as
released. ``make mutant-asserts`` runs all 12 bench runs of ``design.json``
on the RTL of ``8e0154d`` with the checker bound. ``make mutant-asserts-fault
MUTANT=NAME`` applies a patch to a copy of the RTL and runs the same runs
until the assertion named for that patch fails.

=====================  ========================================================
Assertion              Rule
=====================  ========================================================
``new_row_edge``       ``new_cell``, ``new_tag`` and ``new_row`` of ``u_peak``
                       hold from each falling ``core_clk`` edge to the next
                       rising one
``new_row_enable``     the same registers hold across a rising edge at which
                       ``row_valid`` is low
``lookup_half_phase``  ``u_lookup.lookup_half`` holds across an edge at which
                       ``phase_odd`` is high
``scan_half_start``    after the sweep, ``u_event_ctrl.scan_half`` holds across
                       an edge at which ``scan_start`` is low
``row_tag_first_row``  ``row_tag`` holds across an edge that does not take row
                       0 (``scan_edge``, ``issued_valid`` and ``issued_cell``
                       of 0)
``row_tag_held``       at the edge that takes a row after row 0, ``scan_tag``
                       equals ``row_tag``
=====================  ========================================================

Each assertion counts only the checks whose condition held, and the checker
counts the changes of each register. The target fails if an assertion fails
or if, over all runs, an assertion has no check or its register never
changes. With the simulator's assertions dropped, ``make
mutant-asserts-unevaluated`` sees every count at 0 and the check fails, as it
must.

On the RTL all 12 runs pass with no failed assertion:

::

   pass invariant new_row_edge: 695992 checks, 93353 changes
   pass invariant new_row_enable: 602639 checks, 93353 changes
   pass invariant lookup_half_phase: 347927 checks, 401 changes
   pass invariant scan_half_start: 645832 checks, 508 changes
   pass invariant row_tag_first_row: 695593 checks, 399 changes
   pass invariant row_tag_held: 93026 checks, 399 changes

=============  =====================  ===============================================
Mutant         Assertion              Result
=============  =====================  ===============================================
1              ``new_row_edge``       caught in run ``workload``, at every row of
                                      every scan (2,048 failures, and as many of
                                      ``new_row_enable``)
6              ``lookup_half_phase``  caught in run ``workload``, once in every event
                                      (8 failures)
105            ``scan_half_start``    caught in run ``workload`` (9 failures)
109            ``row_tag_first_row``  not caught, every assertion holds in all 12
                                      runs
=============  =====================  ===============================================

The bench itself passes on each of the three mutants, so only the checker
sees them:

::

   pass invariants: mutant_1_new_row_falling_edge fails new_row_edge in run 1: +test=workload
   pass invariants: mutant_6_lookup_half_every_edge fails lookup_half_phase in run 1: +test=workload
   pass invariants: mutant_105_scan_half_between_scans fails scan_half_start in run 1: +test=workload
   fail invariants: mutant_109_row_tag_every_row held row_tag_first_row in all 12 runs

The first failure of mutant 105 comes at the end of the sweep after reset
(6.69 us), when the scan half takes the unknown value of ``pending_half``,
which no event has loaded yet. The other eight come one at each event.

Mutant 109 loads ``row_tag`` on every row, but it always loads the value that
the register already holds. ``scan_tag`` changes only at ``scan_start``, and
the release rule keeps that edge at least four cycles after the edge that
issues cell 255, whose row is the last to load the tag. No run of the bench
can make the mutant's ``row_tag`` differ from the RTL's, so no assertion on
values can catch it. ``row_tag_held`` asserts that premise and holds in every
run, for the RTL and for the mutant. The deliberate fault
``tests/faults/release_at_cell_248.patch`` sets the release four reads early,
so that the next scan can start at the edge that issues cell 255, and
``row_tag_held`` fails in run ``backpressure+stall_release`` (367.58 us),
27 us before the bench's first failure on the release rule.

The clean run, the unevaluated run, mutants 1, 6 and 105 and the early
release are in CI, 51 s in all. Mutant 109 is not, because its target fails.
The simulator's lines of each run are kept with the tools' log excerpts.

Mutants check before and after
------------------------------

The draw of control logic changed between the two runs, because a mutant that
a proof shows to change nothing is replaced and the proofs that finished
differed. Mutant 109 of the first draw is mutant 108 of the second, and the
second draws in place of 105 a mutant that sign-off set aside for changing
only a RAM's idle pins.

=====================  ================  ================
Figure                 Before            After
=====================  ================  ================
caught, all            27 of 30          28 of 30
caught, control        18 of 20          19 of 20
survivors, all         1, 4, 6           1, 6
survivors, control     105, 109          108
bench runs             12                12
bench time, all runs   10.2 s            8.0 s
=====================  ================  ================

Bench time is the sum of the wall times of sign-off's twelve bench runs, which
the machine's load moves; the first run shared the machine with a layout
build. Every run passes without a mutant, and coverage passes (3 of 3 items).
With the new bench, all 12 runs still pass on mutants 1, 6, 105 and 109 of the
first draw.

::

   PASS  bench        16 of 16 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 601 s
         note: survivor 1 (all): rtl/trk_clock_gate.sv:8: u_peak.u_queue.g_entry[0].u_gate.clk inverted at pin CLK of u_peak.u_new_gate.u_cell
         note: survivor 6 (all): rtl/trk_lookup.sv:102: u_lookup.lookup_half stuck at 1 in 'if (!phase_odd) begin', in the logic of u_lookup.lookup_half
         note: survivor 108 (control): rtl/trk_event_ctrl.sv:158: 'issued_cell == 8'd0' stuck at 1, in the logic of u_event_ctrl.row_tag

SRAM read registers (R8)
------------------------

``make sdf`` wrote the SDF of ``5_route`` at ss and ff, and
``make sram-read-sim`` ran the bench run ``readback`` (545 hits, 4 events, 24
words, 168 ring updates) on ``final.v`` with it, against the bench SRAM model
whose read data is unknown from the rising edge of its clock pin. The
routed layout rebuilt in this worktree is identical, byte for byte, to that of
the main build.

::

   pass sram_read build/checks/sram_read/ss/sim: bench passed, 0 timing check rows, none at a read register
   pass sram_read build/checks/sram_read/ff/sim: bench passed, 0 timing check rows, none at a read register

At both corners all 25,220 cells of the SDF were matched and no wire was left
unresolved.

=====================================  ======================================
Run                                    Result
=====================================  ======================================
ss                                     pass, no timing check failed
ff                                     pass, no timing check failed
ss, bank 6 read register 1 ns late     fail, ``hit_ready`` or ``cand_valid``
                                       unknown from cycle 20681
ss, read data unknown 1 ns before      fail, the same
the edge (``+sram_early_invalid_ns``)
ss, table read register bit 0 1 ns     bench passes, with 568 setup
late                                   violations at that register, on which
                                       the check fails
=====================================  ======================================

The last two rows were run by hand, on the first SDF, which was written
without the timer's unused arcs and had two setup violations at the first
clock edge of the run. The last row was a first choice of bad input. That bit
is the fine bit of column 0, which no hit of the run updates, so the unknown
word it took never reached a port, and the bad input was moved to a bank
register. The bench sees the read registers whose words ``readback`` uses.
Any other read register is seen only through its timing checks, so one
clocked after its macro by more than its setup time would pass unseen. The
delays are those of the timer at each corner without the derates, and the
SRAM's own clock-to-output delay is replaced by the model's. The check is not
in CI, which builds no routed layout, and takes about 2 minutes after the
SDF.

Gate level
----------

Sign-off's gate-level check ran the changed bench on the synthesized and
final netlists of this layout (``--only gatesim``, on ``1746658``):

::

   PASS  gatesim      24 of 24 items passed, 362 s

The full sign-off run, and the own checks other than ``sram-read-sim``, were
not repeated for this change.
