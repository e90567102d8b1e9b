grade_first_layout
==================

First layout of the 90 MHz grade: the release-1.3 RTL, unchanged, through the
full flow at 11.11 ns in ``build/g90``, with the scan flops, clock gates, 5%
OCV, the 6% late aging derate and 0.375 ns of setup uncertainty. The layout's
inputs are those of commit ``5bc438a`` (the RTL of ``b8986fb``). Synthesis
took the grade's constraints, at 11.11 ns, and gave 15,524 cells against
15,296 at 12.5 ns.

Placement
---------

Worst setup path of each group at ss, aged, ideal clocks (``make
report-path-groups``):

=====================  ========  ===============================================================
Group                  Slack     Path
=====================  ========  ===============================================================
register to register   +0.841    ``u_peak.u_queue.read_index[1]`` to ``u_peak.peak_room``
input to register      +0.904    ``cand_ready`` to ``u_fit.cand_data[21]``
into the SRAMs         +1.415    ``gen_bank[7].u_bank.forward`` to ``din0[25]`` of its SRAM
out of the SRAMs       +2.609    ``dout1[17]`` of bank 2 to ``read_data1[17]``
register to output     +2.522    ``u_fit.cand_data[10]`` to ``cand_data[10]``
=====================  ========  ===============================================================

Below the first two, ``u_peak.serial_mask`` to ``u_peak.serial_sum`` follows
at +0.950 ns and ``u_fit.summed_slope_low`` to ``u_fit.bent_slope`` at +1.021
ns. Placed slack was above the +0.4 ns at which routing may start, so the
layout was routed as it stood.

Route and sign-off
------------------

======================  =========  ========  ====================================
Stage                   Setup      Hold      Clock at ss, aged
======================  =========  ========  ====================================
placement               +0.841     +0.166    ideal
routed (flow)           +0.164     +0.103    2.532 to 3.144 ns, skew 0.612 ns
sign-off                +0.212     +0.088
======================  =========  ========  ====================================

Sign-off (``signoff run signoff/trk_top_90mhz.toml``) passed 31 checks and
failed only ``record``, because ``runs/signoff.csv`` held no rows of the
grade yet. Power was 103.51 mW. The control draw of mutants took the
``scan_start`` mutant (survivor 106), for 17 of 20.

Placed slack fell by 0.63 ns to sign-off, most of it clock skew and OCV on
the clock paths. The own clock check failed skew at 0.612 ns against the 0.6
ns limit. The CTS stage's log of this layout was overwritten by a rerun and
is not kept.

Decision
--------

The release-1.3 RTL meets 11.11 ns, with +0.21 ns at sign-off, because
synthesis at the grade's period took the slack that the estimate from
release 1.3 did not count. The ``peak_room`` path is still the worst between
registers, and is mended in the RTL as planned (run ``grade_peak_room``). The
skew is taken up on the new tree.
