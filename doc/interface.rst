Honeybee-TRK interface
======================

``trk_top`` takes hits on a valid/ready stream from the front-end receiver,
sends candidates on a valid/ready stream to the decision logic, and is loaded
and read over a daisy-chained register ring on its own clock. This reference
gives what is seen at the ports and registers. The design behind it, and the
rules and numbers that it refers to, are in the specification.

Ports
-----

The only parameter is COLUMNS (6 to 8, default 8).

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 12 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 90 MHz in release 1.4 and 80 MHz in releases 1.0 to 1.3
       (20 MHz in scan shift), southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, released through the core domain's
       synchronizer
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 20 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring reset, active low, released through the ring domain's
       synchronizer
   * - ``hit_valid``
     - in
     - 1
     - ``core_clk``
     - 4.5 ns
     - a hit word is presented
   * - ``hit_data``
     - in
     - 24
     - ``core_clk``
     - 4.5 ns
     - hit word (sector, wire, bin, tag, last)
   * - ``hit_ready``
     - out
     - 1
     - ``core_clk``
     - 4.5 ns
     - registered, the block takes the word at this edge
   * - ``cand_valid``
     - out
     - 1
     - ``core_clk``
     - 6.5 ns
     - registered, a candidate word is presented
   * - ``cand_data``
     - out
     - 32
     - ``core_clk``
     - 6.5 ns
     - registered, candidate word
   * - ``cand_ready``
     - in
     - 1
     - ``core_clk``
     - 6.5 ns
     - the decision logic takes the word at this edge
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - serial input of the ring segment
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - one-cycle pulse, command taken and response loaded
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 20 ns
     - registered, bit 47 of the segment
   * - ``scan_en``
     - in
     - 1
     -
     - not timed
     - shift enable of every chain and clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - static
     - test mode, bypasses the reset synchronizers and disables every SRAM
   * - ``scan_in``
     - in
     - 8
     - see function
     - 20 ns (shift)
     - chain inputs, bits 6:0 on ``core_clk``, bit 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - see function
     - 20 ns (shift)
     - chain outputs, tied low in the RTL until scan insertion, no function
       in the functional modes

The budget is the delay outside the block on an input or output, counted from
the mean clock arrival at the registers, with a minimum of 0. Inputs are driven
by ``sky130_fd_sc_hd__buf_4`` and the clocks by ``sky130_fd_sc_hd__clkbuf_8``.
Outputs see 10 fF, and the candidate outputs 20 fF. Pin edges are given in the
specification.

``scan_en`` has no budget. The constraints hold it at 0 in the functional
modes and at 1 in shift, so no mode times a change of it. Neither the delay
from the pin to the scan enables of the flops and clock gates nor its arrival
ahead of a clock edge is checked. The tester must let it settle before the
next edge of either clock, and the time that this takes has not been
measured.

Hit stream
----------

A hit is transferred at a rising edge of ``core_clk`` at which ``hit_valid``
and ``hit_ready`` are both high. The source must hold ``hit_valid`` high and
``hit_data`` unchanged from the cycle in which it raises ``hit_valid`` until
the word is transferred.

``hit_ready`` is a register and depends on no input of the same cycle. It is
high at most in one cycle of every four (phase 3 of the specification's
schedule), and only when the core is out of reset, the clearing sweep is done
and enable is set. A word with ``last`` is taken only when the release rule of
the specification allows it. Otherwise ``hit_ready`` stays low while that word
is presented, and the source keeps presenting it. A hit of a sector that
``sector_mask`` masks is taken and paced in the same way.

Candidate stream
----------------

A candidate is transferred at a rising edge of ``core_clk`` at which
``cand_valid`` and ``cand_ready`` are both high. Once ``cand_valid`` is high it
stays high, with ``cand_data`` unchanged, until the word is transferred.
``cand_valid`` is low during a core reset.

Every event whose last hit was transferred, masked or not, gives at least one
word and at most 8. Events leave in the order of their last hits, the words of
an event are contiguous and leave in the specification's peak order, and only
the final word of an event has last = 1. With ``cand_ready`` held low, no word is lost and no
word is reordered.

Register ring
-------------

The ring node holds a 48-bit segment between ``ring_in`` and ``ring_out``.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
47:46    op           command op, or response status
45:43    space        address space
42:32    address      address within the space
31:0     data         write data, or read word
=======  ===========  ====================================================

At a rising edge of ``ring_clk`` with ``ring_update`` low, the segment shifts
by one bit: bit 0 takes ``ring_in`` and every other bit takes the bit below it.
``ring_out`` is bit 47 itself. The first bit shifted in is therefore the op
MSB, and the first bit shifted out of a response is the status MSB.

At a rising edge with ``ring_update`` high, the segment does not shift. The
node takes the segment as its new command, if the handshake with the core is
idle, and loads the segment with the response to the previous command. After
that edge ``ring_out`` shows bit 47 of the response, and after the n-th
following shift edge it shows bit 47 - n. ``ring_update`` must be high at one
edge only.

==  ==========  ===========================================================
Op  Command     Status in the response
==  ==========  ===========================================================
00  nop         idle: no command since the ring reset, the previous
                command was a nop, or it was cut off by a core reset and
                not executed after it
01  write       write done
10  read        read done, data holds the word read
11  nop         busy: the previous command had not completed, and the
                command presented with this update was dropped
==  ==========  ===========================================================

With status 01 and 10 the space, address and data fields are those of the
command as sent, except that a read returns the word read in data. With status
00 and 11 the other fields are 0. After a busy response the pending command
still completes, and its response is loaded at a later update.

An update at least 16 ``ring_clk`` cycles after the previous update, or after
``ring_rst_n`` rises, always finds the handshake idle, while ``core_clk`` runs
and the core is out of reset. An earlier update can find it busy.

Spaces and registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 14 8 50

   * - Space
     - Address
     - Bits
     - Reset
     - Access
     - Function
   * - 0
     - 0 to 511
     - 31:0
     - none, kept
     - rw
     - ``u_table_low``, table bytes of columns 0 to 3
   * - 1
     - 0 to 511
     - 31:0
     - none, kept
     - rw
     - ``u_table_high``, table bytes of columns 4 to 7; bytes of columns that
       are not built are stored and read back, and no hit uses them
   * - 2
     - 0
     - 0
     - 0
     - rw
     - control: enable
   * - 2
     - 1
     - 6:0
     - 0
     - rw
     - threshold of the peak rule
   * - 2
     - 2
     - 7:0
     - 0
     - rw
     - ``curvature_slope`` (K), signed
   * - 2
     - 3
     - 7:0
     - 0
     - rw
     - ``projection_slope`` (P), signed
   * - 2
     - 4
     - 0
     - see function
     - ro
     - status: sweep busy, 1 from the core reset until the sweep is done
   * - 2
     - 4
     - 1
     - 0
     - ro
     - status: enable, a copy of control bit 0
   * - 2
     - 5
     - 15:0
     - 0
     - rw
     - ``sector_mask``, bit n masks the hits of sector n, applied from the
       first hit of the next event
   * - 2
     - 6
     - 31:0
     - 0
     - rw
     - ``masked_hits``, the number of masked hits, holds at 2^32 - 1; a
       write of any value clears it
   * - 2
     - 7 to 2047
     -
     -
     -
     - read 0, writes ignored
   * - 3 to 7
     - any
     -
     -
     -
     - reserved: read 0, writes ignored, status still done

Table spaces use address bits 8:0 and ignore bits 10:9. Registers decode all
11 address bits. Unused bits read 0, and writes to status are ignored. The
table contents are undefined after power-up and no reset changes them, so every
table word that a hit can address must be written before enable is set. The
configuration registers, ``sector_mask`` and ``masked_hits`` included, are
cleared by a core reset and not by a ring reset.

Ring accesses to a table use its port 0 at the edges that end phases 1 and 3
only. A table word read over the ring is the table word at that edge.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer.
The ring node acts from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and the core from the fourth rising edge of ``core_clk``
after ``core_rst_n`` rises (with the release meeting the synchronizer's
recovery time). A ring update or shift at the first two edges is ignored, and
the segment reads 0 until then.

A core reset alone clears the core and then sweeps the banks (512 cycles), and
``hit_ready`` stays low until the sweep is done and enable has been written
again by a command sent after the reset. A ring reset alone clears only the
ring node. The specification gives what each keeps and loses.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Left and right updates of one hit on one cell
     - Both count: count + 2, and x and w of each side added.
   * - Updates of successive hits on one cell
     - Every update counts, at one hit every four cycles too.
   * - Last update of one event and first update of the next on one cell
       index
     - Each counts in its own event's half.
   * - Fill update and scan clear on one cell
     - Cannot meet. The release rule keeps a half's last clear ahead of its
       next fill, and fills and clears use edges of opposite parity.
   * - Ring table write and a lookup of the same address
     - Never on one edge. The write uses port 0 at the end of phase 1 or 3, and
       lookups read on port 1 at the end of phase 0 or 2, so a lookup sees
       every write done at an earlier edge and none done later. The left and
       right lookups of one hit can fall on either side of a write. A hit
       transferred after the response 01 of a write has been shifted out uses
       the new word. For hits already in the block the order is free.
   * - Ring table read and a lookup
     - No effect on each other (different ports, both reads).
   * - Write of threshold, K or P while an event is scanned or fitted
     - The order is free, and candidates of that event can use either value.
       The configuration is written while enable is 0 and the block holds no
       event.
   * - Write of ``sector_mask`` while an event is transferred
     - The event keeps the mask that stood at its first hit, and the new mask
       applies from the first hit of the next event, back-to-back events
       included.
   * - Write to ``masked_hits`` and a masked hit counted at one edge
     - The count is cleared and the hit counted after the clear, so it reads
       1.
   * - Write of enable = 0 while hits arrive
     - ``hit_ready`` falls from the next phase 3 that is decided after the
       write. The presented word waits, events already complete are scanned
       and sent, and nothing is lost.
   * - Ring update while the handshake is busy
     - Status 11, the command presented is dropped, and the pending command
       completes with its response at a later update.
   * - Ring update during a ring reset
     - Ignored.
   * - Ring reset during a command in flight
     - The command is executed once if the core had already seen it, and
       otherwise not at all. Its response is lost. The first update after the
       reset returns status 00 and takes its command, unless it comes too
       early (status 11, command dropped).
   * - Core reset during a command in flight
     - Updates in the meantime return status 11. The core does not execute
       the command after the reset, and its response is status 00. A command
       that the core had executed before the reset and whose acknowledge had
       reached the ring answers 01 or 10 as usual. A table write answered
       with 00 may or may not be in the table, and the controller sends it
       again.
   * - ``cand_ready`` low while peaks are found
     - The output queue, fit, peak queue, next scan and next ``last`` stall in
       turn. No candidate is lost.
   * - Hit presented during the clearing sweep or before enable is set
     - ``hit_ready`` is low.
   * - Hit with ``last`` presented before the release rule allows it
     - ``hit_ready`` is low in phase 3 until it allows.

Integration notes
-----------------

* To leave scan mode after a shift, ``core_rst_n`` and ``ring_rst_n`` must
  both be low, and at least two rising edges of ``core_clk`` must come with
  ``scan_en`` low before ``scan_mode`` falls. ``scan_mode`` holds the chip
  selects inactive only while it is high, and those edges reset the registers
  that drive the table pins, which otherwise still hold scan data and could
  write a table word. The flops of the ring node hold scan data as well, and
  the ring reset returns them to their reset values before the node can act.
  The testbench releases the resets after ``scan_mode`` has fallen,
  ``ring_rst_n`` first, and no other order has been tested. The integration
  notes (section Scan) give the whole order step by step.
* A ring command that answers 00 in place of 01 or 10 was cut off by a core
  reset and must be sent again.
* The receiver must hold a hit word stable while ``hit_valid`` is high and
  ``hit_ready`` low, and must absorb the back-pressure of events shorter than
  the specification's full-rate length.
* The ring controller must space updates by at least the minimum given under
  Register ring, counted from the release of ``ring_rst_n`` too, and pulse
  ``ring_update`` for one cycle. A read is answered at the next update, so a
  read is followed by a nop (or any command) to fetch its word.
* After power-up the tables and registers are loaded and then enable is
  set. A core reset keeps the tables and clears the registers, so after it
  only the threshold, the two slopes, the sector mask and enable are written
  again, together with any table write that was answered 00.
* ``core_clk`` must run during and after a core reset for the sweep to finish.
