.. -----------------------------------------------------------------------------
.. spec.rst: specification of the ingress order sequencer
.. -----------------------------------------------------------------------------

===================================
Nagpuri-SEQ ingress order sequencer
===================================

1. Design
=========

The sequencer merges the messages of 48 member sessions, arriving on eight
AXI4-Stream ingress ports, onto one 128-bit egress stream to the
matching-engine MAC in order of arrival time. It is one of four identical
sequencers on the exchange gateway aggregation ASIC, one per matching-engine
partition. The block is flat, in ASAP7, clocked at 850 MHz, and holds 24 SRAM
macros.

Each port stamps a message with a 24-bit copy of chip time when its first beat
reaches the port register, and writes the message into its own payload bank.
Only the head (oldest message) of each session is sorted. A systolic priority
queue of 48 cells keeps the heads in key order, and a scheduler pops the
earliest eligible head every fourth cycle, reads it from its bank and sends it
on the egress port. Rate caps, almost-full thresholds, masking and flush are
set over a daisy-chained control ring on its own clock.

The main figures are given in the following table.

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
Top module and sign-off level          ``sequencer`` (flat)
Ingress ports                          8, AXI4-Stream, 64-bit data
Sessions per port (``S``)              6 (``SESSIONS_PER_PORT``, 6 to 10 allowed)
Sessions in all (``N`` = 8S)           48
Slots per session (``K`` = 64 div S)   10
Message length                         16 to 64 bytes, whole 32-bit words
Egress                                 1 port, AXI4-Stream, 128-bit data
Egress throughput                      one 64-byte message every 4 cycles
Latency, uncontended                   at most 16 cycles, last ingress beat to first egress beat
Core clock ``clk``                     1.176 ns (850 MHz) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``                10 ns, asynchronous to ``clk``
Macros                                 16 fakeram_256x64, 8 fakeram7_64x28
Planned size                           about 100,000 cells at ``S`` = 6 (section 2)
=====================================  ===========================================

2. Sizes
========

``SESSIONS_PER_PORT`` in ``seq_pkg`` sets the number of sessions of a port.
The sorter has one cell per session, so the sorter and the session table scale
with it, while the banks, the read path and the egress do not. Session ``s``
of a port owns slots ``s*K`` to ``s*K+K-1`` of the port's 64 slots. With
``S`` = 6 or 10 the last four slots are unused. Throughput does not depend on
``S``.

The requirements plan 8 sessions a port (64 in all), accept 6 to 10 after trial
synthesis, and estimate about 50,000 cells. The first synthesis gave 114,148
cells at ``S`` = 8 and 100,043 at ``S`` = 6 (runs ``synth-s8`` and
``synth-s6``, ``runs/sessions_per_port.rst``), twice that estimate at every
allowed value, because the library has neither a scan flop with a true output
nor a flop with an enable. Registers keep their polarity, so an inverter stands
behind each scan flop, and each register that loads on an enable has its own
hold multiplexer. ``S`` was then set to 6, the allowed value nearest to the
estimate, and the planned size is about 100,000 cells at ``S`` = 6. Run
``record-2`` of the final layout synthesized 100,293 cells.

The widths used throughout are listed in the following table.

==============  =====  ==============================================
Field           Bits   Meaning
==============  =====  ==============================================
time            24     arrival time, ticks of chip time
age             2      2^23-tick boundaries crossed since arrival, saturating
rank            8      random tie-break, drawn at the insert arbiter
session         6      global session, ``port*S + local``
epoch           2      flush generation of the session
length          4      message length in 32-bit words, minus one
tokens          12     rate-cap tokens in 16-byte beats
threshold       4      almost-full threshold in slots, 0 disables
==============  =====  ==============================================

3. Clocks, resets and modes
===========================

Two clock domains exist. The core domain on ``clk`` holds all message logic,
the macros, chip time and the registers. The ring domain on ``ring_clk``
holds only the control ring node and its side of the crossings.

Every flop of a domain resets synchronously from that domain's reset
synchronizer, so that every flop has a scan twin. The synchronizer samples
its pin in two flops like any other foreign signal, so both the assertion and
the release of a reset reach the domain two edges after the pin moves, and
the clock must run while the pin is low. In functional mode the raw pin then
drives nothing but the synchronizer's first stage.

The scan bypass is the kit's AND-OR cell AO22x1, instantiated directly in
``seq_reset_sync``, whose output is
``scan_mode & !pin | !scan_mode & second_stage``. With ``scan_mode`` high the
domain's reset follows the pin, so that the tester controls it, and with
``scan_mode`` low the cell blocks the pin. The cell replaces a behavioural
multiplexer, which synthesis wrote with a consensus term (raw pin and second
stage) that holding ``scan_mode`` at 0 does not remove. The raw pin then
reached the domain's flops in functional mode, and the sign-off crossing check
failed on it. The RTL simulations use a model of the cell
(``models/AO22x1_ASAP7_75t_L.sv``).

The modes are given in the following table.

=======  ===================  ===================  =========  ===========
Mode     ``clk``              ``ring_clk``         scan_en    scan_mode
=======  ===================  ===================  =========  ===========
func     1.176 ns             10 ns, asynchronous  0          0
shift    10 ns                10 ns, same edge     1          1
=======  ===================  ===================  =========  ===========

A reset of the core alone (``rst_n``) lowers every ``in*_tready`` and
``eg_tvalid`` in the same cycle in which the synchronized reset asserts (they
are gated by it behind their registers), empties every queue and bank pointer,
and returns the core registers to their reset values. A beat that transfers in
the two cycles before that is taken by the logic and then lost with the rest
of the queues. The ring node keeps running and answers frames addressed to
this block with ``NOT_EXECUTED`` until the core is out of reset, and a write
that it answered as executed just as ``rst_n`` fell is lost (section 9.3). An
egress frame in progress ends without ``tlast``, so the egress MAC must be
reset with ``rst_n`` or discard such a frame. After the core reset each
ingress port drops its input up to and including the first ``tlast``, and
counts it in ``DROP_RESET``, because that message may have begun before the
reset. This holds after every core reset, power-up included, so the first
message that each port offers after a reset is dropped whole.

A reset of the ring alone (``ring_rst_n``) leaves traffic running with its
configuration. Frames in the node are lost. After the ring reset the node
ignores its input until the next byte with ``ring_rx_sof``, so that it never
reads a frame from its middle. A write pushed into the crossing before the
ring reset asserts is applied, and one that the node had not pushed by then is
lost, so no write is applied twice (section 9.3).

No port accepts a transfer while the logic behind it is in reset.

4. Message path
===============

4.1 Ingress and storage
-----------------------

A message is written to its slot as it arrives. The port takes a slot at the
first beat (the session's tail slot) and writes 64-bit word ``b`` of the
message to macro A of its bank when ``b`` is even and to macro B when it is
odd, at address ``{slot, b[2:1]}``. When the last word is in the bank, the
port raises a commit {session, slot, time, age, length, epoch, stale} and
holds it until the session table takes it.

The session table counts the commit, writes the time and length to the port's
meta store, and either requests its insertion (the session had no head) or
leaves it queued behind the head.

4.2 Head states
---------------

Each session has one head state, as listed in the following table.

==========  =======================================================================
State       Meaning
==========  =======================================================================
NONE        the session has no committed message
HELD        a committed head waits outside the sorter (tokens short, or masked)
PENDING     the head's insertion request is at the insert arbiter
IN_SORTER   the head is in the sorter
IN_FLIGHT   the head was popped and the session's next head is being read
==========  =======================================================================

A commit of a session in state NONE becomes an insertion request straight
from the port's commit register, and is counted when it is granted (or at
once, as HELD, when the session is masked or short of tokens). In every
other state a commit is counted when it arrives. The first message counted
behind nothing becomes the head, and its key is kept in the session's head
register. Later messages write their time and length to the meta store. In
IN_FLIGHT the re-insertion step finds a new commit through the count, so a
message is never inserted twice and its slot credit is never returned twice.
A commit that must write the meta store waits at its port in the cycle in
which the loop reads that port's meta store, so the loop never reads a slot
whose write is still waiting.

4.3 Insert arbiter and pop
--------------------------

The insert arbiter sees at most 10 requests: the 8 ports' commits in state
NONE, the re-insertion of a popped session, and the walker's release of a
held head. Each request is registered with a random 8-bit rank, drawn from
its own bits of one LFSR in the cycle it first reaches the arbiter, so that
ties between ports are decided by chance. A registered order matrix compares
the 9 port and walker requests, and the arbiter grants the earliest key, by
age, time, rank and session, one per cycle. Saturated keys can precede one
another in a ring, so that no request is earliest, and the arbiter then
grants the lowest-numbered request with a saturated key, which is still
earlier than every younger one. The re-insertion request is compared directly
by the pop. Grants are made in the three cycles after a
pop slot and never in the cycle before one, and in the two cycles after a pop
slot the re-insertion request goes first, so that its register is free
before the next loop needs it.

The scheduler owns one pop slot every 4 cycles, at phase 0 of a free-running
4-cycle counter. It pops when the egress FIFO has room for 4 beats beyond the
reads in flight and the last popped session's re-insertion request has
reached the arbiter (or the session had no further message). A pop takes the
earliest of the sorter head, the granted entry and the re-insertion request.
An entry that wins the pop without having entered the sorter leaves directly.
While a stale or masked entry sits at sorter cell 0, no pop is made until it
has been discarded, because an entry behind it may be earlier than the
granted entry.

4.4 Read and egress
-------------------

A pop reads its message from the bank in ``ceil(words/4)`` consecutive
cycles, beat ``j`` at address ``{slot, j}`` of both macros (A in the low 64
bits), charges the session's tokens while its CAP_EN is 1, and returns the
slot to the port. The
session table then reads the next head's time and length from the meta store
and re-inserts it.

The uncontended latency budget of a message is given in the following table.
Cycle 0 is the cycle in which the last beat is in the port register.

=========  ===============================================================
Cycle      Step
=========  ===============================================================
0          last beat in the port register
1          last word in the write buffer, commit formed
2          last word written, commit station toward the hub
3          commit at the session table
4          insertion request registered at the arbiter, rank drawn
5          order matrix registered
6          grant registered
7 to 10    popped in the first pop slot (wait of 0 to 3 cycles)
P+1        read command station toward the bank
P+2        address sampled by the macros
P+3        read data in the capture register
P+4, P+5   read path stations
P+6        first beat on ``eg_tdata`` (cycle 13 to 16)
=========  ===============================================================

The re-insertion loop closes in 4 cycles, as given in the following table, so
that a single session of 64-byte messages leaves every 4 cycles. The pop of
cycle 4 compares the re-insertion request directly, so it needs only the
request, not its grant.

=====  ============================================================
Cycle  Step
=====  ============================================================
0      pop of session ``s``, head state IN_FLIGHT
1      head pointer advanced, count decremented, tokens charged, meta read issued
2      meta store read
3      key in the re-insertion register after the token, mask and epoch checks
4      compared by the pop of this cycle, and inserted when it does not win
=====  ============================================================

5. Order
========

5.1 Key order
-------------

A key is {age, time, rank, session}. Key ``a`` is earlier than key ``b`` by
the first of the following rules that tells them apart.

1. The key with the higher age is earlier.
2. With equal ages, ``a`` is earlier when its time precedes by the wrapped
   compare used for timestamp-wise hit sorting in *Back-end and interface
   implementation of the STS-XYTER2 prototype ASIC for the CBM experiment at
   FAIR* (section "STS-XYTER2 Back-end"), that is when
   ``(a.time - b.time) mod 2^24`` is ``2^23`` or more.
3. With equal times, the key with the lower rank is earlier.
4. With equal ranks, the key with the lower session number is earlier.

The age of a key counts the boundaries of chip time at multiples of 2^23
ticks crossed since the message arrived, and saturates at 3. A boundary
counts in a cycle whose stamper time is valid and differs in bit 23 from the
last valid stamper time before it. A boundary that time crosses while it is
invalid therefore counts in the first cycle of valid time after it, and the
first valid time after a reset crosses none. Every register that holds a key
advances its age in the cycle in which the stampers' time crosses such a
boundary, whether it keeps the key or passes it on. A key with a higher age
therefore arrived strictly earlier.

A step of time runs from one valid time to the next, across any cycles
without valid time between them. While every step is less than 2^23 ticks,
two keys of equal age below 3 arrived between the same two boundaries, less
than 2^23 ticks apart, where the wrapped compare is exact. Keys below 3 are
then in one exact order, which the sorter keeps as they age, and a saturated
key (age 3, more than 2^24 ticks or 19.7 ms at one tick a cycle since
arrival) is earlier than every younger key. The order is exact for every pair
of keys except two saturated keys, which leave in either order. Saturated
keys compare among themselves by the wrapped compare, which is no order once
they spread over half the circle, and no key of fixed width can order them,
because a held head that arrived 2^24 ticks earlier carries the same key.
After a step of 2^23 ticks or more, keys of one age can spread over half the
circle or more, where the wrapped compare is no order (at exactly 2^23 ticks
apart each key precedes the other), and such keys leave in any order.

``AGE_SATURATED`` counts the keys that have age 3 when the scheduler takes
them from the insert arbiter's granted entry or from the re-insertion
register, either into the sorter or straight to a pop. This covers every key
that enters the sorter and every key that leaves without entering it, each
once, by the age that it holds in the cycle in which it is taken. An entry
whose age reaches 3 inside the sorter, or through the strobe of that very
cycle, is not counted.

5.2 Eligibility
---------------

A message is eligible from the fourth cycle after its commit reaches the
session table as the session's head, as long as its session is neither
masked nor short of tokens. A head that was held becomes eligible four cycles
after the walker's check that finds it refilled or unmasked. The check comes
three cycles after the visit's read of the tokens, and the walker visits each
session once every ``N`` cycles. No message leaves ahead of an
earlier eligible one. Seen at the ports, a message whose last beat entered
the port register in cycle ``c`` is eligible by cycle ``c + 7`` when its
session had no head, its bank was not reading and no earlier commit of its
port was waiting. A port hands its commits to the session table in arrival
order, so a commit also waits while an earlier commit of its port waits at
the insert arbiter. A bank drain delays the commit by the cycles in which the
bank reads, and a commit held behind the loop's meta read waits one cycle
more.

6. Sorter
=========

The sorter has ``N`` cells in a line, and each cell talks only to its
neighbours. A cell holds a permanent entry and may receive an entry in transit
from the cell before it. An entry is {valid, age, time, rank,
session}. Cell 0 holds the earliest entry after each clock edge, except
among keys that section 5.1 leaves unordered, which keep the order in which
they met.

An insertion enters cell 0. Each cell keeps the earlier of its entry and the
entry in transit and passes the later one on, one cell per cycle. A pop
removes cell 0, and cell 0 then takes the earlier of the entry inserted in the
same cycle (if any) and cell 1's entry, and the emptied cell travels down as
a hole, each cell refilling from the next in the same way.

The hub keeps three rules, which the sorter asserts:

* at most one insertion in a cycle;
* no pop or discard in the cycle after a cycle with an insertion;
* no pop or discard in two consecutive cycles.

Under these rules a hole never meets an insertion wave at its neighbour, so
no entry is lost or passed. The second rule answers the case of an insertion
in the cycle before a pop slot, in which two entries would have had to enter
cell 1 in one cycle. A request deferred by it still takes part in the pop
through the granted entry. Each session has at most one entry, so the sorter
cannot overflow.

These assertions, like every other assertion in the RTL, are disabled while
the reset is not 0, so that a four-state simulation stays quiet until the
synchronized reset reaches them.

7. Ingress backpressure and drops
=================================

``in<p>_tready`` is registered. It is low while the core is in reset, in
every cycle in which the port's stamper has no valid time and in the cycle
before each such cycle, while the port's write buffer of 6 words has 2 or
fewer free words, and while any unmasked session of the port has complete
messages (used slots without the message in progress) at or above its
nonzero threshold. A beat taken at the end of a cycle is stamped in the
next, so no first beat is stamped with a time that is not valid. The
stampers' south stations register the valid of the next two cycles for this
(``south_ready``).

The write buffer absorbs the beats that arrive while the bank serves reads,
which take priority, so a drain of the port's backlog stalls the port and
never loses a word. The port writes a message's last word to the bank only
while fewer than two of its commits wait for the session table. The write
buffer therefore also fills while two earlier commits of the port wait there,
as they do while the insert arbiter grants earlier keys, and when most
sessions send their first message at once this holds ``tready`` low for tens
of cycles.

The message in progress is left out of the threshold compare, so that a
session's own message never stops its port in mid-message waiting for a slot
that only its own completion could free (a threshold of 1 would otherwise
hang the port). The compare rises in the cycle after the last beat is in the
port register, and ``tready`` is low from the cycle after that. Because
``tready`` is registered, one more message can start in the cycle after the
compare rises, so the threshold resets to ``K - 1``
(9 at ``S`` = 6), which leaves that message its slot. A threshold of ``K``
lets such a message find the session full and be dropped. The threshold is
4 bits wide. A value of 0 disables the compare, and so does any value above
``K`` (11 to 15), which the used slots never reach.

A message is dropped and counted when its session id is ``S`` or more, its
length lies outside 16 to 64 bytes, a beat other than the last has a
``tkeep`` other than 0xFF, the last has one other than 0x0F or 0xFF, or
``tuser`` changes inside it. A well-formed message is also dropped and
counted when its session is masked, or has no free slot, at its first beat.
Such a message is still checked beat by beat, and is counted as malformed if
a later beat is malformed, or as masked or without a slot after its last beat
otherwise. A dropped message leaves no trace.

8. Rate caps, thresholds, mask and flush
========================================

Tokens are counted in 16-byte beats, and a message costs ``ceil(length/16)``.
Each session has a rate (tokens added per walker visit), a burst (the most
tokens held) and a cap enable. The walker visits one session per cycle, so
each session is refilled once every ``N`` cycles. With the cap enabled, a head
whose cost exceeds its tokens is held out of the sorter with its arrival time
kept, and its insertion is requested when the walker has refilled it. The
walker and a pop on one session in one cycle both apply. The walker writes a
visit's sum two cycles after it reads the tokens, and every hold decision
counts the visits of the cycles before its own, whether written or not: the
decision on a popped session's next head two cycles after the pop, and the
decision on a commit to a session without a head in the cycle in which the
session table takes it. Tokens reset to 0,
and a pop charges them only while CAP_EN is 1, so a session whose cap was off
holds up to its burst when the cap is turned on.

A session whose complete messages reach its threshold sets its alert bit, which
drives ``ring_alert``, and lowers its port's ``tready``. A masked session is
left out of both, because its arrivals are dropped anyway.

A masked session's head is held. An entry of a masked session that reaches
sorter cell 0 is removed there, its message kept and its head state set to
HELD. Unmasking makes the head eligible again through the walker.

A flush empties the session's queue, returns its slots and advances its 2-bit
epoch. The session table registers the CSR's flush pulse and applies the flush
in the next cycle that lies two after a pop slot, so a flush acts 2 to 5 core
cycles after the CSR's edge. A message held at its port while the epoch
changes is marked stale. The mark is sticky, because four flushes would bring
the epoch back to its old value. A commit that is marked or carries an old
epoch is discarded and its slot returned. A sorter entry of a flushed session
is marked stale in the session table, and the session stays IN_SORTER until
that entry reaches cell 0 and is discarded, in a cycle outside the pop slots,
and a new commit waits as HELD until then. A pending re-insertion or walker
request of the session is cancelled. A bank read already issued completes, and
its message leaves.

9. Control ring
===============

9.1 Node
--------

The ring is 8 bits wide with a valid and a start-of-frame bit, runs on
``ring_clk`` and passes through the four sequencers in a daisy chain. Each
node delays the ring by 4 cycles, which gives a read the time to fetch a core
register. The header decides, as it leaves the node, whether the frame is
executed, and the read request, the write and the data byte follow that
decision. The frame format and the register map are given in *Sequencer
interfaces*, section 5.

9.2 Write crossing
------------------

A write leaves the node straight from its port registers, as the data byte
and the two address registers, and the crossing pushes it into a 4-entry
asynchronous FIFO with Gray pointers on the ring edge after the one that
samples the data byte. The core side takes the write pointer through a
``seq_sync``, pops one word per cycle into its write register, and the CSR
registers the write at the next edge. Reads cross by a request and
acknowledge handshake with the data held stable.

The interface bounds a write's effect to 16 core cycles after the ring edge
that samples its data byte (*Sequencer interfaces*, section 5.2). The steps
at the core period of 1.176 ns are given in the following table.

===============================================================  ===========
Step                                                             Core cycles
===============================================================  ===========
push on the next ring edge (10 ns)                               8.5
to the first core edge, which may miss the pointer's change      1
the pointer synchronizer's two edges                             2
write register of the crossing                                   1
CSR register (configuration bits or flush pulse)                 1
total                                                            13.5
===============================================================  ===========

The total leaves 2.5 core cycles of the bound. A flush then acts 2 to 5 core
cycles after the CSR's edge (section 8), so at most 18.5 core cycles after
the data byte, inside the 20 cycles that the interface allows a flush.

The bench holds every ring write to these bounds. Its reference model lets a
write act from the core edge at the data byte's ring edge to 17 core edges
later (16 cycles and one edge for the count), and a flush 4 edges more. The
ring run writes a MASK and a FLUSH into a stream of one session's 16-byte
messages and reports between which first beats each took effect, so the
report is only as fine as the spacing of the messages. In the ring run on the
RTL of commit b701f2d (Verilator), the mask acted between the first beats 10
and 12 core cycles after the data byte, and the flush between 9 and 14.

9.3 Resets and the core clock check
-----------------------------------

Pushes stop while the core is not running. A core reset clears the core's
running flag, and the ring side, seeing it through a ``seq_sync``, freezes
its pushes and acknowledges one ring cycle later, when its last push is
already visible to the core. After the reset, and until the core sees the
acknowledge, its read pointer follows the write pointer, which drops every
word pushed before the freeze. The node answers frames for this block with
``NOT_EXECUTED`` while the freeze holds. A write that the node answered as
executed just as ``rst_n`` fell is therefore lost in every case: the freeze
refuses its push, the crossing drops it, or it reaches the CSR and the reset
then clears the register. It is never applied after the reset.

The ring reset from ``seq_reset_sync`` is already synchronous, so the
crossing takes it directly. Two flops (``reset_held`` and ``reset_late``)
follow it, and the announcement (``clear_announce``) is high from one ring
cycle after the reset asserts until the third ring edge after the release.
At the second edge after the release the write pointer is set once, to the
read pointer as the ring side sees it, or to zero while the core is frozen.
A running core with the FIFO empty therefore sees no move, and a frozen core
follows any value, which also sets the pointer after power-up. The running
flag's ``seq_sync`` has no ring reset, so that this choice is known at the
release. Pushes are refused while the reset or the announcement is high.
While the core clock is found stopped, a ring reset neither announces nor
sets the pointer, and the writes waiting in the FIFO are applied when the
clock returns.

While the core clock runs, a word pushed before the ring reset asserts
reaches the CSR within 5 core cycles, well before the announcement reaches
the core, so it is applied. A
write whose data byte the node had not pushed by then is lost, which happens
when ``ring_rst_n`` is already low at the ring edge that samples the frame's
third byte. A frame that the node takes in the first ring cycle after the
release (its header sampled at the release edge) has its data byte in the
port registers three cycles later and pushes at the end of that cycle, after
the announcement has fallen, so it is not lost.

A read fits the node's delay while seven core cycles fit in one ring cycle
(a core period up to 1.43 ns), so the node executes frames only while the
core clock is measured fast. The ring side toggles a tick every 4 ring cycles
(40 ns), and the core counts its own cycles between the toggles that it sees
through a ``seq_sync``. A count of 31 or more marks the clock fast, and two
short counts in a row mark it slow. The flag returns to the ring domain
through a ``seq_sync``, and the node answers ``NOT_EXECUTED`` while it is low,
as it does while the freeze holds. With the synchronizer's cycle of doubt,
every count is 31 or more at a core period of 1.25 ns or less, and 30 or
less at 1.38 ns or more.

After the clock slows, the interval in progress may still count as fast and
two slow intervals must follow, about 12 ring cycles, and the flag takes up
to 3 ring cycles more to reach a header. After the clock is fast again, one
whole fast interval must follow, about 8 ring cycles, and the same 3. Both
stay within the 16 and 13 ring cycles that the interface allows
(*Sequencer interfaces*, section 5.1). The ring run of the bench sets the
core period to 1.25 ns, where every frame must be executed, and to 1.45 ns,
where frames must leave ``NOT_EXECUTED`` from 16 ring cycles on. Its core_clock run slows ``clk`` to periods from 1.31 to
2.50 ns and stops it inside streams of frames, and holds every answer to the
interface's bounds.

The check has no reset, so that a core reset does not restart it, and its
state is known from the second tick after the first ring reset.

The count of core cycles runs on the core clock, so a second check in the ring
domain watches that the clock runs. The core copies the synchronized tick into
``tick_echo``, which returns through a ``seq_sync``. While four core periods
fit in a ring period (2.5 ns), the echo follows each tick by 2 or 3 ring
cycles and moves every 3 to 5 ring cycles. The ring side counts the cycles
since the echo last moved, and an age of 5 marks the clock stopped, so a frame
for this block leaves ``NOT_EXECUTED`` from at most 10 ring cycles after the
last core clock edge. The age stays at 5 until the echo moves. It is held at 0
while a ring reset or its announcement is high, because the tick is held then,
unless the clock is already found stopped. It is also held at 0 while the core
is frozen, because the core's reset synchronizer has then just seen ``clk``
run, and the freeze refuses every frame anyway. This gives the age, which has
no reset, a known value after power-up. The node also answers ``NOT_EXECUTED``
while the FIFO is full. The header decides two ring cycles before its data
byte pushes, and the read pointer only advances, so a write answered as
executed always finds room. The core side sets its read pointer to the write
pointer when the fill exceeds 4, which only a stale synchronizer stage after a
stop can show.

A read answered as executed can still carry 0x00, or the value of an earlier
read of this block, when the core clock stops or slows within the ring cycle
after its header leaves, because the header's answer is already sent. The
interface states this, and the bound on it (*Sequencer interfaces*, section
5.1).

10. Floorplan
=============

The outline is an L with a bounding box of width W = 2H, whose north-east
corner (0.35W by 0.45H) belongs to the egress MAC. Its area is 0.8425 WH. At
RTL freeze it is fixed from the synthesized cell area with scan at 50%
utilization. The first estimate of 9,000 um2 of cells and 11,940 um2 of
macros needs 41,900 um2 of L, so W = 316 um and H = 158 um, with a notch of
111 by 71 um. The outline frozen from the synthesized netlist is 393.12 by
196.56 um, with a notch of 137.16 by 88.56 um and the inner corner at
(255.96, 108.00) um.

The regions follow the data flow, as given in the following table.

============  ==================================  ===============================================
Region        Place                               Holds
============  ==================================  ===============================================
South band    y below 10 um, full width           port registers, stampers, time tree leaves
Bank array    from the west edge, y 10 to 100 um  8 columns of 2 payload macros in port order
Meta row      above each bank column              the 8 meta stores
Sorter band   x 0.15W to 0.63W, top of the die    sorter cells in a snake, head by the inner corner
Hub           by the inner corner                 session table, insert arbiter, scheduler, CSR
East bay      under the notch                     ports 5 to 7, last read station, egress FIFO
West corner   x below 0.15W, above the banks      ring node, crossings, chip-time input
============  ==================================  ===============================================

The large units are fenced during global placement, and the fences come off
before setup repair, so that repair buffers and the tree's leaf buffers can
stand beside the cells that they serve. A fence also takes the top-level cells
whose nets mostly reach its unit, because synthesis leaves some of a unit's
logic outside its name, and outside the fence that logic piled up against the
hub's edge by the inner corner. The registers (CSR) sit in the hub, beside the
session table that reads about 1,300 bits of their settings in every cycle, so
that only the ring's write and read buses cross from the west corner. A soft
blockage 28 um tall along the foot of the hub keeps the session table off the
write buses of ports 5 to 7, which run west from the east bay to their banks.
The bus stations of the chip-time feedthrough stand level with the time pins,
bit b at the height of pin b, and the rows of every other station spread over
its box.

Ingress pins stand on the south edge in port order. Chip time, the ring,
scan, clocks and resets stand on the west edge. The egress pins stand on the
notch's south wall and the forwarded time on its west wall, in the order that
the integration notes list (*Sequencer integration*, section 10).

11. Clock, power and scan
=========================

One tree serves ``clk``. Port registers on every edge lie within 58.8 ps (5%
of the period) of the mean arrival, from which the port budgets count. The
macro clock pins are hung on the register tree after it is built. ``ring_clk``
has its own small tree. Configuration and counter registers are clock-gated
through ``seq_clock_gate``, whose test enable is ``scan_en``.

Cells are LVT, with SLVT only where timing needs it (at most 28% of cells).
Signals route on M2 to M7. M1 carries the cell pins and the rails, and M2
also carries a rail over each M1 rail (section 11.1).

11.1 Power grid
---------------

The static drop is at most 3% (21 mV) on each rail. The budgets of the
levels below add up to 17 mV (2.4%) at the worst load, which leaves 4 mV of
the limit for the clock tree, repair buffers and activity that the estimates
below leave out. The currents at 0.7 V that size the grid are given in the
following table, with the power of the workload run of the bench and the
macro power of section 11.2.

=============================  ============  ==========================================
Load                           Current       Area it is drawn from
=============================  ============  ==========================================
Whole block                    157 mA        65,125 um2 of L, 44 VDD and 30 VSS bumps
Payload macro (256x64)         4.3 mA        16.7 x 42 um, 56 M4 stripes of each rail
Metadata macro (64x28)         3.5 mA        14.6 x 6 um, 8 M4 stripes of each rail
Logic, average                 0.85 uA/um2   about 50,000 um2 of rows
Bank array                     about 107 mA  177 x 100 um, about 11 mA a bump
=============================  ============  ==========================================

The metadata macro draws nearly as much as a payload macro from a seventh of
its area, and the bank array draws three times the block's average current
for each bump, so both set the grid. The grid by level is given in the
following table, with the drop budget of each level at the metadata macro,
the worst load. The straps of one rail are given with their width and pitch.
Both rails have the same grid.

=======  ==========================  =============================  ========
Level    Core                        Over the macros                Budget
=======  ==========================  =============================  ========
M9, V8   1.8 um every 5.8 um         as core                        7 mV
M8, V7   1.8 um every 5.8 um         as core                        (in M9)
M7, V6   0.544 um every 10.8 um      as core                        1 mV
M6, V5   0.288 um every 5.4 um       as core                        5 mV
M5, V4   0.12 um every 5.4 um        0.216 um every 1.44 um         3 mV
                                     (metadata), 2.88 um (payload)
M4       macro stripes               0.096 um, 0.768 um apart       0.1 mV
M1, M2   rails, V2-V4 to each M5     none                           1 mV
Sum                                                                 17 mV
=======  ==========================  =============================  ========

The budgets follow from the strap resistances that sign-off applies (0.401
ohm a square on M7 to M9, 0.38 on M6, 0.463 on M5, and 11.8 ohm a V4 cut).

- M9 and M8 together act as a sheet of 1.3 ohm a square in each direction
  (0.401 x 5.8 / 1.8). A bump's 11 mA spreads from its 1.6 um pad over the
  43.2 um square that it feeds, which drops 11 mA / 2 pi x 1.3 x (ln(24 /
  0.9) - 0.5), or 6.5 mV. M8 and M9 carry no signals, so they take the widest
  straps that the deck allows (2.0 um) less a margin, with the 1.0 um spacing
  of wide metal.
- M7 only joins M8 to M6, over at most 2.9 um between M8 straps, and carries
  0.4 mA a strap there.
- M6 collects a metadata macro's 3.5 mA along its 14.6 um, between M7 straps
  10.8 um apart. A loaded line fed at both ends drops w L^2 R / 8, here 0.24
  mA/um x (10.8 um)^2 x 1.32 ohm/um / 8, or 4.6 mV. One M6 strap of each rail
  crosses every metadata macro, since the macro is 6 um tall and the pitch is
  5.4 um. M6 stays the core grid's over the macros, because it is the only
  horizontal routing layer there.
- M5 carries each strap's share (0.35 mA) down the 6 um of the metadata
  macro, 2.2 mV, and 8 V4 cuts a strap take it into the M4 stripes, 0.5 mV.
  Over a payload macro the current is a sixth as dense, so half the strap
  density serves. Every M4 stripe has a via within half a strap pitch.
- In the core, M5 straps every 5.4 um keep the M1 rail's run to 2.7 um. At
  three times the average logic current the rail drops 0.4 mV and the V2 to
  V4 stack 0.5 mV. M2 carries a rail over each M1 rail, joined to it by V1
  along its length, and the stacks to M5 start on M2. The M2 rail takes one
  horizontal track in seven, but a V1 stack on a bare M1 rail has no M2
  end-cap and breaks the deck's corner spacing of V1 (*Design review*, F5).
- The macro grids hold the core straps 0.3 um off each macro, inside the
  1.5 um placement halo, so that the rows between a payload macro and the
  metadata macro above it reach a strap.

The grid takes about 7% of the M5 tracks, 14% of M6 and 12% of M7 in the core,
and over the macros 30% of M5 and 14% of M6. Signals over the macros use M5
to M7, and the read path and the feedthrough use M5 to M7 in the core, so the
grid leaves M4 whole and M6 and M7 at their core density.

The M9 straps are the block's supply pins. The measured drop is given in
section 11.3.

11.2 Feed points and macro power
--------------------------------

The drop is judged from feed points where the chip's bumps would sit, not
along the whole length of the M9 straps. The chip feeds the block from a
bump array above it through its redistribution layer, so current flows along
M9 between bumps, and feeding every strap end to end would hide that lateral
drop. The requirements give no bump map, so the block assumes a bump of each
rail every 43.2 um in both directions, with the VSS array offset by half a
pitch, a micro-bump pitch. Each bump feeds the nearest M9 strap of its rail,
within half a bump pitch. ``scripts/power_sources.py`` writes the points from
the final DEF into ``signoff/power_sources.toml``, 44 for VDD and 30 for VSS,
since the bumps over the notch and beyond the outline feed nothing. A chip
whose bumps are sparser over the block must repeat the analysis with its own
map.

The macro power for the static drop is counted as follows. Sign-off adds a
locked figure for each macro to the power that the macro's Liberty gives at
the workload, which is 2.42 mW for either macro with its clock running every
cycle. The 256x64 macro gets 0.58 mW on top, for 3 mW in all, as the drop
target assumes. The 64x28 macro counts its Liberty's 2.42 mW, above the
0.8 mW that the target assumes, because sign-off can add to the Liberty's
figure but not lower it, and the higher figure is the safe side. The macro
clocks run every cycle, as these figures assume, and a change that gates them
needs the figures stated again.

11.3 Measured drop
------------------

The measured drop is given in the following table, from sign-off's static
analysis of the final layout at commit 7aff228 (run ``record-2``,
``runs/signoff_closure.rst``). The figures are estimates, because the macros'
power rests on their typical-only Liberty and the figures of section 11.2.

==========================  ===========  ===========
Point                       VDD          VSS
==========================  ===========  ===========
Worst, any instance pin     10.4 mV      9.2 mV
                            (1.49%)      (1.32%)
Metadata macros, worst      10.4 mV      9.2 mV
Payload macros, worst       5.7 mV       6.9 mV
Average                     2.1 mV       2.4 mV
==========================  ===========  ===========

The worst points are the metadata macros at the top of the bank array (port
1 on VDD, port 0 on VSS), which draw nearly a payload macro's current from a
seventh of its area. The worst cells are the macros' clock buffers in the
bank channels, at 7.6 mV on VDD and 7.9 mV on VSS. The workload's power
is 109.9 mW, of which the macros draw 67.4 mW.

11.4 Scan
---------

Full scan has 16 chains within 10% of each other's length, stitched by
location after global placement, with a lockup latch where the chain that
holds the ring flops enters the core domain. With ``scan_mode`` high, the
bypass cell of each reset synchronizer passes the reset pin straight to its
domain (section 3), so the tester drives both resets directly. With
``scan_mode`` low the cell's scan term is 0, and the raw pins reach only the
synchronizers' first stages.

12. Derived sizes
=================

The egress FIFO holds 12 beats. A pop's first beat leaves 6 cycles after it,
so a pop reserves its beats 6 cycles before they can drain. With a pop every
4 cycles, the 4 beats of the next pop and about 6 beats of the pops before it
are reserved at once, and the slot rule needs 10 beats to pop every 4 cycles.
The remaining 2 beats cover the credit return station.

The write buffer holds 6 words. ``tready`` is registered, so the port can
take one more beat after it decides to lower it, and a bank read burst of 4
cycles can stop the writes. Lowering ``tready`` at 2 free words leaves room
for the beat in the port register and the beat in flight.

13. Area and power recovery
===========================

Release 1.0 (commit 0e94d03) holds 100,317 synthesized and 123,876 placed
cells and draws 109.9 mW in the sustained workload, of which the standard
cells draw 42.5 mW. A clean rebuild of that commit and one sign-off power run
on its final netlist (run ``power-r10``) show where the cells and the power
go, and release 1.1 recovers them without changing the function, the ports,
the outline, the pin positions, the macros or any limit. Every register of
release 1.1 holds, in every cycle, the value that it holds in release 1.0.

The placed cells and their power in the workload at TT are given in the
following table (run ``power-r10``).

============================  =======  ========
Class                           Cells  Power
============================  =======  ========
Scan flops                     22,969  24.17 mW
Clock buffers                     745  10.12 mW
Clock gates                       237   0.09 mW
Inverters                      19,091   1.05 mW
AO32                           18,048   0.70 mW
Hold buffers                   12,177   1.27 mW
Repair buffers and inverters   11,247   3.04 mW
Other logic                    39,362   2.05 mW
Macros (Liberty)                   24  58.14 mW
============================  =======  ========

Sign-off adds 9.28 mW of macro power from the limits, for 109.9 mW. A flop
draws about 1.0 uW from its clock alone (a fit over every flop of the run),
so the clock takes about 32 of the 42.5 mW of the standard cells. Most
enabled registers held their value through an AO32 multiplexer behind a
free-running clock, and 13,308 flops had an inverter behind their QN pin.

13.1 Register groups
--------------------

A group is a set of registers that share an enable. A group of at least 8
flops whose enable settles early in the cycle takes a clock gate
(``seq_clock_gate``, test enable ``scan_en``), and its registers are written
without a hold branch. Where the exact enable is late, an earlier enable that
covers it opens the gate, and the late selection stays behind the gate, so
the registers still take exactly the release 1.0 values. A synchronous reset
opens the gate of a group that resets. The macros' clocks stay free-running
(section 13.3).

The register groups are given in the following table. Activity is the share
of the workload's cycles in which the gate opens, from the unit benches'
counters on the sustained workload run, or the mean toggles of a bit a cycle
where a group stays free-running. Clock power is that of release 1.0 (run
``power-r10``), the flops' clock part and their share of the tree.

=================  ============================  =====  ===========================================  =========  =======  ===============
Unit               Group                         Flops  Enable (from)                                Activity   Clock    Choice
=================  ============================  =====  ===========================================  =========  =======  ===============
Ingress (8 ports)  write-buffer row (48)         3,456  beat kept at this row (port register)        4.2%       5.03 mW  gated
Ingress            commit records (8)            1,720  commit valid, finish, age strobe or a        9.4%       2.50 mW  gated, early
                                                        moved epoch (flops); commit_ready behind
Ingress            session count and tail (48)     480  first beat, rollback or release of the       1%         0.70 mW  gated, early
                                                        session, reset (port register, station)
Ingress            message header (8)              288  first beat (port register)                   3.1%       0.42 mW  gated
Ingress            port register (8)               616  none, samples the pins                       0.28       0.91 mW  free-running
Ingress            epoch copy, release station     168  none, loads every cycle                      0.02       0.25 mW  free-running
Payload banks      read capture (8)              1,024  read done (a flop)                           12.5%      1.51 mW  gated
Meta stores        slot ages (8)                 1,024  age strobe or a write (flops)                3.2%       1.51 mW  gated
Sorter             head entry                       40  insertion, pop or age strobe (flops)         50%        0.06 mW  gated, early
Sorter             cell entry (47)               1,880  own wave, hole or age strobe (flops)         50%        2.69 mW  gated, early
Sorter             cell wave register (47)       1,880  none, shifts the insertion entry             0.18       2.69 mW  free-running
Session table      session entry (48)            2,112  requests that can reach the session          2.6%       3.76 mW  gated, early
                                                        (commit, grant, loop, flush, strobe)
Session table      session tokens (48)             576  walker write or pop charge (flops)           2.1%       0.86 mW  gated
Session table      loop, release, loop key (3)      49  loop step, release, loop read phase or       25%        0.19 mW  gated
                                                        age strobe (flops)
Insert arbiter     request slots (10)              400  commit, walker or re-insertion load, late    0 to 25%   0.52 mW  multiplexer
                                                        from the session table
Scheduler          read command                     39  pop valid (a flop)                           25%        0.24 mW  gated
Read path          pair station (4)                512  either bank's valid, or data held            31%        0.74 mW  gated
Read path          tag stages, output station      320  none, load every cycle                       0.3        0.46 mW  free-running
Egress             FIFO row (11)                 1,936  beat written at this row (read path valid)   row 0      2.81 mW  gated
                                                                                                     100%,
                                                                                                     others 0%
Egress             read pointer                     11  reset or a held beat (flops); pop behind     0%         small    gated, early
Egress             output stage                    176  ``eg_tready``, an input port                 0.30       0.26 mW  multiplexer
Time distribution  all stations                    600  none, ``time_out`` follows ``time_in``       0.03-0.08  0.88 mW  free-running
Registers (CSR)    configuration and counters    1,576  write or event (release 1.0 gates)           small      0.66 mW  gated
=================  ============================  =====  ===========================================  =========  =======  ===============

Of the 22,968 flops, 16,725 stand behind 529 gates and 6,243 keep the free
clock (synthesis of commit a70ebdf).

Three kinds of group keep a free-running clock. The port registers and the
chip-time stations load in every cycle. The egress output stage loads on
``(!out_valid || eg_tready) && has_beat``, which depends on the input port
``eg_tready`` in the same cycle: a gate's clock, about 140 ps ahead of the
registers, would break the port budget and the port skew, which count from the
mean clock arrival at the registers. The sorter's wave registers take the left
neighbour's entry in every cycle, valid or not, so no enable from registers
covers every change that they make, and an exact one would need a 40-bit
compare in each cell. The insert arbiter's request slots load late in the
cycle: a port's commit load came from the session table's commit checks and
token compare and reached the slot's gate at 0.94 ns in synthesis, which
leaves 16 ps once the gate's clock leads the registers by 140 ps, before
wires. They keep their multiplexers.

The sorter cells' compare is the critical path, so their gates open on the
cell's own wave and hole flags and the age strobe, all flops, and the compare
selects behind the gate. An insertion or pop in this cycle alone does not
cover a cell's change, because an insertion wave and a pop's hole move one
cell a cycle after it.

13.2 Enable timing
------------------

A gate's clock pin sits above its group in the tree, so its enable must
settle before the gate's own clock edge, about 140 to 220 ps ahead of the
registers' edge. The enable timing of each gated group is given in the
following table, from the flow's final timing of the layout of commit 0b3c186
at the slow corner with the flow's extracted wires. Times count from the
clock's source, so the enable's arrival includes the launching register's
clock latency, and the required time the gate's own latency less its setup
and the clock uncertainty. The configuration registers' gates of release 1.0
are left out (at least 0.390 ns of slack).

==============================  =====  ==========  ==========  ==========
Group                           Gates  Enable      Required    Worst slack
==============================  =====  ==========  ==========  ==========
Ingress write-buffer rows          48    1.179 ns    1.305 ns    0.126 ns
Session entries                    48    1.173 ns    1.375 ns    0.203 ns
Read-path pair stations             4    1.155 ns    1.372 ns    0.217 ns
Ingress commit records              8    1.062 ns    1.325 ns    0.263 ns
Ingress count and tail             48    1.024 ns    1.404 ns    0.380 ns
Session tokens                     48    0.916 ns    1.405 ns    0.489 ns
Session table release               1    0.910 ns    1.406 ns    0.497 ns
Sorter cell entries                47    0.902 ns    1.403 ns    0.501 ns
Meta slot ages                      8    0.860 ns    1.371 ns    0.511 ns
Sorter head entry                   1    0.827 ns    1.405 ns    0.578 ns
Ingress message header              8    0.737 ns    1.350 ns    0.613 ns
Session table loop                  1    0.750 ns    1.425 ns    0.675 ns
Scheduler read command              1    0.663 ns    1.361 ns    0.697 ns
Session table loop key              1    0.717 ns    1.427 ns    0.710 ns
Egress FIFO rows                   11    0.654 ns    1.366 ns    0.712 ns
Bank read capture                   8    0.632 ns    1.372 ns    0.740 ns
Egress read pointer                 1    0.648 ns    1.427 ns    0.779 ns
==============================  =====  ==========  ==========  ==========

The write-buffer rows have the least slack, because their enable comes
through the beat's mask and full lookup from the configuration registers and
the ingress port's counters. Sign-off times every gate's enable in its
``slack`` check as a setup check at the gate.

13.3 Macro clocks
-----------------

The macro clocks stay free-running, because the locked macro power assumes a
clock edge in every cycle and a macro samples its address and write data on
every edge. Each macro clock pin hangs only on a tree net that reaches ``clk``
through buffers alone. The clock tree stage checks every macro clock pin's
fan-in and stops with an error when it meets a clock gate or any cell other
than a buffer or an inverter.

13.4 Register polarity and inverters
------------------------------------

Synthesis keeps each register's polarity as in the RTL, so that equivalence
and the register pairing of the rtl check hold. Every scan flop of the kit has
only a QN pin, so a register whose true value is read needs an inverter
unless the gate behind it takes the complement. The inverters behind flops of
release 1.0 are given by what they feed in the following table (release 1.0
rebuild).

==================================  =========  ==========================================
Feeds                               Inverters  Units
==================================  =========  ==========================================
Logic only                             12,168  sorter, ingress, session table, banks
Flop D pins only (stations)               496  time distribution 294, read path 141
Flop D pins and logic                     238  session table, ingress, arbiter
Ports                                     252  egress 176, ``time_out`` 65, ring 11
Meta macro pins                           154  session table's meta access station
==================================  =========  ==========================================

The gated registers lose their hold multiplexers, which read the true phase
in every enabled register, and with them part of these inverters. The
inverters that feed a flop's D pin or a port must stay (section 13.6 gives the
count of release 1.1).

13.5 Hold buffers
-----------------

The hold buffers of release 1.0 are given by endpoint class in the following
table (release 1.0 rebuild, traced from each buffer to the endpoints that it
feeds).

=============================  =======  ===========================================  =============================================
Class                          Buffers  Cause                                        Fix
=============================  =======  ===========================================  =============================================
Scan paths                       4,964  5,766 of 22,968 hops cross clock leaves      chains take each gate's flops in a row
                                        and carry 0.60 buffers a hop, against 0.09
                                        within a leaf
Ingress inputs                   3,996  minimum input delay 0 from the mean          inherent; built from hold cells
                                        arrival, port registers later by skew
                                        and derate, 8 to 35 ps short at FF
Macro inputs                     2,403  the macro model's 50 ps hold on every        inherent; built from hold cells
                                        input, mostly payload write data
Chip-time inputs                   468  as the ingress inputs                        inherent; built from hold cells
Read path and time stations        156  short station-to-station paths               margin
Sorter moves                        98  wave register through the select logic       margin
Others (ports, flop to flop)       106  short paths                                  margin
=============================  =======  ===========================================  =============================================

Two causes are common to every class. The layout's don't-use list barred the
library's hold buffers (HB1xp67 to HB4xp67), so repair built each delay from
chains of BUFx2 and BUFx4, about 6.4 cells an ingress endpoint. Repair also
aimed 15 ps past the constraints' own 8 ps of hold uncertainty before routing,
and the ingress registers were left with 31 ps of hold at FF after routing.
Hold repair now takes the hold buffers, freed for that repair alone, and aims
8 ps past the uncertainty. On the release 1.0 tree database these two changes
alone took the tree stage's hold repair from 8,960 cells to 2,887.

13.6 Savings by unit
--------------------

The plan's review bounded the savings from its rules at about 23,400 cells
(13,308 inverters behind flops and 10,327 hold cells of gateable flops, less
about 200 gates) and about 14.2 mW of standard-cell power (finding A4 and
A5). The measured savings of the release 1.1 layout (commit f125469, sign-off
run ``record-4``) by unit are given in the following table, with power in the
workload at TT and cells placed.

======================  ============  ============
Unit                    Cells         Power
======================  ============  ============
Ingress ports (8)       -7,273        -7.83 mW
Payload banks (8)       -3,874        -1.37 mW
Meta stores (8)         -1,612        -1.38 mW
Sorter                  -582          -1.29 mW
Session table           +84           -3.42 mW
Insert arbiter          -301          +0.08 mW
Egress                  -2,377        -2.42 mW
Read path, scheduler    +9            -0.44 mW
Others, clock trunk     -101          -0.54 mW
Total                   -16,027       -18.61 mW
Target                  -23,876       -9.91 mW
======================  ============  ============

Power beats its target by 8.7 mW, and the standard cells draw 23.9 mW against
32.6 mW. The cells miss their target by 7,849: the session table and the
insert arbiter kept most of their multiplexers, since their enables settle
late, the sorter's select multiplexers stay behind its gates, and the
inverters behind flops that feed logic fell only from 12,168 to about 10,100
(``runs/recovery.rst``). The inverters that stay at ports are 252, and those
that feed a flop's D pin 1,622 (``runs/recovery.rst``, section 9).

14. Release 1.2
===============

Release 1.2 keeps the RTL of release 1.1 and changes the layout: the macro
clocks, the stations, the spare cells and the targets. The figures of this
section come from the layout of the release commit (flow stages at eight
threads, sign-off run ``record-5``) unless another run is named.

14.1 Size targets
-----------------

The targets of release 1.1 (80,000 synthesized and 100,000 placed cells)
counted on folding the inverters behind QN-only scan flops into the logic
that they feed (section 13.4). Four attempts left those inverters in place,
so the planned size is corrected from release 1.1's measurement to at most
93,000 synthesized cells (the ``synth_cells`` goal) and at most 108,000
placed cells without spares, taps and fill (``make check-cells``). Release
1.4 adds 28 registers and their logic (ALERT_SEEN and the ingress mends of
section 7), and its ceiling of synthesized cells is 93,100.

14.2 Macro clocks
-----------------

Each macro clock must arrive within 25 ps, at SS, of the mean arrival of the
registers that feed its inputs and capture its outputs. In release 1.1 the
macros hung on the inputs of the leaf buffers and arrived up to 180 ps early.
The clock tree stage now hangs each macro on its own buffer beside the leaf
whose input net it takes, and then sets its arrival on its own free branch.
A late macro moves up that branch, and an early one gets hold buffers as
delay cells ahead of its buffer. The buffer's size trims the rest. The aim is
12 ps before the mean, because the macros' typical-only views ask about 50 ps
of hold at their inputs at the fast corner too. The global route stage trims
the macros again on its own parasitics, which put them up to 26 ps earlier
than placement did. ``make check-macro-clock`` measures the offsets on the
final layout with the extracted parasitics and fails past 25 ps.

14.3 Stations
-------------

The floorplan finds every station's registers by their names in the
synthesized netlist and stops when a station matches none. The four
read-pair stations hold 128 registers each (``g_pair_stage[n].station``), in
rows at the top of their pair's channel.

14.4 Spare cells
----------------

Spare cells allow a later functional change to be made in metal alone. They
are placed in 103 groups on a grid of 21.06 um by 20.52 um over the
standard-cell area, where a group clears every macro halo and the notch. The
groups are added after the timing-driven global placement, which follows
scan stitching, and are fixed after the first legalization. Every spare
instance name begins with ``spare_``. Each group contains the cells in the
following table, chosen from the cell usage of the synthesized netlist
(92,832 cells).

=================  =========  ==================================================
Cell               Per group  Reason
=================  =========  ==================================================
TIELOx1            1          holds every input of the group low
INVx1              2          17,598 in the netlist, the most used gate
NAND2x1            2          1,784, the most used NAND
NOR2x1             1          1,267, the most used NOR
AOI21x1            1          the most used AOI (120), and with an inverter the
                              AO21 (3,172)
OAI22x1            1          the most used OAI (782)
BUFx6f             1          drives a rerouted net across a grid pitch
DFFHQNx1           1          the register cell of synthesis (22,860), without
                              scan, because no spare joins a chain
=================  =========  ==================================================

Inputs are tied low and outputs are left open. The flop's clock pin is on
``clk``, so the flop is a sink of the clock tree and a change in metal finds
it clocked. With its data tied it starts and ends no timing path. The gates
and tie cells are dont_touch. The flop is left free, because the tree builder
stops on a dont_touch register. The 1,030 spares are counted apart from the
placed-cell target. They take 112.6 um2, 0.66% of the cell area. In the
workload at TT (run ``record-5``) they draw 0.108 mW, of which 0.107 mW is the
clock of the 103 spare flops, and 1.1 uW of it is leakage.

15. Releases 1.3 to 1.6
=======================

Release 1.3 added the host register ALERT_SEEN and changed the meaning of
``ring_alert``. It was built as a change in metal on spare cells of release
1.2's routed layout and was not signed off (``runs/eco_1.3.rst``). Its
patches, gate-level change and scripts stay in ``eco/`` and
``flow/eco.tcl``, and run at commit b7f75c1, where the sources are release
1.2's. Release 1.4 holds ALERT_SEEN in the RTL, adds the two ingress mends of
section 7 (stamping from valid time alone, and the precedence of the
malformed outcome), and is laid out anew by the flow of release 1.2. Its
registers are ordinary scan flops, and all 1,030 spares of section 14.4 are
free. Release 1.5 steps the age at 2^23 ticks and grants a ring of saturated
requests to a saturated one (sections 4.3 and 5.1), and counts a walker
visit in flight at every hold decision (section 8). Release 1.6 counts a
boundary that time crosses while it is invalid (section 5.1). Both are laid
out anew by the same flow.

15.1 Sticky port alerts
-----------------------

The host reads ALERT_PORTS (0x0008), which shows the port alerts as they are
at the read. A read frame spans four ring cycles, 40 ns or 34 core cycles,
and host polls come much further apart, while a session whose used slots
hover at its threshold raises and drops its alert within a few core cycles.
The host's throttling decision therefore missed most short alerts. The pin
``ring_alert`` did not close the gap. It was the OR of ALERT_PORTS, registered
on ``clk`` and sampled by two ``ring_clk`` flops, so an alert between two ring
edges never reached it. An alert of 3 core cycles (3.53 ns) is caught only
when a ring edge falls inside it, once in every 10 ns, and is missed with a
probability of about 65%.

ALERT_SEEN (0x0009, W1C) in ``seq_csr`` keeps each port's alert until the
host clears it, and drives the pin. The registers that it adds or changes are given in the following
table, with their next value at each ``clk`` edge outside the core reset.

===================  ==========================================================
Register             Next value
===================  ==========================================================
``alert_seen[p]``    ``alert_ports[p] | (alert_seen[p] & !clear[p])``
``alert_any``        OR of ``alert_ports`` and ``alert_seen``
``stage_other``      ALERT_SEEN for a read of 0x0009, otherwise as in release
                     1.2
===================  ==========================================================

``clear[p]`` is bit p of the data of a ring write to 0x0009, so a set wins
over a clear in the same cycle and a bit cannot be cleared while its port's
alert stays up. ``alert_any`` drives ``ring_alert`` through the existing
synchronizer, so the pin now rises for every alert and stays high until every
bit is cleared and no alert is present. A host that reads on the pin
therefore sees every alert. The register's outcomes where a write-back, a
reset or a mask meets an alert are given in *Sequencer interfaces*, section 6.
