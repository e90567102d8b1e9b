grade_peak_room
===============

The 90 MHz grade with ``peak_room`` formed ahead of the fit's pop (commit
``f868f1c``), through the full flow in ``build/g90``.

Cause
-----

``peak_room`` compared the queue's next fill plus the reservation with a
constant. The next fill took the fit's pop, which comes from the queue's
``read_index`` through the fit's acceptance, so the compare waited for the
latest signal of the peak finder: 26 cells and 10.15 ns of data path at
sign-off in release 1.3.

Fix
---

The next fill plus reservation is now formed from registers alone for every
pop count, with and without an opening event and a second write, and compared
with the limit ahead. The closing, the second write and then the pop only
select among the results. The queue's ``next_found`` decodes ``read_index``
directly. No register was added, removed or renamed, and ``make
equivalence-rtl-1.3`` proves the RTL equal to that of release 1.3 register by
register (exit 0). Synthesis adds 226 cells.

On the synthesized netlist at ss, aged, with ideal clocks and no wires, the
pop's path into ``peak_room`` fell from 8.219 to 6.210 ns, and the worst path
into it, now from ``reserve``, ``fill`` and ``kept`` inside the peak finder,
from 8.557 to 7.998 ns. ``serial_mask``, ``g_step[0].base[9]`` and the
``cand_ready`` path were tried in the RTL as well (three windows judged
ahead, prefix comparators, the constant folded into the base, both candidate
words formed ahead of ``cand_ready``). Synthesis rebuilt each into the same
structure, or a slower one, so they are unchanged.

Results
-------

Worst setup path of each group at ss, aged (``make report-path-groups``; the
clock tree and routed rows with propagated clocks and the placement's wire
estimate):

=====================  =========  ============  ==========  ==================================================
Group                  Placed     Clock tree    Routed      Worst path at the clock tree
=====================  =========  ============  ==========  ==================================================
register to register   +1.015     +0.533        +0.607      ``u_peak.kept[1]`` to ``u_peak.peak_room``
input to register      +0.947     +0.598        +0.230      ``cand_ready`` to ``u_fit.cand_data[2]``
into the SRAMs         +1.473     +1.286        +1.286      ``gen_bank[0].u_bank.forward`` to ``din0[24]``
out of the SRAMs       +2.645     +2.155        +2.120      ``dout1`` of bank 2 to its read register
register to output     +2.434     +2.085        +2.266      ``u_fit.cand_data[27]`` to ``cand_data[27]``
=====================  =========  ============  ==========  ==================================================

The flow's own figures on its extracted wiring: +0.947 ns placed, +0.282 ns
at the clock tree stage, +0.271 ns routed, hold +0.100 ns at ff, aged. Against
run ``grade_first_layout`` the register-to-register group gained 0.17 ns at
placement, and ``peak_room`` is no longer the worst routed path.

The routed tree missed the skew limit: 0.717 ns at ss, aged (2.413 to 3.130
ns). The 32 read registers of ``u_lookup.u_table_high``'s second port ended
0.3 ns before every other group. The balance had seen them at 2.600 ns, with
their macro pin at 2.898 ns, 0.155 ns short of the target, and left them
there because its pin limit held the unit back. After the trunk nets that
gained balance cells were routed again, the unit ended 0.19 ns earlier than
the balance had timed it. That is taken up by a round on the routed wiring
(run ``grade_skew_trim``).
