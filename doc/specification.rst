Honeybee-TRK specification
==========================

Honeybee-TRK (``trk_top``) is the positron track trigger of the muon-decay
trigger ASIC. It takes drift-chamber hits from all 16 chamber sectors, fills a
Hough histogram of 256 azimuth cells in each of COLUMNS curvature columns,
finds the 3x3 local maxima of every finished event and fits each maximum from
sums kept in its cell. Every track found leaves the block as a 32-bit
candidate that carries the back-to-back direction at the timing-counter radius
for the photon match.

The method is the lookup-table Hough transform of *A Kaon Trigger for FOPI*
(section 4.1 for the table, the sector symmetry and the mirror hits, section
4.2.6 for the maximum filter, chapter 6 for the hardware layout). A hit is
looked up once for each drift side, a table serves one sector and is rotated
by the sector number, and a cell is kept as a maximum only against its whole
3x3 neighbourhood.

The block is one flat hardened level on sky130 (``sky130_fd_sc_hd``) with
2 + COLUMNS SRAM macros of 512x32 bits (``sky130_sram_2kbyte_1rw1r_32x512_8``).
It was planned at about 34,000 cells and is smaller (see Size). It runs at
80 MHz in releases 1.0 to 1.3 and at 90 MHz in release 1.4, the block's
90 MHz grade, at ss, 1.60 V, 100 C with an end-of-life derate. It accepts one
hit every four cycles, and the 512-cycle scan of one event overlaps the fill
of the next.

The ports, the register ring and the outcome of every request that meets
another are given in the interface reference.

Size
----

COLUMNS = 8. The block can be built with 6 to 8 columns, trading curvature
resolution against area and not against rate, and the value whose cell count
comes nearest the planned 34,000 is taken. The choice of 8 rests on the cell count of the
first synthesis (run record ``synthesis``): 15,058 cells and ten SRAMs at 8
columns, well below the plan, so 6 and 7 columns were not synthesized and
nothing is added to reach the planned size. Scan, the clock tree and repair
add cells in the flow. With fewer columns the unused banks are left out.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 16 14

   * - Unit
     - Function
     - Memories
     - Planned cells
   * - ``trk_input``
     - Input register of the hit stream. Issues each hit as a left update and
       a right update, tags both with the half that the event fills, drops
       the hits of masked sectors and applies the release rule to words that
       carry ``last``.
     - none
     - 500
   * - ``trk_lookup``
     - Reads the table at {side, wire, bin}, adds the sector's middle cell to
       each column's offset and sends the cell addresses to the banks through
       one transport register.
     - ``u_table_low``, ``u_table_high``
     - 1,500
   * - ``trk_accum_bank`` (one per column)
     - Read-modify-write fill of one half, read and clear of the scanned half,
       clearing sweep after a core reset.
     - one each
     - 900 each
   * - ``trk_event_ctrl``
     - Fill and scan halves, start and pacing of the scan, scan address.
     - none
     - 300
   * - ``trk_peak``
     - 3x3 window over the scanned rows with azimuth wrap-around, threshold,
       maximum rule and a queue of up to 8 peaks per event.
     - none
     - 6,000
   * - ``trk_fit``
     - Curvature and azimuth fit, projection to the timing counter, candidate
       format and the output queue.
     - none
     - 5,000
   * - ``trk_ring``, ``trk_config``
     - Ring node on ``ring_clk``, and the configuration registers and table
       access in the core domain, joined by a four-phase handshake.
     - none
     - 1,500
   * - wrappers
     - ``trk_sram_512x32``, ``trk_clock_gate`` (``sdlclkp``), ``trk_sync``
       (two flops), ``trk_reset_sync``
     -
     -

The planned cells add up to about 22,000 before scan, clock tree and repair.
The counts of the first synthesis by unit are in its run record.

Formats
-------

Hit word (``hit_data``, 24 bits):

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
23:20    sector       chamber sector, 0 to 15
19:16    wire         trigger wire within the sector, 0 to 15
15:12    bin          drift-time bin
11:1     tag          event tag
0        last         last hit of the event
=======  ===========  ==================================================

An event is every hit transferred after the previous transfer with ``last``, up
to and including the next transfer with ``last``. Its tag is the tag of the
hit that carries ``last``.

Table address (9 bits):

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
8        side         0 left mirror, 1 right mirror
7:4      wire         from the hit
3:0      bin          from the hit
=======  ===========  ==================================================

Table entry (one byte per column):

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
7:2      offset       signed cell offset from the sector's middle cell,
                      -32 (``6'b100000``) means no update in this column
1:0      q            fine position in quarter cells
=======  ===========  ==================================================

``u_table_low`` holds columns 0 to 3 and ``u_table_high`` columns 4 to 7.
Column j uses byte j mod 4, bits [8(j mod 4)+7 : 8(j mod 4)]. The cell of
column j is (16 x sector + 8 + offset) mod 256, the fine position is
x = 2q - 3 (one of -3, -1, 1, 3) and the wire offset is w = wire - 8 (-8 to 7).
An offset reaches 31 cells on either side of the sector's middle cell, and the
table generator fails on any entry that would need more.

Bank address (9 bits) is {half, cell}. Cell word:

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
31:28    (unused)     written as 0
27:17    sum_w        sum of w, signed
16:7     sum_x        sum of x, signed
6:0      count        number of updates, unsigned, holds at 127
=======  ===========  ==================================================

Candidate word (``cand_data``, 32 bits):

=======  ===========  ==================================================
Bits     Field        Meaning
=======  ===========  ==================================================
31:21    tag          event tag
20       last         last word of the event
19       found        1 for a track, 0 for an event without a peak
18:9     azimuth      back-to-back azimuth at the timing counter,
                      1/1024 turn
8:3      curvature    0 to 63
2:0      quality      count of the peak cell divided by 4, held at 7
=======  ===========  ==================================================

An event without a peak gives exactly one word with its tag, last = 1 and every
other field 0.

Sector mask
-----------

A chamber sector that has died or turned noisy is left out of the trigger by
its bit of ``sector_mask`` (space 2, address 5 of the register ring), one bit
for each sector number of the hit word. A hit whose sector bit is set is
masked. It is transferred as any other hit is, with the same ``hit_ready``
behaviour and pacing, and it counts as a hit of its event for the release
rule and for the full-rate length of 129 hits. It issues neither update and
adds nothing to any cell. Its ``last`` still ends the event, which is then
scanned as usual. An event whose hits are all masked, such as a one-hit event
in a masked sector, gives the one found = 0 word of an event without a peak,
with the usual latency of that word (section Latency).

Each hit is judged once, at the edge at which it is transferred, and the
decision travels with the hit as its half does. The first hit of an event is
judged against ``sector_mask`` as it stands at that edge, and ``trk_input``
keeps that value (``event_mask``) for the later hits of the event. A write of
``sector_mask`` during an event therefore applies from the first hit of the
next one, so no event is partly masked. This holds for back-to-back events
too, because the last hit of one event is judged at its own transfer edge and
not when its updates reach the banks. Ring writes load the register at an
edge that ends an even phase, and transfers end phase 3, so a write and a
transfer never fall on one edge.

Masked hits are counted in ``masked_hits`` (space 2, address 6), 32 bits,
which holds at 2^32 - 1. The count is raised at the edge after the masked
hit's transfer. A ring write of any value to address 6 clears it. A hit
counted at the edge of the clear is counted after it, so the count is then 1.
At one masked hit every four cycles the count reaches its ceiling after about
215 s at 12.5 ns and about 191 s at 11.11 ns.

The mask and the count change neither the schedule nor the limits: one hit
every four cycles for events of 129 hits or more, the release rule, and a
latency of at most 560 cycles from the last hit's transfer.

Schedule
--------

A free-running 2-bit phase counter counts the cycles of the schedule. It is 0
in the cycle that ends at the fourth ``core_clk`` edge after ``core_rst_n``
rises, so phase 3 ends at the seventh edge and every fourth edge after it.
``hit_ready`` can be high only in phase 3, so a hit is transferred at most once
in four cycles, at the edge that ends phase 3. The edges below are numbered
from that transfer edge E0. Cycle c0 follows E0 and is phase 0.

A memory reads at edge E when it latches the address at E. Its data lands after
the falling edge of the next cycle and is registered at E+1 by a read register
beside the macro. A write latched at E is done at the falling edge that
follows, so a read latched at a later edge returns the new word.

.. list-table:: Pipeline of one hit
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Left update
     - Right update
   * - E0
     - hit in the input register
     -
   * - E1
     - table port 1 reads {0, wire, bin}
     -
   * - E2
     - table read register
     -
   * - E3
     - lookup address register (cell, fine position, wire, half and valid for
       each column)
     - table port 1 reads {1, wire, bin}
   * - E4
     - transport register at the banks
     - table read register
   * - E5
     - bank port 1 reads the cell (fill read)
     - lookup address register
   * - E6
     - bank read register
     - transport register
   * - E7
     - bank port 0 writes the sum, forwarding register loaded
     - bank port 1 reads the cell
   * - E8
     -
     - bank read register
   * - E9
     -
     - bank port 0 writes the sum, forwarding register loaded

Table lookups read at the edges that end phases 0 and 2. Table accesses from the
ring use port 0 at the edges that end phases 1 and 3, so a lookup and a ring
access never fall on one edge.

Bank ports
----------

Each bank reads on port 1 and writes on port 0. Fill reads and fill writes use
the edges that end phases 0 and 2 (E5, E7, E9 and so on, the fill edges). Scan
reads and clears use the edges that end phases 1 and 3 (the scan edges). At the
full rate both ports are busy on every edge:

==========  ==============================  ==============================
Edge        Port 1 (read)                   Port 0 (write)
==========  ==============================  ==============================
fill edge   cell of update U(n)             sum of U(n-1)
scan edge   scan read of cell k             0 into cell k-1 (read 2 before)
==========  ==============================  ==============================

Every update carries its half as address bit 8, set by ``trk_input``, which
toggles the half after each transfer with ``last``. The write of the last
update of one event and the read of the first update of the next can fall on
one fill edge, each in its own half, and forwarding keeps them apart because it
compares the half too. After a core reset the first event fills half 0.

Forwarding
~~~~~~~~~~

An update read at edge E sees every write latched at E-2 or earlier. The write
latched at E itself belongs to the update read at E-2, and the SRAM gives no
defined word when one address is read and written on one edge. The full 9-bit
address of the update read at E is therefore compared with that of the update
written at E, and on a match the forwarding register, which holds the sum
written at E, replaces the read data. Updates two edges apart are the only
case, so one forwarding register is enough. The compare can be made from the
pipeline registers a cycle early, which leaves the loop as: read register or
forwarding register, add, saturate, ``din0``.

The left and right updates of one hit often address the same cell, and so do
the right update of one hit and the left update of the next. Every update
counts.

Saturation
~~~~~~~~~~

An update with count below 127 writes count + 1, sum_x + x and sum_w + w. At
count 127 the word is written back unchanged, so the sums never overflow
(sum_x stays within -381 to 381 and sum_w within -1016 to 889).

Scan and clear
--------------

The scan of an event starts at the first scan edge S at which all of the
following hold:

* the event's last write is done (the last hit's right update writes at E9, so
  S >= E10 of that hit),
* the previous scan has issued its read of cell 255,
* ``peak_room`` from ``trk_peak`` was high when the decision was made.

Cell k of every column is read at S + 2k and cleared (port 0 writes 0 to the
same 9-bit address) at S + 2k + 2. The scan address is a register in
``trk_event_ctrl`` with one transport register at the banks. The scanned word
is in the bank read register at S + 2k + 1 and in the transport register into
``trk_peak`` at S + 2k + 2, and ``row_valid`` is high in the cycle after that
edge. A scan is never stopped once it has started, because ``peak_room``
already counts a whole event (8 peaks and the end marker) besides all that is
in flight.

``peak_room`` is a register. The queue's fill in the next cycle, together
with the entries that open events may still write, is formed from registers
alone for every number of entries that the fit may pop (0 to 3), with and
without an event opening and a second write, and compared with the limit in
advance. The closing of an event, the second write and last the fit's pop,
which arrives late, then only select among the results.

After a core reset every bank writes 0 to all 512 addresses, one per cycle on
port 0, before any hit is accepted.

Peaks
-----

The scanned event has counts n[c][k] for columns c = 0 to COLUMNS-1 and cells
k = 0 to 255. A column outside that range counts 0, and k wraps modulo 256.
The cell (k, c) is a peak when n[c][k] >= threshold, n[c][k] >= 1, and for each
of its 8 neighbours (k+dk, c+dc):

* a preceding neighbour (dk = -1, or dk = 0 and dc = -1) is strictly lower,
* a following neighbour (dk = +1, or dk = 0 and dc = +1) is lower or equal.

Of two equal neighbours, only the one that comes first in (k, c) order can be
a peak: the lower cell, or within one cell the lower column, where cell 255
comes before cell 0 across the wrap. Two equal counts side by side, above,
below or diagonal therefore give one peak, and so does a rectangle of equal
counts. A plateau in which a later cell touches the earlier ones only through
following neighbours (a V of three equal cells, for example) gives one peak
for each such cell, and a column of equal counts all round the azimuth gives
none.
Peaks are ordered by row k = 1, 2, ..., 255 and then row 0, column ascending
within a row, because row 0 can only be decided once row 255 has arrived. The
first 8 peaks in that order are kept and the rest are dropped. Candidates leave
in that order, and the last one of the event carries last = 1.

Fit
---

All arithmetic is integer. Division truncates toward zero, ``>>>`` is an
arithmetic shift (floor), and ``mod 1024`` gives the remainder in 0 to 1023.
For a peak at (k, c) with n0 = n[c][k] and the sums Sx and Sw of that cell:

.. code-block:: text

   S3[j]     = n[j][k-1] + n[j][k] + n[j][k+1]     (0 outside the columns, k wraps)
   NL, NC, NR = S3[c-1], S3[c], S3[c+1]
   N         = NL + NC + NR
   d         = trunc(4 * (NR - NL) / N)
   curvature = 8*c + 4 + d
   num       = 16*Sx - d*K*Sw                      (K = curvature_slope, signed 8 bits)
   f         = trunc(num / n0), clamped to -512..511
   a         = 128*k + 64 + f                      (signed, 18 bits or more)
   phi_ref   = (a >>> 5) mod 1024
   phi_tc    = (phi_ref + ((P * (curvature - 32)) >>> 3)) mod 1024
                                                   (P = projection_slope, signed 8 bits)
   azimuth   = (phi_tc + 512) mod 1024
   quality   = min(n0 >> 2, 7)

Because (k, c) is a peak, NL is at most 3 x n0 - 2, NR at most 3 x n0 - 1
and NC at least n0, so d lies in -2 to 2. It is never below 0 in column 0 and
never above 0 in the last column, so the curvature stays within 0 to 63. The
numerator fits 20 signed bits (its magnitude is at most
6,096 + 2 x 128 x 1,016 = 266,192).

A count of 28 or more gives quality 7, and a word with found = 0 has quality 0.
Releases up to 1.2 gave the count divided by 16 (n0 >> 4) as the quality.

Release rule
------------

A word with ``last`` may be transferred at edge T only if one of these holds:

* the scan of the previous event has issued its read of cell 252 at or before
  edge T-1,
* that scan has finished,
* there is no previous event since the core reset.

The rule counts on the clear times of the previous scan, which hold because
a scan that has started is never stopped.

The previous event filled the half that the event after this one will fill.
Its read of cell 252 is at S + 504 <= T-1, so its last clear (cell 255) is at
S + 512 <= T+7. The first hit of the event after this one is transferred at
T+4 at the earliest and makes its first fill read at T+9 or later, after that
clear.

The scan of the previous event starts at S >= T_prev + 10. S + 504 and T are
both scan edges and T-1 is a fill edge, so S + 504 <= T-1 means
T >= S + 506 >= T_prev + 516. Consecutive
transfers with ``last`` are at least 516 cycles apart. Events of 129 hits or
more (129 x 4 = 516) therefore run at one hit every four cycles. Shorter events
are paced by the scan to one event every 516 cycles (a 20-hit event takes one
hit every 25.8 cycles on average), and the receiver absorbs the back-pressure.

``hit_ready`` is a register. It is high in phase 3 when the core is out of reset,
the sweep is done, enable is set, and either the release rule allows a ``last``
at the end of that cycle or the word presented in phase 2 was valid and had
last = 0. Because ``hit_ready`` is low in phase 2, the word seen then is the
word that is transferred in phase 3.

Latency
-------

The latency is counted from the edge T at which the last hit of an event is
transferred, because a hit that the block has not accepted cannot be timed by
it. A word that ``cand_valid`` presents from edge T + n has latency n.

The release rule leaves the previous scan at its read of cell 255 by T+4. With
``cand_ready`` high since the previous event's scan started, ``peak_room`` is
high at T+10 and the scan starts at S = T+10. It reads cell 255 at T+520 and
delivers row 255 into ``trk_peak`` at T+522. ``trk_peak`` decides row 0 three
cycles after row 255 arrives, and ``trk_fit`` presents the first word at most
21 cycles after row 255, so the latency is at most 543 cycles against the
budget of 560, with 17 cycles in hand. Only an event's final word has
last = 1, so a found = 0 word, or the only word of an event with one peak,
leaves after row 0 has been decided: an event with one peak or none presents
its first word at T+543. With more peaks the first word leaves once the second
peak has been decided, and so sooner.

Back-pressure and stalls
------------------------

``cand_ready`` low holds the output queue. When it is full the fit stops, then
the peak queue fills, then ``peak_room`` falls and the next scan does not start,
and then the release rule refuses the next word with ``last``. Hits without
``last`` are still accepted into the filling half meanwhile. No candidate and
no hit is lost, and the chain unwinds in the same order when ``cand_ready``
rises.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop reset synchronizer in their own domain. The ring
node acts from the third ``ring_clk`` edge after ``ring_rst_n`` rises.

The core's synchronizer has a third register, which samples the second one
and has no reset of its own. The flops that drive the table pins are reset
synchronously from it: the phase counter, the flag of the hit in the input
register, and the state, acknowledge and table selects of the configuration
handshake. They take their reset values at the second or third ``core_clk``
edge after ``core_rst_n`` falls and change only at clock edges, so a table
access that has begun is made whole, with its setup and hold met. Every other
core flop is reset asynchronously. Both groups leave reset together, and the
core acts from the fourth ``core_clk`` edge after ``core_rst_n`` rises.

A core reset alone clears the pipelines, the half and phase counters, the peak
and output queues and the configuration registers, enable, ``sector_mask`` and
``masked_hits`` included, and the next hit is the first of an event. After its
release every bank is swept to zero (512 cycles). ``hit_ready`` stays low until
the sweep is done and a write of enable = 1 that the ring sent after the reset
has been executed. The table contents are kept. Every event still in the block
is lost, with any of its candidates not yet transferred.

A ring command that is in flight across a core reset is not executed after
it. In its first cycle out of reset the core looks at the synchronized
request once. The request synchronizer has no reset and runs through the
reset, so it then shows the request of two edges before. A request that is high then belongs to a command taken before or
during the reset, and the core acknowledges it without executing it and marks
it not done. The ring node then answers that command with status 00, as for a
nop. Such a command may have been executed before the reset took hold (a table
write can be in the table), and the ring controller sends it again. A request
that rises after that first cycle is executed as usual. The mark travels with
the acknowledge, in a register without reset that stays still while the
acknowledge is high.

A ring reset alone clears the ring node (segment, request and state). A command
in flight is executed once if the core had already seen its request, and not at
all otherwise. Its response is lost, and the first update after the reset
returns status 00 if it keeps the ring's minimum spacing from the release. The
core keeps its configuration, the sector mask and the masked-hit count, and goes
on running.

Only the request, acknowledge and state registers of the handshake are reset.
The command register in the ring domain, and the read-data register and the
done mark in the core domain, have no reset, so a reset of one domain never
changes a command or a read word that the other domain is taking.

No port accepts a transfer while the logic behind it is in reset: ``hit_ready``
is low during a core reset and the sweep, ``cand_valid`` is low during a core
reset, and ring updates are ignored during a ring reset. Every SRAM chip select
is held inactive by logic while ``scan_mode`` is high. To leave scan mode,
``core_rst_n`` and ``ring_rst_n`` are held low and at least two ``core_clk``
edges are given with ``scan_en`` low, which reset the table pin registers
from their scan contents, before ``scan_mode`` falls. The resets are released
after ``scan_mode`` has fallen.

Clocks and modes
----------------

==============  ==========================  =========================================
Clock           Period                      Use
==============  ==========================  =========================================
``core_clk``    12.5 ns (80 MHz),           everything but the ring node,
                11.11 ns (90 MHz) in the    50 ns in scan shift
                90 MHz grade
``ring_clk``    50 ns (20 MHz)              ring node, asynchronous to ``core_clk``
==============  ==========================  =========================================

Release 1.4 is the 90 MHz grade of release 1.3. It has the function, ports
and footprint of release 1.3, and only the functional period of ``core_clk``
differs. Rates and latencies are counted in cycles and do not change.

The two domains meet only at the handshake, through two-flop synchronizers in
each direction.

Setup is timed at ss, 1.60 V, 100 C. Hold is timed at ss and at ff, fresh and
aged. Setup uncertainty is 0.375 ns and hold uncertainty 0.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 16 16 16

   * - Mode
     - Constraints
     - Clocks
     - Cells early / late
     - Nets early / late
     - SRAM early / late
   * - ``func_aged``
     - ``constraints/func.sdc``
     - 12.5 or 11.11, 50 ns
     - 0.95 / 1.113
     - 0.95 / 1.05
     - 0.90 / 1.166
   * - ``func_fresh``
     - ``constraints/func.sdc``
     - 12.5 or 11.11, 50 ns
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.90 / 1.10
   * - ``shift_aged``
     - ``constraints/shift.sdc``
     - 50, 50 ns
     - 0.95 / 1.113
     - 0.95 / 1.05
     - 0.90 / 1.166
   * - ``shift_fresh``
     - ``constraints/shift.sdc``
     - 50, 50 ns
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.90 / 1.10

``func_aged`` is the main mode. The aged late derate adds 6% to the 5% OCV
(1.05 x 1.06 = 1.113). The SRAMs have a typical view only and get 10% both
ways, or 1.10 x 1.06 = 1.166 late when aged. Figures on SRAM paths at the slow
corner are therefore estimates. The shift modes hold ``scan_en`` and
``scan_mode`` at 1.

The derates, the transition and fanout limits and the trunk rule are generated
at build time from the installed PDK's Liberty and LEF by the grade script,
which fails if a generated value is looser than the PDK's own. The one written
exception is the SRAM address and mask pins (see Timing budget). The
constraints are described in the constraints reference.

Floorplan
---------

The plan outline is derived from the areas at 45% starting utilization, with
macros, cells and taps counted over the core:

=====================================  ==============
Item                                   Area
=====================================  ==============
10 SRAMs of 683.1 x 416.5 um           2.85 mm2
cells (about 34,000)                   about 0.45 mm2
core at 45%                            7.32 mm2
core at 3:2                            3.31 x 2.21 mm
=====================================  ==============

The floorplan reference repeats this derivation with the cell area of the
synthesized netlist (0.168 mm2 before scan) and the taps, which gives a core
of 3.20 x 2.14 mm in the run ``place_fences``.

The data flows from west to east:

* ``trk_input`` sits in a west strip at mid-height beside the hit pins.
* The two table SRAMs form a column behind it, and the lookup logic sits at
  their read ports.
* The 8 bank SRAMs stand in two columns of four in the middle, on either side
  of a vertical channel that carries the address spine from the lookup and the
  scan data to the peak finder. Each bank's logic, its read register and its
  transport registers settle in the channels at its own macro's ``dout1`` and
  ``din0`` edges by connectivity, without a guide.
* ``trk_peak`` and ``trk_fit`` take their scan rows from all eight banks, and
  the placer settles them in the vertical channel between the bank columns,
  which is widened to 500 um for them. Their candidate outputs cross the east
  bank column to the east pins through the registered output queue.
* ``trk_ring`` settles beside the configuration registers at mid-height, with
  its ports on the north edge.

Guides and fences were tried and dropped, because the placer keeps repair
buffers out of a fence, and the nets into the fences then broke their slew
and load limits (floorplan reference, section Placement).

Three SRAM columns take 2.05 mm of the width and four banks with three
channels of 60 um take 1.85 mm of the height, which leaves 1.26 mm across and
0.36 mm up the plan outline for the strips and the wider channels. Channels are
at least 60 um wide.
Each macro's orientation is chosen so that its port pins face the logic
channel. Macros lie on the placement grid and against the core edge where a
row would be shorter than 14 um.

========================================  ============================
Pins                                      Edge
========================================  ============================
``hit_*``                                 west
``cand_*``                                east
``ring_*`` (with clock and reset)         north
``scan_*``                                south
``core_clk``, ``core_rst_n``              south, at the southwest corner
========================================  ============================

Signals route on met1 to met4. The power grid uses met4 and met5. Coordinates
and the scripts' queries are given in the floorplan reference.

Clock tree
----------

``core_clk`` enters at the southwest corner. A trunk of double-width met4 and
met5 (0.6 um and 3.2 um) runs as an unloaded feed of about 2.8 mm from the
corner to the middle of a horizontal spine at mid-height. The spine splits
there into equal east and west halves of about 1.65 mm, and the ribs leave it
at points of equal delay into the logic channels. Trunk buffers are placed by
script. Feeding the spine at its middle keeps its two ends within the trunk's
skew budget and its transition within limits (a spine fed from one end would
put 0.9 ns between its first and last taps).

Below the rib taps the local trees are built on met1 to met4, because the
SRAM ``clk1`` pins are on met4. Each SRAM clock pin hangs on the same leaf as
the registers that talk to it. Every tap gets a minimum as well as a maximum
arrival. Leaves are built to about 0.23 ns of transition at ss, so that clock
pins stay within 150 ps at typical, and every clock net stays within 0.5 ns.

==============  =============  ========
Stage           Insertion      Skew
==============  =============  ========
feed, spine     1.6 ns         0.1 ns
ribs            0.7 ns         0.1 ns
leaves          1.0 ns         0.3 ns
total           3.3 ns         0.5 ns
limit           3.5 ns         0.6 ns
==============  =============  ========

Budgets are at ss, aged, over all registers and SRAM clock pins.

SRAM read data is driven invalid during the precharge that follows the next
rising edge at the macro's clock pin, and no Liberty arc shows this. The
read register must have taken its data, hold time included, before that edge
reaches the macro, because the precharge delay is not characterised and the
data is taken as unknown from the macro's edge (the SRAM model with its
``T_HOLD`` at 0). At every corner, fresh and aged, the macro's clock pin must
therefore trail the clock pin of each of its read registers by the register's
hold time at that corner plus the hold uncertainty of the constraints
(0.05 ns), which stands for the variation between the two clock paths. The
hold times of the read registers at the slews of the tree are negative at
every corner, −0.05 to −0.04 ns at ff and lower at tt and ss, so the
requirement is at most about 0.01 ns. A script of the project checks it at
every corner as an estimate. ``ring_clk`` enters on the north edge and gets a small local tree
there. The trunk check reads the routed database and fails if any trunk
segment lies off met4 and met5 or is narrower than double width.

Power grid
----------

Rails run on met1. Straps run vertically on met4 and horizontally on met5, and
the met4 pitch leaves tracks for signals. Over each SRAM, met5 straps join the
macro's met4 ring. The supply pins are the met5 strap ends on the west and
east edges, and sign-off feeds the grid there.

The static IR-drop limit is 3% on each rail, 48 mV of the 1.60 V supply, at the
workload's power with 3 mW counted for each SRAM (30 mW, 18.8 mA in all). The
block is one flat level, so the whole limit applies from its own supply pins.

==================================  ===========
Share of the drop                   Budget
==================================  ===========
met5 straps                         24 mV
met4 straps and vias to met5        12 mV
met1 rails and vias to met4         12 mV
total per rail                      48 mV
==================================  ===========

A met5 strap fed from both ends and loaded evenly drops I x R / 8 at its
middle. Across the 3.31 mm width at 0.0285 ohm per square, the met5 share
needs about 0.49 um of met5 strap width per net, summed over the straps, for
every mA drawn evenly by the block. A load at the middle counts twice, and the
banks sit near the middle, so the SRAMs' 18.8 mA need up to about 18 um. The
grid of the floorplan reference has 67 um of met5 per net, enough for about
135 mA of even load on the met5 share. The logic's current comes from the
workload's activity, 103.56 mW in release 1.4 (run record ``release_1_4``),
and sign-off's IR check measures the result.

Scan
----

Every flop is a scan flop. There are 7 chains on ``core_clk`` (``scan_in[6:0]``
to ``scan_out[6:0]``) and one on ``ring_clk`` (bit 7), and a chain never mixes
clocks. Flops are swapped after the floorplan and stitched by location after
the first global placement. Clock gates are ``sdlclkp`` cells with their scan
enable on ``scan_en``. ``scan_mode`` bypasses the reset synchronizers and holds
every SRAM chip select inactive. The RTL declares the scan ports and ties
``scan_out`` low, and shift runs at 20 MHz.

Timing budget
-------------

The bank loop sets the clock. Its budget at ss, aged, at 80 MHz:

==========================================  ==========
Item                                        ns
==========================================  ==========
period                                      12.50
setup uncertainty                           -0.375
clock skew                                  -0.60
clock OCV on the uncommon path (about)      -0.30
SRAM ``din0`` setup (0.103 x 1.166)         -0.12
left for cells and wires                    11.1
the same before the 1.113 derate            10.0
==========================================  ==========

The budget of the 90 MHz grade is derived in the same way in the constraints
reference (Budget at 11.11 ns).

A scan flop costs about 0.18 ns a path. The loop (read register or forwarding
register, field adds with a prefix adder, hold at count 127 and about 1 mm of
wire to ``din0`` around the macro) is planned at about 6 ns nominal, which
leaves about 4 ns. A ripple adder would take about 13 ns, so the adders are
prefix adders. The first synthesis mapped them into a carry chain, and its
unbuffered report with ideal clocks has one bank loop 14 ps short. The placed
run ``place_fences`` meets every path with 2.22 ns to spare.

SRAM read data leaves 0.38 to 0.53 ns after the falling edge at typical (up to
0.62 ns with the aged derate), so a read register has a little under half a
period, about 4 ns after uncertainty and skew.

The eight cell addresses travel up to 2.5 mm from the lookup to the banks, and
the scan words of all columns travel up to about 2.4 mm to the peak finder.
Each crossing has one transport register stage and so a whole cycle of 10 ns
nominal, of which a buffered route of that length takes a small part.

The SRAM view limits address and mask pins to 0.04 ns of transition, which no
cell of the library meets at ss (``buf_16`` gives 0.046 ns into a bare pin).
Those pins are listed as macro pins with that reason and held to 0.1 ns,
which a driver placed beside them meets. The limit stands in the grade step's
run-time copy of the SRAM view, because the timer takes no transition limit on
a single pin. The transport registers
at the banks are those drivers.

The trial netlist must reach a placed slack at ss, aged, with scan flops, clock
gates, OCV and uncertainty, within 5% of the period (-0.625 ns). Long paths are
mended in the RTL until it does.

Sizes and margins
-----------------

================================  ==============  ==============  ==========
Quantity                          Plan            Limit           Margin
================================  ==============  ==============  ==========
core outline                      3.31 x 2.21 mm  3:2, 45%
latency, last hit to first word   543 cycles      560 cycles      17 cycles
hit interval (events >= 129)      4 cycles        4 cycles        0
``last`` spacing                  516 cycles
clock insertion                   3.3 ns          3.5 ns          0.2 ns
clock skew                        0.5 ns          0.6 ns          0.1 ns
bank loop, nominal                about 6 ns      10.0 ns         about 4 ns
static IR drop per rail           budget 48 mV    48 mV
================================  ==============  ==============  ==========

These are plan figures derived above. The measured figures, with the runs
that made them, are in the table of targets of the README and in the run
records. In release 1.4 the clock insertion, 3.129 ns at most, meets the plan,
and the skew, 0.545 ns, misses the plan figure; both meet their limits (run
record ``release_1_4``). Figures on SRAM
paths are estimates because the SRAM has a typical view only.
