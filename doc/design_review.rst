.. -----------------------------------------------------------------------------
.. design_review.rst: review findings of the plan and what covers them
.. -----------------------------------------------------------------------------

==============
Design review
==============

1. Findings
===========

The tables of this document name the runs that cover each fix. A bench run
is a ``+test=NAME`` run of the testbench ``tb/sequencer_tb.sv`` as
``design.json`` lists it (``make bench``). A unit run is a target of
``tests/unit/unit.mk`` (``make unit``), and ``unit-hub`` and ``unit-sorter``
name their ``+test=NAME`` runs. A model run is a run of ``model/model.mk``
(``make model``).

The findings of the plan's review are given in the following table, each as a
concrete failing case with its severity, the fix made to the plan and the
runs that cover it.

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
     - Head state per session. A commit is counted on arrival and inserts
       only in state NONE. The loop takes the key from the commit register
       while the meta write waits.
     - model ``session``, bench ``single_session``, ``unit-hub``
       ``loop_commits`` and ``model_s3``
   * - R2
     - A re-inserted later key passes an earlier commit still waiting for
       the arbiter. With every session starting together (64 at the plan's
       8 sessions a port), about 12 later keys pass the last head.
     - high
     - Commits are held until taken, and the arbiter grants the earliest
       key. A pop takes the earlier of the sorter head and the granted
       entry. Eligibility is stated at the ports.
     - bench ``burst``, ``unit-hub`` ``burst`` and ``order``
   * - R3
     - An insertion in transit to cell 1 is passed by a pop that pulls cell
       1's entry into cell 0.
     - medium
     - On a pop each cell takes the earliest of its neighbours' entries and
       the entry in transit. With a pop and an insertion, cell 0 takes the
       earliest.
     - model ``pipeline_wide`` and ``pipeline_deep``, ``unit-sorter``
       ``random`` (four seeds), bench ``mix``
   * - R4
     - Pops in consecutive slots keep one port's bank reading, and the
       port's 4-word write buffer overflows with ``tready`` still high.
     - high
     - Write buffer of 6 words, and ``tready`` falls at 2 free words.
     - bench ``drain_stream``, ``unit-ingress`` (reads against 64-byte
       messages at line rate), and the write buffer's overflow assertion in
       every run
   * - R5
     - A flush with the egress stalled and a head of every session in the
       sorter inserts one entry more than the sorter has cells. A flush
       during the loop re-inserts an old-epoch key.
     - high
     - The session stays IN_SORTER until its stale entry is discarded at
       cell 0, and a new commit waits as HELD. Re-insertion checks the
       epoch.
     - model ``session``, ``session_entry_epoch`` and
       ``session_port_epoch``, ``unit-hub`` ``flush``, ``model_s1`` and
       ``model_s2``, bench ``mix`` (flushes in each loop cycle and into a
       full sorter)
   * - R6
     - A 12 ms egress stall lets keys age past 2^23 ticks, so a fresh key
       sorts ahead of older ones. A long mask does the same.
     - high
     - Keys carry an age (see S1), which replaces the clamp.
     - bench ``ageing``, ``unit-hub`` ``ages``
   * - R7
     - A core reset in mid-message lets the rest leave as a short message,
       and a first beat right after reset is stamped 0.
     - high
     - Ports drop through the first ``tlast`` after reset, and ``tready``
       stays low until the stamper's time is valid. The integration notes
       require the egress MAC to be reset with ``rst_n`` or to discard a
       frame cut short.
     - bench ``core_reset``, ``unit-ingress`` (reset in mid-message)
   * - R8
     - A ring reset in mid-frame makes the node read frames off by one
       byte.
     - high
     - Start-of-frame bits. After a ring reset the node waits for
       ``sof``.
     - bench ``ring`` (ring resets in mid-frame), ``unit-control`` (resets
       at random bytes of back-to-back frames)
   * - R9
     - With an 8-beat egress FIFO the slot rule pops only every 6 cycles.
     - high
     - Egress FIFO of 12 beats.
     - bench ``workload`` (``FIGURE cycles_per_message``)
   * - R10
     - Cells smaller than estimated shrink W, and the bank array passes
       0.63W.
     - medium
     - Bank array from the west edge, with the channels narrowed first. CI
       holds it inside 0.65W.
     - ``make check-floorplan`` in CI, with its bad case
       ``check-floorplan-case``
   * - R11
     - The pop slot adds up to 3 cycles, leaving 2 spare cycles, not 5.
     - low
     - Latency table includes the slot wait.
     - bench ``latency`` (``FIGURE uncontended_latency_cycles``)
   * - R12
     - Registers at the mean minus and plus 50 ps meet the skew target yet
       lie 100 ps apart.
     - low
     - None: each register's offset lies in its own port path's slack,
       since budgets count from the mean arrival.
     - the sign-off port skew check, ``make check-port-skew``
   * - S1
     - After a 4.9 ms egress stall, clamped keys follow insertion order
       instead of arrival order, and past 2^24 ticks a stored time looks new
       again.
     - high
     - Age in every key (per slot in the meta store, in requests and sorter
       entries), advanced at each 2^23-tick boundary. Age decides first.
     - bench ``ageing``, ``unit-hub`` ``ages``
   * - S2
     - Masking a congested session keeps its port's ``tready`` low, and its
       head in the sorter is either sent or blocks all sessions.
     - high
     - Masked sessions are left out of the ``tready`` and alert compare. A
       masked entry is removed at cell 0 and its head HELD.
     - bench ``mix`` (mask of a congested session), ``unit-hub`` ``mask``
       and ``model_p1``, model ``session``, ``unit-ingress`` (masked
       session clears the compare)
   * - S3
     - An insertion in the cycle before a pop, then a pop with an
       insertion, needs two entries to enter cell 1 in one cycle.
     - high
     - No pop or discard in the cycle after an insertion, and none in two
       consecutive cycles. The sorter asserts both rules.
     - ``unit-sorter`` ``pop_after_insertion_back_to_back`` (must end on
       the rule's assertion), ``pop_after_insertion`` and ``random``, model
       ``pipeline_late_grant``
   * - S4
     - Equal times at an idle arbiter fall back on a fixed port order,
       and port 0 wins 62.5% of ties.
     - medium
     - A rank is drawn per request on arrival at the arbiter, and the
       arbiter orders by rank.
     - ``unit-hub`` ``ties``, and the insert arbiter bench of ``unit-hub``
       (4,000 ties between two ports)
   * - S5
     - A refilled head granted in the pop slot delays a backlogged
       session's re-insertion, and the pop slot is lost.
     - medium
     - The pop needs the re-insertion request at the arbiter, not its
       grant.
     - model ``pipeline_wide`` and ``pipeline_deep``, ``unit-hub``
       ``contention`` and ``held_walker``, bench ``mix``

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
     - model ``session_entry_epoch``, ``unit-hub`` ``model_s1``
   * - M2
     - A message held at its port across four flushes commits with a
       matching epoch and is sent although it was flushed.
     - high
     - The port keeps a sticky stale mark per held message.
     - model ``session_port_epoch``, ``unit-hub`` ``model_s2``,
       ``unit-ingress`` (messages held across four flushes)
   * - M3
     - The loop's third cycle decides that a head exists from whether a
       meta read was issued, and strands a commit that arrived in the loop.
     - high
     - The loop resolves from the count.
     - model ``session_count_test``, ``unit-hub`` ``model_s3``
   * - M4
     - With a masked or stale entry at cell 0, a pop that skips it sends a
       later granted key past an earlier entry in cell 1.
     - high
     - No pop while a masked or stale entry is at cell 0.
     - model ``pipeline_masked_head``, ``unit-hub`` ``model_p1``
   * - M5
     - A grant in the cycle before a pop slot breaks the sorter rule of no
       pop right after an insertion.
     - high
     - The arbiter grants only in the three cycles after a pop slot.
     - model ``pipeline_late_grant``, the sorter's assertions in every
       bench and unit run
   * - B1
     - Threshold 1: the first beat of a session's message makes the compare
       rise, and the port stops inside the message for a slot that only the
       message's own completion could free. At threshold K, a message
       starting in the cycle after the compare rose found the session full
       and was dropped (45 of 150 back-to-back 16-byte messages).
     - high
     - The compare leaves out the message in progress, and the threshold
       resets to K - 1 (9).
     - bench ``single_session`` (a threshold of 1, and 150 back-to-back
       16-byte messages at the reset threshold), ``unit-ingress`` (threshold
       steps)

3. Findings after the freeze
============================

After RTL freeze, a weakness that the interface then listed changed the frozen
RTL (F1), and the whole sign-off run and the global route of the frozen layout
showed faults of its power grid and floorplan (F2 and F3). The reset check of
a later final netlist changed the RTL once more (F4), and the deck of a
release try found a fault of the new grid (F5). They are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``clk`` stops while the ring addresses the block: the count of core
       cycles runs on ``clk`` and freezes at "fast", so frames keep leaving as
       executed, reads return 0x00, and the fifth and later writes are refused
       at the full crossing after their headers left as executed.
     - high
     - The core echoes the ring tick, and the ring side answers NOT_EXECUTED
       once the echo's age (ring cycles since it last moved) reaches 5, or
       while the crossing is full. A ring reset during a stop keeps or
       safely drops the waiting writes. Reads inside the detection bound can
       still return 0x00 or an earlier read's value (*Sequencer interfaces*,
       section 5.1).
     - ``unit-control`` (stops at random points of back-to-back frames,
       accesses in the first ring cycle after ``clk`` returns, ring and core
       resets during a stop, four slowed periods, a full crossing), bench
       ``core_clock`` (stops at every byte of a frame, slowed periods of
       1.31 to 2.50 ns)
   * - F2
     - Static drop of the frozen layout (run ``signoff-final``), fed from a
       bump of each rail every 43.2 um: 14.5% on VDD and 14.6% on VSS at the
       metadata macros, against 3%. A metadata macro's 3.5 mA reached its M4
       stripes through one or two 0.12 um M5 straps running up to 5 um to
       the nearest M6 strap, and the 1.6 um M8 and M9 straps every 21.6 um
       spread each bump's current poorly.
     - high
     - The grid is designed by level from each load's current
       (specification, section 11.1): M8 and M9 straps of 1.8 um every
       5.8 um, M5 to M7 twice as dense in the core, and macro grids of M5
       straps across every M4 stripe, twice as dense over the metadata
       macros.
     - sign-off ``power`` and ``ir`` on the final layout (run ``record-2``,
       1.49% on VDD and 1.32% on VSS, ``runs/signoff_closure.rst``), and on
       the grid before the M2 rails of F5 (run ``ir-grid``, 1.72% and 1.70%,
       ``runs/ir_grid.rst``). The drops are estimates, because the macros'
       power rests on their typical-only Liberty.
   * - F3
     - Global routing of the frozen layout left 316 gcell edges over the
       adjusted capacity, most at the hub by the notch's inner corner, where
       top-level cells that the hub's fence kept out piled up against its
       edge, and about 1,300 configuration bits ran from the registers in the
       west corner to the session table.
     - medium
     - The hub's fence takes the top-level cells whose nets mostly reach it,
       the registers move into the hub, a soft blockage keeps the session
       table off the write buses of ports 5 to 7, and placement is
       routability-driven at a density of 0.45. 13 edges remain over the
       adjusted capacity after repair, each by one track and all with free
       tracks, in the east bay above the corridor, in the channel of port
       pair 0 and over the bank array (open).
     - layout runs ``groute-before`` and ``route-rails``
       (``runs/route_overflow.rst``)
   * - F4
     - Four-state reset check of the final netlist after both resets: the
       echo's age has no reset, so ``core_stopped``, the ring reset's
       announcement and the write pointer's clear stay unknown after
       power-up, ring writes reach the registers as unknown, and 16,708
       control outputs (``in<p>_tready`` from core cycle 206) are unknown.
     - medium
     - The age is held at 0 while the core is frozen (specification,
       section 9.3). In silicon the age powers up at some value and the core
       reset's handshake aligns the pointers, so only the four-state
       simulation of the unreset age showed the fault.
     - ``make check-reset-x-netlist`` (on the synthesized netlist, and on
       the final netlist in ``make signoff``) and ``check-reset-x``, with
       ``unit-control`` for the stop bounds (``runs/rtl_freeze.rst``)
   * - F5
     - The deck's check of the release try on c024895: 249 markers of V1's
       corner spacing (V1.S.3). The grid of F2 had dropped the M2 rails and
       stacked V1 to V4 from each M1 rail to the M5 straps, so the stacks'
       V1 stood on bare M1 with no M2 end-cap.
     - medium
     - The M1 and M2 rails are kept, joined by V1 along the rail, and the
       stacks to M5 start on M2 (specification, section 11.1).
     - sign-off ``drc`` on the final layout (run ``drc-rails``, 3 of 3
       items, with the deck run on 160 of the die's 800 windows,
       ``runs/signoff_closure.rst``)

4. Findings of the area and power recovery
==========================================

The plan of release 1.1 (specification, section 13) was reviewed against the
clean rebuild of release 1.0, and the plan was fixed as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The clock tree stage hung each macro clock pin on the nearest leaf
       buffer that drives registers. With the bank's read capture behind a
       gate, the payload macro below that gate misses the edge that samples
       a pop's first read address, and most payload writes are lost.
     - high
     - Macro clock pins hang only on tree nets that reach ``clk`` through
       buffers alone, and the clock tree stage stops with an error when a
       macro clock pin has a gate or any other cell in its fan-in
       (specification, section 13.3).
     - ``make check-cts-case`` (one macro moved below a gate of the built
       tree stops the check), the stage's own check on every build, and
       sign-off ``gatesim`` on the final netlist
   * - A2
     - Absorbing the inverter on a register's input side stores the
       complement (``u_egress.out_beat[0]``), so register pairing and
       equivalence fail.
     - medium
     - Register polarity is kept as in the RTL; inverters are absorbed only
       into the logic behind the flop, and those that stay are counted by
       class.
     - ``make equiv`` and ``make equiv-release``, sign-off ``equiv`` and
       ``rtl``, the inverter table of ``runs/recovery.rst``
   * - A3
     - The egress output stage loads on ``eg_tready`` in the same cycle. A
       gate on it would end the ``eg_tready`` path at a gate clocked about
       140 ps ahead of the registers' mean, beyond the 58.8 ps port skew,
       and the port skew script would find no register on that endpoint.
     - medium
     - Groups whose enable depends on an input port in the same cycle keep
       their multiplexers (specification, section 13.1).
     - sign-off ``clocks`` and ``slack``, ``make check-port-skew`` on the
       final layout
   * - A4
     - 75,000 synthesized cells need 25,293 fewer than release 1.0, but the
       plan's rules remove at most about 23,400, and the placed target of
       95,000 needs hold, repair and clock buffers under 18,000.
     - medium
     - Targets restated to at most 80,000 synthesized and 100,000 placed
       cells.
     - sign-off ``size`` and the ``synth_cells`` goal, ``make check-cells``,
       the cell table of ``runs/recovery.rst``
   * - A5
     - 95.0 mW needs the standard cells to fall by 14.9 mW, and the
       gateable groups give at most 14.2 mW.
     - medium
     - Further groups gated (sorter cells on their own wave and hole flags,
       metadata ages per port, read-path pair stations), and the target
       restated to at most 100.0 mW with the standard cells at most
       32.6 mW.
     - sign-off ``power`` and the ``power_mw`` goal, the power table of
       ``runs/recovery.rst``

5. Faults that no port can show
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. With the default draw, run ``signoff-final``, the last recorded run of
that check, caught 30 of 30 and 18 of 20. Mutants 14 and 28 below come from
a draw with seed 2, a run that has no record in ``runs/``. Each of the four
mutants below changes only what the interface leaves free or what a legal
input never reaches, as given in the following table. The testbench and its
reference model state each argument in a comment beside the check that would
otherwise catch the mutant.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no port can show it
   * - 90 (default draw)
     - The session tie-break behind equal arrival times and ranks inverted
       (``seq_pkg.sv``, in the scheduler's grant before re-insertion).
     - The rank is drawn inside the block from a source that the
       specification does not state, so no run can make two ranks equal on
       purpose, and any order of equal arrival times fits some set of ranks.
   * - 106 (default draw)
     - The in-transit valid of sorter cell 18 has no reset.
     - It is cleared on the second reset cycle anyway, and ``rst_n`` must
       stay low for two ``clk`` edges. Only a one-cycle reset, outside the
       interface, would show it.
   * - 14 (draw of seed 2)
     - One bit of the crossing's Gray write pointer inverted.
     - The crossing takes itself for full after one waiting write. The extra
       NOT_EXECUTED answers fall only inside a stop's bounds, where the
       interface allows either answer, and every executed write is applied.
   * - 28 (draw of seed 2)
     - One epoch bit stuck at 1.
     - The epoch still changes at every flush, and the port marks a message
       stale on any change of the epoch.


Release 1.1's RTL gets a new draw. Run ``record-4`` caught 28 of 30 and 18 of
20, with mutant 13 set aside by the command's rule. Its survivors are given
in the following table. Mutants 29 and 30 were applied by hand to scratch
copies of the RTL and run through the unit benches, which fail on them; the
top-level testbench is locked and was not changed.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why the testbench passes, and what catches it
   * - 29 (``record-4``)
     - One bit of a session's slot count inverted in port 0's full compare
       (``seq_ingress_port.sv``, ``selected_full``).
     - A session reaches its 10 slots only with its threshold off or above
       10, which no bench run sets on port 0. ``unit-ingress`` with the same
       change in its port failed with 19,847 errors.
   * - 30 (``record-4``)
     - The time compare of the insert arbiter's order skipped, so requests
       of equal age are granted by rank.
     - The bench's contended runs rarely hold two requests of different times
       at the arbiter at once, and the sorter still orders what it holds.
       ``unit-hub``'s arbiter bench with the same change failed with 18,246
       errors.
   * - 90 (``record-4``)
     - As mutant 90 of the release 1.0 draw below.
     - As given there.
   * - 107 (``record-4``)
     - The reset of sorter cell 18's wave valid skipped.
     - As mutant 106 of the release 1.0 draw: the valid clears on the second
       reset cycle anyway.

Release 1.2 keeps that RTL and adds the bench run ``slots_and_grants``. It
fills every session to its slot count behind a stalled egress, with the
threshold off or above the slot count, and checks STATUS, DROP_NO_SLOT and the
egress against the reference model. It then lets the walker release a held
head in the cycle in which a longer message of port 1, which arrived two
cycles earlier, commits, in each phase of the pop slots. The model now takes
a first beat that waited behind no other as popped exactly 7 edges before it
is valid, as the latency table of the specification gives. It allowed one
edge more before, and that margin hid a head popped in the first cycle in
which an earlier message was eligible. Mutants 29 and 30 of ``record-4`` were
applied by hand to scratch copies of the RTL, and the run failed on each, as
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change as applied
     - Checks of ``slots_and_grants`` that fail
   * - 29
     - Bit 2 of session 3's slot count inverted in port 0's full compare.
       Session 2, the other reading of the flattened array's bit 14, was
       tried too.
     - STATUS of the session reads 12 slots against 10, DROP_NO_SLOT of
       port 0 counts 9 (10 for session 2) against 12, and the payload and
       egress order checks fail (384 and 382 errors). With the RTL's
       assertions on, the session table's count assertion fails first.
   * - 30
     - The time compare skipped between port 1 and the walker in the insert
       arbiter's order matrix.
     - The egress order check fails 5 times, each with the walker's head
       popped ahead of the earlier message of port 1 (5 errors).

Run ``mutants-1.2`` (sign-off's lock, design, bench, coverage and mutants
checks on commit d706570) took the draw again, which the unchanged RTL leaves
as it was. It caught 30 of 30 and 18 of 20, with mutant 13 set aside as
before, and mutants 29 and 30 failed ``slots_and_grants``. Its coverage is
1208 of 1210 lines and 421 of 422 branches. Its survivors are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no port can show it
   * - 90 (``mutants-1.2``)
     - As mutant 90 of the release 1.0 draw.
     - As given there.
   * - 107 (``mutants-1.2``)
     - As mutant 107 of ``record-4``.
     - As mutant 106 of the release 1.0 draw: the valid clears on the second
       reset cycle anyway.

6. Findings of the review of release 1.1
========================================

A read of release 1.1 (specification, section 14) gave the findings of the
following table, each with its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Macro clock pins hang at the level of the gate inputs and arrive up
       to 180 ps before the gated registers around them, which costs setup
       into the macros and put 439 hold buffers on the payload read data.
     - medium
     - Each macro clock is set on its own free branch to 12 ps before its
       registers' mean arrival at SS, at the tree and again at global route
       (specification, section 14.2).
     - ``make check-macro-clock`` on the final layout in ``make signoff``,
       with its case ``macro_clock_late`` in ``make check-cases``, and
       ``make check-cts-case``
   * - B2
     - The floorplan logs ``no registers yet`` for a station that matches
       nothing and goes on, so the four read-pair stations were left to the
       placer.
     - medium
     - The read-pair stations match today's names, and a station without
       registers stops the floorplan.
     - ``make check-station-case`` in CI, ``make check-bus-plan`` on the
       final layout
   * - B3
     - The sorter's moves took 896 hold buffers and the ingress port's own
       register paths 228, against 98 and 12 in release 1.0, from skew
       between gated leaves.
     - low
     - The macro buffers no longer load the tree's nets with their wires,
       which had spread the registers' arrivals from 27 to 55 ps at FF
       (``runs/closure_1.2.rst``, section 4). The sorter's moves fell to
       377. The ingress port's class rose to 328 and stays open.
     - the hold class table of ``runs/closure_1.2.rst``
   * - B4
     - ``make equiv-release`` ended undecided after 600 s, so equality with
       release 1.0 rested on simulation.
     - medium
     - Release 1.0's moved registers are renamed before the proof
       (``scripts/release_names.py``); the clock gates' latches stay
       unpaired (``runs/closure_1.2.rst``, section 6).
     - ``make equiv-release``
   * - B5
     - ``check-cts-case`` rebuilt the placement and tree databases after
       the final stage of a clean release run.
     - low
     - Each stage's input stamp waits for the stage before it, and a
       missing input fails the stamp, so a clean build writes whole stamps.
     - the release run's log (``runs/release_1.2.rst``)
   * - B6
     - Mutants 29 and 30 survive the top-level bench.
     - medium
     - Bench run ``slots_and_grants`` (section 5).
     - sign-off ``bench`` and ``mutants``, run ``mutants-1.2``
   * - B7
     - The layout has no spare cells, so a functional change after release
       needs a new placement.
     - low
     - 103 spare groups on a grid (specification, section 14.4), listed by
       ``make views``.
     - ``make check-cells`` (spares counted apart), the spare list's case
       ``spares_not_fixed`` in ``make check-cases``, sign-off ``structure``
       and ``placement``
   * - B8
     - The cell targets of release 1.1 counted on absorbing the inverters
       behind QN-only scan flops, which four attempts showed to stay.
     - low
     - Targets corrected to 93,000 synthesized and 108,000 placed cells
       (specification, section 14.1).
     - the ``synth_cells`` goal of sign-off, ``make check-cells``

7. Findings of the review of release 1.3
========================================

The plan of release 1.3 (specification, section 15) was reviewed against
release 1.2 before the change was built, and the plan was fixed as given in
the following table. The bench runs named there are listed in
``design.json``, where release 1.4 holds them (release 1.3 applied them as a
patch from ``eco/``). Run ``record-6`` is the record run of ``make signoff``
on the ECO layout of release 1.3, and no release run of that layout was
made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The new registers are spare DFFHQNx1 flops behind a multiplexer of
       spare gates, placed on a chain. The shift simulation accepted only
       scan flops and the lockup latch as chain members, so with a chain view
       that lists them it stopped at the first new register, and with the
       old view it found that chain 8 stages longer than listed. The chain
       trace stopped at a cell without an SI pin. The integration notes said
       that a spare used in metal joins no chain.
     - high
     - The ECO's scan stage (a plain flop behind a gate multiplexer, with its
       polarity) is an entry of the chain view, ``NAME:eco:buf``, that both
       checks take. The chain file and the tester's expected values are
       handed over again, and the integration notes, section 6, are restated.
     - ``make check-scan-shift`` and ``make check-chain-trace`` on the ECO
       netlist and layout with ``build/eco/final/scan_chains.txt``, and
       ``make check-scan-eco-case`` (at commit b7f75c1), which makes each
       fail on a chain view that omits a new stage (run ``record-6``). On
       the base both give 16 chains of 1,435 and 1,436 flops.
   * - C2
     - An incremental route on the routed database reroutes neighbours and
       clock trunks whatever their wire type, and reroutes whole a net that
       gains a pin. The planned route would then change M6 and M7, which the
       frozen layers keep, or stop. A tapped net with wiring on M6 or M7
       changes those layers by itself.
     - high
     - The changed nets are routed on M2 to M5 in a scratch session from the
       edited DEF, with every other net, the clock nets included, held as
       special wiring, and their wiring is spliced into the edited DEF. Only
       nets wholly on M1 to M5, and no bus of the bus plan, are tapped
       (``runs/eco_1.3.rst``).
     - sign-off's frozen check of ``sequencer_eco1`` with M6 to M9 and V5 to
       V9 kept, and ``make check-bus-plan`` on the ECO layout (runs
       ``record-6``)
   * - C3
     - ``ring_alert`` was the OR of ALERT_PORTS through two ``ring_clk``
       flops. An alert of 3 core cycles (3.53 ns) that starts 1 ns after a
       ring edge has ended before the next one, so the pin never rises
       (missed with a probability of about 65%). A host that reads on the pin
       then never reads ALERT_SEEN, although the bit is set.
     - medium
     - ``alert_any`` is driven from the OR of ALERT_PORTS and ALERT_SEEN, so
       the pin stays high until every bit is cleared and no alert is
       present. The interface and the integration notes restate the pin.
     - bench ``alert_seen`` (its alerts shorter than a ring cycle, started
       from every core cycle of a ring cycle, with the pin held to the model
       at every ring edge), and sign-off ``rtl`` and ``equiv`` of
       ``sequencer_eco1`` (run ``record-6``)
   * - C4
     - ALERT_SEEN reads 0x01, and port 0's alert rises and falls again before
       the host writes back 0x01, which clears bit 0, so the next read gives
       0x00. The plan had claimed that a write-back loses no alert. An
       executed read that carries an earlier read's value, inside the core
       clock bounds of the interface, section 5.1, can also clear bits that
       the host never saw.
     - medium
     - The rule is restated (*Sequencer interfaces*, section 6). Nothing is
       lost for a bit read as 0. For a bit read as 1, a later alert that has
       ended before the clear is merged into the one read. The stale read is
       stated with its bounds.
     - bench ``alert_seen`` (its write-backs after a second alert of a port
       whose bit was read as 1, checking the merged outcome, and of a bit
       read as 0 while its alert rises)

7.1 Mutants of the change
-------------------------

Sign-off's draw on the patched RTL picked no line of the new logic, and its
two survivors are mutants 90 and 107 of section 5. Nine mutants of the new
logic were therefore made by hand and run through the patched bench. Seven
are caught: the write address, the block-space term of the clear, the lost
reset, the read multiplexer, an inverted clear, set bit 0 stuck and clear
bit 3 stuck. The two that survive cannot be seen at any port, for the
reasons given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - A clear wins over a set in the same cycle
     - The two orders differ only when the clear lands in the last cycle of
       an alert. The interface bounds when a write lands only to 16 core
       cycles, and the clear has no other visible effect, so no access can
       aim at that cycle. For an alert that stays up the bit is 0 for one
       cycle, while the alert holds the pin and no read can be timed to that
       cycle.
   * - ``alert_any`` driven from ALERT_SEEN alone
     - ALERT_SEEN is set one core cycle after every alert, so the pin rises
       one core cycle later. The synchronizer's uncertainty of a ring cycle
       hides that.

8. Ingress faults of release 1.3
================================

Two faults of the ingress port were found at the block's ports on release
1.3 and are mended in release 1.4. Each is given in the following table with
its failing case, the fix and the runs that cover it. Both bench runs fail
on the RTL before the mend and pass after it (section 8.1).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``time_in_valid`` low for 3 to 12 cycles with first beats offered in
       every cycle. ``tready`` followed the copy's valid one cycle late, so a
       first beat taken at the edge before or at the first invalid copy was
       stamped with the time driven while ``time_in_valid`` was low and
       ordered by it.
     - high
     - ``tready`` registers the valid of the copy of this cycle and the
       next, from a register at each south station (specification, section
       7).
     - bench ``stamp_gaps`` (``tready`` against both copies in every cycle,
       the first start after each spell at the first allowed edge, and no
       egress time from a spell), the ``tready`` rule in every bench run,
       ``unit-ingress`` and ``time_dist_tb``
   * - F2
     - A message whose first beat is well formed, sent to a masked session
       or to one without a free slot, with a fault in a later beat. It
       counted DROP_MASKED or DROP_NO_SLOT, because its later beats were not
       checked.
     - medium
     - Such a message is checked beat by beat while it is discarded, and
       counts DROP_MALFORMED at its bad beat, or the pending outcome after
       its last beat (*Sequencer interfaces*, section 2).
     - bench ``drop_precedence`` (18 malformed kinds from
       ``tests/cases/malformed_precedence.txt`` to a masked and to a full
       session, the three counters after each) and ``unit-ingress``

8.1 Runs before and after the mend
----------------------------------

The bench was built on the RTL before the mend with the new runs, and on
release 1.4's RTL. The verdicts are given in the following table.

=====================  =============================================  ==========
Run                    Before the mend                                After
=====================  =============================================  ==========
``stamp_gaps``         BENCH FAIL, every spell of 3 to 12 cycles      BENCH PASS
                       (320 errors with the error limit lifted)
``drop_precedence``    BENCH FAIL, 16 kinds with a good first beat    BENCH PASS
                       for each session (104 errors), the two
                       one-beat kinds passing
=====================  =============================================  ==========

The reference model counts age boundaries from the difference of times,
which agrees with the RTL while every step from one valid time to the next
is below 2^23 ticks (section 10). ``stamp_gaps`` keeps its spells clear of
boundaries, and ``gap_boundary`` covers a spell across one. The whole
bench takes about 69 s in sign-off's build, where ``design.json`` gives 40 s
(the new runs add about 3 s); it took 71 s in the release run
``release-1.4b``.

In that release run the entry ``latency+stamp_gaps+drop_precedence`` passed
the bench check on the RTL, and the gatesim check on the synthesized and the
final netlist from the start states seed1, seed2, seed3 and ones
(``runs/release_1.4.rst``, section 5).

9. Faults of release 1.4
========================

Two faults were found at the block's ports on release 1.4 and are mended in
release 1.5. Each is given in the following table with its failing case, the
fix and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Time advancing by at most 2^20 ticks a cycle, a saturated key x in
       the sorter, p saturating behind it more than 2^23 ticks later, and e
       of a capped session 5 ticks after p, sent in by a refill. e met x
       first, won by wrapped time and stopped ahead of p, because the
       sorter keeps saturated keys in the order in which they met. The same
       held for any entry of a saturated key.
     - high
     - The age steps at 2^23 ticks, so keys below saturation keep one
       exact order and only keys older than 2^24 ticks saturate, which
       leave in either order (specification, section 5.1). A ring of
       saturated requests at the insert arbiter is granted to a saturated
       one.
     - bench ``saturated_order`` (p before e, x saturated and p and e
       below it), ``unit-sorter`` ``saturated_pair``, the insert arbiter's
       ring beside younger requests and its random run in ``unit-hub``, the
       order check of every bench run
   * - G2
     - A capped session at RATE = BURST, popped every 4 cycles with one
       token left. A walker visit read in the pop's cycle or in the charge
       cycle was not seen by the hold decision two cycles after the pop, so
       the next head was held and popped 8 cycles later, 11 messages in 48
       cycles at ``S`` = 6.
     - medium
     - The hold decisions of the loop and of a commit to a session without
       a head take the walker's sum or written value while its sum or
       write stage holds the session (specification, section 8).
     - bench ``cap_alignment`` (RATE = BURST = N/4 + 1 in all four
       alignments of the walker to the pops, every pop 4 cycles apart),
       ``unit-hub`` ``refill_loop`` and ``refill_commit``

9.1 Runs before and after the mend
----------------------------------

The bench and the unit tests were built on release 1.4's RTL with the new
runs, and on release 1.5's RTL. The verdicts are given in the following
table.

==================================  ==========================================  ==========
Run                                 Before the mend                             After
==================================  ==========================================  ==========
bench ``saturated_order``           BENCH FAIL, e left ahead of p, which        BENCH PASS
                                    arrived 5 ticks earlier
bench ``cap_alignment``             BENCH FAIL, 46 pops in 192 cycles with      BENCH PASS
                                    8-cycle gaps in two of the four
                                    alignments
``unit-hub`` ``refill_loop``        next head held with the walker's read in    pass
                                    the pop's and in the charge cycle
``unit-hub`` ``refill_commit``      commit held with the refill in its sum or   pass
                                    write stage
insert arbiter ring beside          granted a younger request                   pass
younger requests
``unit-sorter`` ``saturated_pair``  the later key of the pair in cell 0         pass
==================================  ==========================================  ==========

With RATE = BURST = N/4 exactly, the bucket clips the token of a pop that
falls in the visit's cycle, so the mended RTL gives 11 pops in 48 cycles in
every alignment, as section 8 of the specification implies. The bench runs
with N/4 + 1 for that reason. No bench run covers the commit's hold
decision with the walker in flight, message costs above one token or ``S``
other than 6; the unit tests cover the commit's decision.

10. Fault of release 1.5
========================

One fault was found at the block's ports on release 1.5 and is mended in
release 1.6. It is given in the following table with its failing case, the
fix and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Time advancing by at most 2^20 ticks a cycle, message a waiting in
       the lower half of the 2^24-tick circle, ``time_in_valid`` low for one
       or more cycles while time crosses 0x800000, and message b arriving
       0x87fff9 ticks after a. The strobes compared bit 23 only between
       consecutive valid cycles, so no key register counted the boundary,
       a kept age 0 beside b, and the wrapped compare put b first. The
       same reached every key that waited across such a gap.
     - high
     - Each port stage and the hub's copy hold bit 23 of the last valid
       time, and a boundary counts in the first valid cycle whose bit
       differs from it, so a step of time runs from one valid time to the
       next (specification, section 5.1).
     - bench ``gap_boundary`` (gaps of 1 and 5 cycles, a, d and c before
       b), ``unit-egress`` ``time_dist_tb`` (gaps of 1 to 12 cycles, across
       the 2^24 wrap, without a boundary and around resets), the order
       check of every bench run

10.1 Runs before and after the mend
-----------------------------------

The bench and the time tree's unit test were built on release 1.5's RTL
with the new runs, and on release 1.6's RTL. The verdicts are given in the
following table.

==========================  ==========================================  ==========
Run                         Before the mend                             After
==========================  ==========================================  ==========
bench ``gap_boundary``      BENCH FAIL, b left 4 cycles ahead of a      BENCH PASS,
                            after the gap of 1 and of 5 cycles, and     b 12 cycles
                            ahead of c, which the reference model's     after a
                            order check reported too
``unit-egress``             TIME_DIST FAIL, 8 of 13 cases, no strobe    pass, 13 of
``time_dist_tb``            after a gap across a boundary at any port   13 cases
                            or at the hub
==========================  ==========================================  ==========

The bench run places a and b in one way, with one seed, and its gap always
starts at the first time past the boundary. It does not hold a capped or
masked head, a request at the insert arbiter or a commit record across the
gap, and no pop falls inside it. These wait on the same strobes, which the
unit test checks at every port and at the hub. Three altered copies of the
mended RTL (the port stages' old rule, the hub's old rule, and the last bit
taken from invalid time) each failed ``gap_boundary``; they were scratch
builds and are not kept.

A step of 2^23 ticks or more between two valid times counts at most one
boundary, because bit 23 shows only whether an odd number was crossed. The specification leaves
the order after a step of 2^23 ticks or more open, so no run covers it.
