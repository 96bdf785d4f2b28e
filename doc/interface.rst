.. -----------------------------------------------------------------------------
.. interface.rst: ports, ring frames and registers of the sequencer
.. -----------------------------------------------------------------------------

=====================
Sequencer interfaces
=====================

1. Ports
========

Every input is sampled by a port register before any logic, and every output
comes from a register. The ports are listed in the following table. Budgets
count from the mean clock arrival at the port registers.

=====================  =====  ===========  ==========  ===============================================
Port                   Dir    Clock        Budget      Use
=====================  =====  ===========  ==========  ===============================================
``clk``                in     \-           \-          core clock, 1.176 ns
``rst_n``              in     async        \-          core reset, low active
``ring_clk``           in     \-           \-          ring clock, 10 ns
``ring_rst_n``         in     async        \-          ring reset, low active
``in<p>_tdata[63:0]``  in     clk          590 ps      ingress data, byte 0 in bits 7:0
``in<p>_tkeep[7:0]``   in     clk          590 ps      byte enables
``in<p>_tuser[3:0]``   in     clk          590 ps      local session id
``in<p>_tlast``        in     clk          590 ps      last beat of a message
``in<p>_tvalid``       in     clk          590 ps      beat valid
``in<p>_tready``       out    clk          590 ps      port ready
``eg_tdata[127:0]``    out    clk          420 ps      egress data, byte 0 in bits 7:0
``eg_tkeep[15:0]``     out    clk          420 ps      byte enables, in 4-byte groups
``eg_tuser[30:0]``     out    clk          420 ps      {port, session, arrival time}
``eg_tlast``           out    clk          420 ps      last beat of a message
``eg_tvalid``          out    clk          420 ps      beat valid
``eg_tready``          in     clk          420 ps      MAC ready
``time_in[63:0]``      in     clk          520 ps      chip time
``time_in_valid``      in     clk          520 ps      chip time valid
``time_out[63:0]``     out    clk          420 ps      chip time, 4 cycles later
``time_out_valid``     out    clk          420 ps      its valid, 4 cycles later
``ring_rx[7:0]``       in     ring_clk     4.0 ns      ring byte in
``ring_rx_valid``      in     ring_clk     4.0 ns      byte valid
``ring_rx_sof``        in     ring_clk     4.0 ns      first byte of a frame
``ring_tx[7:0]``       out    ring_clk     4.0 ns      ring byte out
``ring_tx_valid``      out    ring_clk     4.0 ns      byte valid
``ring_tx_sof``        out    ring_clk     4.0 ns      first byte of a frame
``ring_alert``         out    ring_clk     4.0 ns      a port alert is present or kept in ALERT_SEEN
``scan_en``            in     both         4.0 ns      scan shift enable, 0 in func
``scan_mode``          in     static       \-          test mode, 0 in func
``scan_in[15:0]``      in     shift        4.0 ns      scan chain inputs
``scan_out[15:0]``     out    shift        4.0 ns      scan chain outputs
=====================  =====  ===========  ==========  ===============================================

``<p>`` is 0 to 7. The ring and scan budgets count from ``ring_clk`` and, in
shift, from either clock, which have one waveform there.

Each reset pin is sampled by two flops on its own domain's clock, so both its
assertion and its release reach the domain two rising edges after the pin
moves. The clock must run while the pin is low, and the pin must be low at two
rising edges of that clock or more.

From release 1.3, ``ring_alert`` is the OR of ALERT_PORTS and ALERT_SEEN
(section 5.2), registered on ``clk`` and brought to ``ring_clk`` through two
flops. It therefore rises for every alert, however short, and stays high
until every bit of ALERT_SEEN is cleared and no alert is present. In earlier
releases it followed ALERT_PORTS alone, so an alert that rose and fell
between two ring edges never reached it.

2. Ingress
==========

A beat transfers on a rising edge of ``clk`` where ``in<p>_tvalid`` and
``in<p>_tready`` are both high. A message is 2 to 8 beats. Every beat but the
last has ``tkeep`` 0xFF, and the last has 0x0F or 0xFF, so that a message is
a whole number of 32-bit words. Its length in words is ``2*(beats-1) + 1``
or ``+ 2`` and must be 4 to 16 (16 to 64 bytes). ``tuser`` is the local
session id, which must be below ``S`` and must not change inside the
message.

The arrival time of a message is the value of the port's 24-bit chip-time
copy in the cycle in which its first beat is in the port register. Every
stamper sees chip time through the same register depth (4 cycles from
``time_in``), so arrival times of different ports compare directly.

The outcomes at the first beat and at the last beat are given in the
following table, in order of precedence. A message to a masked session or to
one without a free slot is still checked to its last beat, so a malformed
one counts only DROP_MALFORMED. A dropped message leaves no trace beyond its
counter.

============================================================  ========================
Condition                                                     Outcome
============================================================  ========================
input after a core reset, up to and including a tlast         dropped, DROP_RESET once
session id S or more, bad length, bad tkeep, tuser changed    dropped, DROP_MALFORMED
session masked at the first beat                              dropped, DROP_MASKED
session without a free slot at the first beat                 dropped, DROP_NO_SLOT
otherwise                                                     accepted, ACCEPTED
============================================================  ========================

``in<p>_tready`` is low while the core is in reset, in every cycle whose
chip-time copy is invalid and in the cycle before it (a beat taken at the end
of a cycle is stamped in the next), while the port's write buffer has 2 or
fewer of its 6 words free, and while any unmasked session of the port has used slots at or above a
nonzero threshold, counting its messages from the last beat until their pop. A
threshold above ``K`` (11 to 15) is never reached. The message in progress is
not counted there. The compare rises in the cycle after the last beat is in
the port register, and ``tready`` is low from the cycle after that, so one
message can start in the cycle after the compare rises. Used slots in STATUS and for the DROP_NO_SLOT rule count a message from
its first beat until its pop. A pop frees its slot for a first beat at the
port 4 cycles after the pop at the latest.

3. Egress
=========

A beat transfers on a rising edge of ``clk`` where ``eg_tvalid`` and
``eg_tready`` are both high. A message of ``w`` words leaves as
``ceil(w/4)`` beats of 128 bits, with byte 0 of the message in bits 7:0 of
the first beat. ``eg_tkeep`` is 0xFFFF on every beat but the last, whose
value follows from ``w mod 4`` as listed in the following table.

===========  ================
w mod 4      last ``eg_tkeep``
===========  ================
0            0xFFFF
1            0x000F
2            0x00FF
3            0x0FFF
===========  ================

``eg_tuser`` holds the same value on every beat of a message, as listed in
the following table.

=======  ===================================
Bits     Field
=======  ===================================
30:28    ingress port
27:24    local session id
23:0     arrival time
=======  ===================================

The beats of a message are contiguous unless ``eg_tready`` is low. The block
never lowers ``eg_tvalid`` inside a message while it has the message's next
beat, and sustains one 64-byte message every 4 cycles while an eligible head
exists and ``eg_tready`` is high. After a stall that filled the egress FIFO
of 12 beats, the first message popped after ``eg_tready`` rises may start up
to 3 cycles late, because pops come only at the pop slot with 4 free beats.

Messages leave in key order among eligible heads, with the key order and
eligibility of the specification, sections 5.1 and 5.2. Each session's
messages leave in the order in which they arrived.

4. Chip time
============

``time_out`` and ``time_out_valid`` equal ``time_in`` and ``time_in_valid``
exactly 4 cycles of ``clk`` earlier, from the 4th cycle after the core leaves
reset. The valid stages are reset, so ``time_out_valid`` is 0 from the
second cycle of a core reset until then. In the first cycle, in which the
synchronized reset rises, both outputs still equal the inputs of 4 cycles
earlier. The block uses
only ``time_in[23:0]`` itself.

Time may advance by any amount between cycles, and the block takes it as
given. A boundary at a multiple of 2^23 ticks that time crosses while
``time_in_valid`` is low counts in the first cycle of valid time after it.
The key order of the specification, section 5.1, is exact while time advances
by less than 2^23 ticks from one valid time to the next, whatever the number
of cycles without valid time between them, except between two saturated keys
(age 3). After a larger step, keys of one age can spread over half the circle
or more, and such keys leave in any order.

5. Control ring
===============

5.1 Frames
----------

A frame is four bytes on four consecutive ``ring_clk`` cycles, each with
``ring_rx_valid`` high, the first with ``ring_rx_sof`` high. A gap inside a
frame is not allowed. The bytes are listed in the following table.

=====  ===================
Byte   Content
=====  ===================
0      header
1      address bits 15:8
2      address bits 7:0
3      data
=====  ===================

The header bits are listed in the following table.

=====  ===============  =============================================
Bits   Name             Meaning
=====  ===============  =============================================
7      WRITE            1 for a write, 0 for a read
6      DONE             set by the node that executed the frame
5      NOT_EXECUTED     set with DONE when the frame was not executed
4      \-               0
3:0    HOP              nodes still to pass before the target
=====  ===============  =============================================

Each node sends every byte out 4 ``ring_clk`` cycles after it arrives, with
its valid and sof. A frame with DONE = 0 and HOP > 0 leaves with HOP - 1. A
frame with DONE = 0 and HOP = 0 is executed: it leaves with DONE = 1, a write
is applied, and a read leaves with the register's value in its data byte. A
frame that is not executed, because the core is in reset or for the reasons
below, leaves with DONE = 1 and NOT_EXECUTED = 1, a read's data byte is 0x00,
and a write is not applied. A frame with DONE = 1 passes unchanged. Frames may
follow each other on consecutive cycles.

A read takes its value within the frame's 4-cycle delay, and a write waits in
a crossing of 4 entries until the core takes it. The node therefore executes
frames only while the core clock runs fast enough for a read and the crossing
has room. It counts core clock cycles between ring clock ticks, and it watches
a level that the core returns for each tick, which stops moving when ``clk``
stops. Its answers to frames for this block are given in the following table.
A bound counts from the change of ``clk`` to the rising edge of ``ring_clk``
at which the frame's header leaves.

=================================  ===========================================================
Core clock                         Frames for this block
=================================  ===========================================================
period 1.25 ns or less             executed
period above 1.25, below 1.38 ns   either answer
period 1.38 ns or more             NOT_EXECUTED from at most 16 ring cycles after the change
stopped                            NOT_EXECUTED from at most 10 ring cycles after the last
                                   rising edge of ``clk``, or 11 ring cycles after
                                   ``ring_rst_n`` last rose, whichever is later
back at 1.25 ns or less            executed from at most 13 ring cycles after the first
                                   rising edge of ``clk`` at that period
=================================  ===========================================================

After power-up, frames for this block are executed from at most 16
``ring_clk`` cycles after the first ring reset ends, within the other bounds
of this section. Between these bounds a frame may get either answer, and an
executed frame has its effect as follows. In shift mode the core clock runs at 10 ns, so every
frame for this block leaves with NOT_EXECUTED = 1.

A write that leaves executed is applied exactly once. While four writes wait
in the crossing, every frame for this block leaves NOT_EXECUTED, so no write
is dropped for want of room. Writes that wait when ``clk`` stops are applied
in their order, ahead of any later write, by the 8th rising edge of ``clk``
after it runs again. Section 6 gives the resets that meet them.

A read that leaves executed carries the register's value if ``clk`` runs at
1.43 ns or less throughout the ring cycle after its header leaves. Otherwise
its data byte can be 0x00 or the value fetched for an earlier read of this
block, one that left NOT_EXECUTED included, which
can happen only inside the bounds of the table. A read whose header leaves
in the first ring cycle after ``clk`` runs again can return the value from
before the writes that waited in the crossing.

After a ring reset the node passes nothing until a byte with
``ring_rx_sof`` arrives, and treats that byte as a header. A frame is taken
if its first byte is sampled at the second ``ring_clk`` edge after
``ring_rst_n`` rises or later, and a write taken at that edge is applied.
``ring_tx_valid`` is 0 from the third ``ring_clk`` edge after ``ring_rst_n``
falls, since the reset synchronizer samples the pin in two flops.

While ``clk`` runs, frames for this block leave with NOT_EXECUTED = 1 from at
most 3 ring cycles after ``rst_n`` falls until at most 7 ring cycles after it
rises. A write is never applied twice, and never applied after a core reset
that began after it was answered, and section 6 gives the writes that meet a
reset of either domain. A read that overlaps the start of a core reset
returns the old value, the reset value or 0x00. A write frame cut short before
its data byte leaves with DONE and is not applied.

5.2 Registers
-------------

The registers are 8 bits wide. Unmapped addresses read 0x00 and ignore writes.
Registers marked RC count events and clear on any write. In a register
marked W1C, a write clears each bit written as 1 and leaves the others.
Per-session registers are at ``0x1000 + 8g`` for the global session
``g = port*S + local``, and per-port registers at ``0x0100 + 16p``. The map
is given in the following table.

=================  ===============  ======  =======  =================================================================
Address            Name             Access  Reset    Meaning
=================  ===============  ======  =======  =================================================================
0x0000             ID               RO      0x51     block identifier
0x0001             SESSIONS         RO      S (6)    sessions per port
0x0008             ALERT_PORTS      RO      0x00     bit p: a session of port p has its alert set
0x0009             ALERT_SEEN       W1C     0x00     bit p: set at each ``clk`` edge at which ALERT_PORTS bit p is 1
0x0020             AGE_SATURATED    RC      0x00     keys of age 3 entering the sorter or popped before it, saturating
0x0021             STALE_DISCARDS   RC      0x00     stale or masked entries removed at sorter cell 0, saturating
0x0022             SENT             RC      0x00     messages sent on egress, wrapping
0x0100 + 16p + 0   DROP_MALFORMED   RC      0x00     port p, saturating
0x0100 + 16p + 1   DROP_NO_SLOT     RC      0x00     port p, saturating
0x0100 + 16p + 2   DROP_MASKED      RC      0x00     port p, saturating
0x0100 + 16p + 3   DROP_RESET       RC      0x00     port p, saturating
0x0100 + 16p + 4   ACCEPTED         RC      0x00     port p, commits, those that a flush discards included, wrapping
0x1000 + 8g + 0    RATE             RW      0x00     tokens added per walker visit
0x1000 + 8g + 1    BURST_LO         RW      0xFF     burst bits 7:0
0x1000 + 8g + 2    BURST_HI         RW      0x0F     burst bits 11:8, bits 7:4 read 0
0x1000 + 8g + 3    CONTROL          RW      0x00     bit 0 CAP_EN, bit 1 MASK, bit 2 FLUSH (reads 0)
0x1000 + 8g + 4    THRESHOLD        RW      K-1 (9)  almost-full threshold in slots, bits 3:0, 0 disables
0x1000 + 8g + 5    STATUS           RO      0x00     bit 0 ALERT, bits 7:4 used slots
=================  ===============  ======  =======  =================================================================

Writing 1 to FLUSH flushes the session once. MASK and CAP_EN written in the
same write as FLUSH apply from the register's edge, which comes 2 to 5 core
cycles before the edge at which the flush acts. Bits that the table leaves
undefined read 0. Frames are executed in their order on the ring, so a read
behind a write to the same register returns the written value. A write takes
effect in the core within 16 core cycles after the ring edge that samples its
data byte, and a flush acts on its session within 20 core cycles after that
edge.

Each counter counts within 3 cycles of its event: a drop after the beat that
decides it is in the port register, ACCEPTED after the session table takes
the commit, and SENT after the message's last egress beat.

Tokens reset to 0, and a pop charges them only while CAP_EN is 1, so a
session whose cap was off holds up to its burst when the cap is turned on.

AGE_SATURATED counts a key once, when it is taken into the sorter from the
insert arbiter or the re-insertion register with age 3, or popped from there
with age 3 without entering the sorter (specification, section 5.1). A key
whose age reaches 3 inside the sorter is not counted.

ALERT_SEEN keeps each port's alert until the host clears it, so that an alert
that rises and falls between two reads is still seen. Its bits are cleared
within the bound of a write given above. Address 0x0009 was unmapped before
release 1.3, so no earlier access to it changes meaning. Section 6 gives the
outcome where a write-back, a reset or a mask meets an alert.

6. Requests that meet
=====================

Where two requests meet on one session, slot or resource in one cycle, a ring
write meets a reset, a reset meets a stop of ``clk``, or an access to
ALERT_SEEN meets an alert, the outcome is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write of CONTROL and a flush already in progress on one session
     - The ring writes are applied in arrival order. A second FLUSH of the
       session advances the epoch again and empties what the first left.
   * - Ring write for this block answered as executed just as ``rst_n`` falls
     - Lost. After the core reset the register holds its reset value, whether
       the write reached the core before the reset, was dropped in the crossing
       or was refused at its push. It is never applied after the reset.
   * - Ring write for this block answered as executed after ``rst_n`` fell,
       before the NOT_EXECUTED answers begin
     - Applied once or lost.
   * - Ring reset while a write frame for this block passes the node
     - Applied when ``ring_rst_n`` is still high at the ring edge that samples
       byte 2 (address bits 7:0), and lost when it is low there (either, when
       it changes at that edge). A lost write's header may leave with DONE
       while the rest of its frame is cut.
   * - Core reset while ``clk`` is stopped
     - The reset acts on ``clk`` edges alone (section 1), so a reset that
       begins during a stop acts when ``clk`` runs again. Frames for this
       block leave NOT_EXECUTED meanwhile (section 5.1), and the writes that
       waited in the crossing are lost. None of them is applied after the
       reset.
   * - Ring reset while ``clk`` is stopped
     - The node restarts as after any ring reset, and frames for this block
       leave NOT_EXECUTED within the bound of section 5.1. Writes that waited
       in the crossing are applied when ``clk`` runs again if ``ring_rst_n``
       fell 10 ring cycles or more after the last rising edge of ``clk``.
       After an earlier fall each of them is applied once or lost (order
       free). No write is applied twice.
   * - Walker refill and a pop on one session
     - Both apply: tokens = min(tokens + RATE, BURST) - cost. The decision to
       hold the session's next head, two cycles after the pop, counts the
       walker visits of the cycles before it.
   * - Commit and pop of one session
     - The commit is counted. The pop's re-insertion finds it through the
       count, in any cycle of the loop, and it is inserted once.
   * - Commits of several ports in one cycle
     - Each is taken in that cycle. Insertion requests meet at the insert
       arbiter, which grants the earliest key first, by age, time, rank and
       session.
   * - Flush during a bank read of the session
     - The read completes and its message leaves. The flush takes the remaining
       messages.
   * - Flush and a commit of the session in one cycle
     - A message whose port held it while the epoch changed carries a stale
       mark. It is discarded and its slot returned.
   * - Mask while the session's head is in the sorter
     - The entry is removed at cell 0, the message kept, the head HELD.
   * - Two insertion requests with equal keys
     - Cannot occur, because the session number differs.
   * - Equal arrival times on two ports
     - The lower rank leaves first. Ranks are drawn independently at the
       arbiter, so each order is equally likely.
   * - Bank read and write in one cycle
     - The read is served, and the write waits in the port's write buffer.
   * - Meta read and meta write in one cycle
     - Cannot occur, because a commit that writes waits at its port in the
       cycle of the loop's read.
   * - Ring read of a counter in the cycle it counts
     - The value read is either the old or the new count (order free).
   * - Clear of an RC counter and its event in one cycle
     - The event counts after the clear, so none is lost.
   * - Clear and set of one ALERT_SEEN bit in one cycle
     - The bit stays set, so a bit cannot be cleared while its port's alert
       stays up. A write of 1 that acts after the alert has ended clears it.
   * - Ring read of ALERT_SEEN in the cycle in which a bit changes
     - The value read is either the old or the new one (order free).
   * - Write-back of an ALERT_SEEN value read, for a bit read as 1
     - The bit is cleared unless its port's alert is up when the clear acts.
       A later alert of that port that has ended before the clear is merged
       into the one read and is not shown again. This is the usual outcome
       of a W1C register (*Design review*, section 7, finding C4).
   * - Write-back of an ALERT_SEEN value read, for a bit read as 0
     - Nothing is lost. The write leaves the bit as it is, so an alert that
       rose after the read, or rises while the write is under way, stays
       kept.
   * - Write-back of an ALERT_SEEN value that an executed read carried from
       an earlier read (section 5.1)
     - The write clears the bits of the earlier value, which can include a
       bit that a later alert set and that the host has not seen. This can
       happen only inside the core clock bounds of section 5.1.
   * - Core reset, or ring reset alone, while ALERT_SEEN bits are set
     - A core reset clears ALERT_SEEN like every other core register. A ring
       reset alone leaves it as it is.
   * - Mask of a session while its port's ALERT_SEEN bit is set
     - The bit stays set until it is cleared. A masked session raises no
       alert, so it sets no bit while it is masked.
