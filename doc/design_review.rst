.. -----------------------------------------------------------------------------
.. design_review.rst: review findings of the plan and what covers them
.. -----------------------------------------------------------------------------

==============
Design review
==============

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of both. Each
finding below was worked as a concrete case, the plan was fixed, and each
fix is covered by the bench run, model or check named in the last column.
Bench runs are ``+test=NAME`` of ``tb/sequencer_tb.sv``; unit runs are those
of ``tests/unit`` (``make unit``); models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One session of back-to-back 16-byte messages: a commit in cycle 1 of
       the pop and re-insertion loop is missed by the loop, stranding the
       head, or inserted twice with its slot returned twice.
     - high
     - Head state per session; a commit is counted on arrival and inserts
       only in state NONE; the loop takes the key from the commit register
       while the meta write waits.
     - ``model/session.m``; bench ``single_session``; hub unit
       ``loop_commits`` and ``model_s3``
   * - R2
     - A re-inserted later key passes an earlier commit still waiting for
       the arbiter; with 64 sessions starting together about 12 later keys
       pass the last head.
     - high
     - Commits held until taken; the arbiter grants the earliest key; a pop
       takes the earlier of the sorter head and the granted entry;
       eligibility stated at the ports.
     - bench ``burst``; hub unit ``burst`` and ``order``
   * - R3
     - An insertion in transit to cell 1 is passed by a pop that pulls cell
       1's entry into cell 0.
     - medium
     - On a pop each cell takes the earliest of its neighbours' entries and
       the entry in transit; with a pop and an insertion, cell 0 takes the
       earliest.
     - ``model/pipeline.m``; sorter unit bench (random runs); bench
       ``mix``
   * - R4
     - Pops in consecutive slots keep one port's bank reading; the port's
       4-word write buffer overflows with ``tready`` still high.
     - high
     - Write buffer of 6 words; ``tready`` falls at 2 free words.
     - bench ``drain_stream``; ingress unit bench; overflow assertion in
       ``seq_ingress_port``
   * - R5
     - A flush with the egress stalled and 64 heads in the sorter inserts a
       65th entry; a flush during the loop re-inserts an old-epoch key.
     - high
     - The session stays IN_SORTER until its stale entry is discarded at
       cell 0; a new commit waits as HELD; re-insertion checks the epoch.
     - ``model/session.m`` (and its counterexamples S1, S2 as hub unit
       ``model_s1``, ``model_s2``); hub unit ``flush``; bench ``mix``
   * - R6
     - A 12 ms egress stall lets keys age past 2^23 ticks, so a fresh key
       sorts ahead of older ones; a long mask does the same.
     - high
     - Keys carry an age (see S1), which replaces the clamp.
     - bench ``ageing``; hub unit ``ages``
   * - R7
     - A core reset in mid-message lets the rest leave as a short message;
       a first beat right after reset is stamped 0.
     - high
     - Ports drop through the first ``tlast`` after reset; ``tready`` stays
       low until the stamper's time is valid; integration notes on the
       egress MAC.
     - bench ``core_reset``
   * - R8
     - A ring reset in mid-frame makes the node read frames off by one
       byte.
     - high
     - Start-of-frame bits; after a ring reset the node waits for ``sof``.
     - bench ``ring``; control unit bench (ring reset rounds)
   * - R9
     - With an 8-beat egress FIFO the slot rule pops only every 6 cycles.
     - high
     - Egress FIFO of 12 beats.
     - bench ``workload`` (``bench_cycles_per_message``)
   * - R10
     - Cells smaller than estimated shrink W, and the bank array passes
       0.63W.
     - medium
     - Bank array from the west edge, channels narrow first; CI holds it
       inside 0.65W.
     - CI floorplan check
   * - R11
     - The pop slot adds up to 3 cycles, leaving 2 spare cycles, not 5.
     - low
     - Latency table includes the slot wait.
     - bench ``latency`` (``bench_uncontended_latency_cycles``)
   * - R12
     - Registers at the mean minus and plus 50 ps meet the skew target yet
       lie 100 ps apart.
     - low
     - None: each register's offset lies in its own port path's slack,
       since budgets count from the mean arrival.
     - sign-off port skew; project port skew script
   * - S1
     - After a 4.9 ms egress stall, clamped keys follow insertion order (B2
       leaves after A2), and past 2^24 ticks a stored time looks new again.
     - high
     - Age in every key (per slot in the meta store, in requests and sorter
       entries), advanced at each 2^21-tick boundary; age decides first.
     - bench ``ageing``
   * - S2
     - Masking a congested session keeps its port's ``tready`` low, and its
       head in the sorter is either sent or blocks all sessions.
     - high
     - Masked sessions are left out of the ``tready`` and alert compare; a
       masked entry is removed at cell 0 and its head HELD.
     - bench ``mix``; hub unit ``mask`` and ``model_p1``;
       ``model/session.m``; ingress unit bench (masked session clears the
       compare)
   * - S3
     - An insertion in the cycle before a pop, then a pop with an
       insertion, needs two entries to enter cell 1 in one cycle.
     - high
     - No pop or discard in the cycle after an insertion, and none in two
       consecutive cycles; asserted in the sorter.
     - sorter unit bench (the case itself, which stops on the rule's
       assertion, and the random runs); ``model/pipeline.m``
   * - S4
     - Equal times at an idle arbiter fall back on a fixed port order,
       and port 0 wins 62.5% of ties.
     - medium
     - A rank is drawn per request on arrival at the arbiter, and the
       arbiter orders by rank.
     - hub unit ``ties``; insert arbiter unit bench (2,000 of 4,000 ties to
       each of two ports)
   * - S5
     - A refilled head granted in the pop slot delays a backlogged
       session's re-insertion, and the pop slot is lost.
     - medium
     - The pop needs the re-insertion request at the arbiter, not its
       grant.
     - ``model/pipeline.m``; hub unit ``contention`` and ``held_walker``;
       bench ``mix``

2. Findings during design
=========================

The protocol models and the benches found further faults of the plan while
the RTL was written. Each changed the specification, and is listed in the
following table with what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the egress stalled, four flushes bring a session's 2-bit epoch
       back to the value of its old sorter entry, which is then sent after
       its slot was returned.
     - high
     - The session table marks the sorter entry of a flushed session stale.
     - ``model/session.m``; hub unit ``model_s1``
   * - M2
     - A message held at its port across four flushes commits with a
       matching epoch and is sent although it was flushed.
     - high
     - The port keeps a sticky stale mark per held message.
     - ``model/session.m``; hub unit ``model_s2``; ingress unit bench
   * - M3
     - The loop's third cycle decides that a head exists from whether a
       meta read was issued, and strands a commit that arrived in the loop.
     - high
     - The loop resolves from the count.
     - ``model/session.m``; hub unit ``model_s3``
   * - M4
     - With a masked or stale entry at cell 0, a pop that skips it sends a
       later granted key past an earlier entry in cell 1.
     - high
     - No pop while a masked or stale entry is at cell 0.
     - ``model/pipeline.m``; hub unit ``model_p1``
   * - M5
     - A grant in the cycle before a pop slot breaks the sorter rule of no
       pop right after an insertion.
     - high
     - The arbiter grants only in the three cycles after a pop slot.
     - ``model/pipeline.m``; sorter assertions in every bench
   * - B1
     - Threshold 1: the first beat of a session's message makes the compare
       rise, and the port stops inside the message for a slot that only the
       message's own completion could free. At threshold K, a message
       starting in the cycle after the compare rose found the session full
       and was dropped (45 of 150 back-to-back 16-byte messages).
     - high
     - The compare leaves out the message in progress; the threshold resets
       to K - 1.
     - bench ``single_session``; ingress unit bench (threshold steps)
