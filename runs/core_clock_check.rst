.. -----------------------------------------------------------------------------
.. core_clock_check.rst: ring-side check that the core clock runs
.. -----------------------------------------------------------------------------

=====================================
Run record: core clock activity check
=====================================

1. Failing case
===============

The frozen node measured the core clock only with a count that runs on the
core clock itself. With ``clk`` stopped that count froze at "fast", so frames
for this block kept leaving as executed. A read request never got its
acknowledge, so the data byte left as 0x00. Writes were pushed into the
4-entry crossing until it was full, and every later write was refused at its
push after its header had left with DONE and without NOT_EXECUTED. The
interface listed this as a weakness (section 5.1) and asked for ``clk`` to
run while the ring addresses the block.

The extended control unit bench shows the case on the frozen RTL (section 4).
In its stop runs frames were executed up to 571 ns after the last ``clk``
edge, up to 10 writes were executed in one stop, and 23 executed writes never
reached the CSR::

  ERROR at 56671234: frame 899: executed while the core is down or slow
  ERROR at 132071234: write 1138 <= 95 of frame 2622 never reached the CSR
  clk stopped: latest executed header 571244 ps after the last clk edge, ...
  clk stopped: at most 10 writes executed in one stop, ...

2. Design
=========

The ring tick that already crosses into the core (``tick_count[2]``, toggled
every 4 ring cycles) is copied by one core register (``tick_echo``) and sent
back through a new ``seq_sync`` (``u_echo_sync``). The ring side keeps the
previous echo and a 3-bit age, the ring cycles since the echo last moved. An
age of 5 marks the core clock stopped, and the node then answers
NOT_EXECUTED. The age holds at 5 until the echo moves again.

Three further changes keep writes from being lost:

* A full crossing makes the node answer NOT_EXECUTED. The header decides two
  cycles before the data byte pushes, no other push comes in between, and the
  read pointer only moves on, so a write answered as executed always finds
  room.
* While the core clock is found stopped, a ring reset neither announces nor
  clears the write pointer, so the writes that wait are applied when ``clk``
  returns.
* Otherwise the write pointer is set once, at the second edge after the
  release, to the read pointer as the ring side sees it (zero while the core
  is frozen), instead of being cleared throughout the reset. A core whose
  clock stopped before it saw the announcement then finds its own read
  pointer there. The core also drops a fill above the depth, which only a
  stale synchronizer stage after such a stop can show. The running flag's
  synchronizer has no ring reset any more, so that the ring side knows at the
  release whether the core is frozen.

The added registers are listed in the following table.

=====================  ======  ==========  ========================================
Register               Bits    Clock       Use
=====================  ======  ==========  ========================================
``tick_echo``          1       clk         tick copied back toward the ring
``u_echo_sync``        2       ring_clk    two-flop synchronizer, no reset
``echo_previous``      1       ring_clk    echo one cycle earlier, no reset
``echo_age``           3       ring_clk    ring cycles since the echo moved
=====================  ======  ==========  ========================================

The echo synchronizer and ``echo_previous`` have no reset, because a reset
synchronizer output of zero would show a false move when a ring reset ends
with a stopped core echoing one. The new crossing is listed in the sign-off
crossings (``signoff/sequencer.toml``). Both mode constraint files already
bound it, since their pattern ``u_ring_cdc.u_*_sync.first_stage*/D`` matches
``u_ring_cdc.u_echo_sync.first_stage`` in the synthesized netlist.

3. Bounds
=========

The core samples the tick through ``u_tick_sync`` and copies it into
``tick_echo``, so the echo changes between 2 and 4 core periods after the tick
edge, the last one being the synchronizer's cycle of doubt. The ring side
sees the change through ``u_echo_sync`` at the second ring edge after it, or
the third with a cycle of doubt. While 4 core periods fit in a ring period
(``clk`` at 2.5 ns or less), the echo therefore follows each tick by 2 or 3
ring cycles, and moves every 3, 4 or 5 ring cycles. The age then never
exceeds 4, so 5 is the smallest age that marks a stop, and every period up to
2.5 ns is accepted as running. Periods from 1.38 ns up are answered
NOT_EXECUTED by the existing count, which stays unchanged.

The bounds that the interface gives follow from these figures, as listed in
the following table. Edge numbers count ``ring_clk`` edges after the tick edge
``r`` that the last echo move followed. The last ``clk`` edge comes after
``r``.

=============================  =================================================  ===========
Case                           Derivation                                          Bound
=============================  =================================================  ===========
stop                           last move at r+3 at most, age 0 at r+4, age 5 at    10 cycles
                               r+9, NOT_EXECUTED header at r+10
stop, ring reset during it     age held at 0 until the third edge after the       11 cycles
                               synchronized release (the second after the pin),
                               age 5 five edges later, header one edge after
return                         next tick within 4 cycles, echo 3 cycles later,    13 cycles
                               age 0 one edge later, header one edge after (9);
                               the existing count needs 13 when a stop follows a
                               ring reset
ring reset, clk running        first tick 4 edges after the release, echo at      no false
                               most 3 later, age at most 4                         stop
=============================  =================================================  ===========

4. Unit bench runs
==================

The control unit bench (``tests/unit/control/control_tb.sv``, ``make
unit-control``) gained these runs, all on back-to-back frames:

* 16 stops of ``clk`` at random points of the ring cycle, one in four too
  brief to be found,
* 8 accesses whose header leaves in the first ring cycle after ``clk``
  returns, alternately a read and a write, after long and brief stops,
* 6 ring resets during a stop, 3 of them falling 11 or more ring cycles after
  the last ``clk`` edge (waiting writes must be applied) and 3 earlier,
* 2 core resets that begin during a stop (waiting writes must not be applied
  after the reset acts),
* 4 slowed periods (1.6, 2.2, 3.0 and 20 ns) and the return to 1.176 ns,
* a full crossing, with the age forced to 0 to blind the new check and
  ``clk`` stopped: four writes execute and every later frame must leave
  NOT_EXECUTED.

The bench checks every bound of the interface's section 5.1 and every
executed write's arrival at the CSR, once and in order. The runs are
compared in the following table, for the default seed and for the worst of
seeds 1 to 60. The frozen RTL ran without the full-crossing run, whose forced
register does not exist there.

====================================================  ============  ============  ============  ==========
Figure                                                Frozen RTL    New RTL       New RTL       Bound
                                                                                  60 seeds
====================================================  ============  ============  ============  ==========
errors, two states                                    957           0             0             0
errors, four states                                   not run       0             0 (3 seeds)   0
latest executed header after the last clk edge        571 ns        75.7 ns       76.8 ns       100 ns
latest NOT_EXECUTED header after clk returned         92.7 ns       92.7 ns       94.9 ns       130 ns
latest executed header after ring_rst_n rose, stop    231.8 ns      71.8 ns       99.5 ns       110 ns
latest executed header after slowing                  115.5 ns      115.5 ns      143.8 ns      160 ns
latest NOT_EXECUTED header after the normal period    79.6 ns       79.6 ns       92.1 ns       130 ns
writes executed in one stop, at most                  10            4             4             4
waiting writes applied by clk edge                    7             7             7             8
executed writes never applied                         23            0             0             0
====================================================  ============  ============  ============  ==========

Over the 60 seeds, of the accesses in the first ring cycle after ``clk``
returned, all 120 after a long stop left NOT_EXECUTED and all 360 after a
brief one were executed with the right value. Reads spoilt inside
the bounds (0x00 or an earlier read's value) came to 1,385 over the 60 seeds,
and no read returned the value from before the writes that waited. The
default-seed run prints::

  clk stopped: latest executed header 75676 ps after the last clk edge, latest NOT_EXECUTED header 92712 ps after clk returned
  clk stopped: at most 4 writes executed in one stop, waiting writes applied by clk edge 7 after the return
  control_tb: PASS

While the seeds were run, the frozen bench on the frozen RTL failed at 6 of
40 seeds (2, 8, 13, 23, 27 and 32) with a read returning a reset value, such
as ``frame 493: data ff, expected 29 (address 1141)``. A write that reached
the CSR between the fall of ``rst_n`` and the synchronized reset was cleared
by the reset, as the interface states, but the bench's model had already been
reset at the pin and kept the write. The model now also follows the
synchronized reset, and all 60 seeds pass.

Two intermediate versions failed and are not kept. Clearing the write pointer
to zero during the reset and then to the read pointer made it jump twice; the
core's following of the first jump reached the ring side as a full crossing
and refused a push answered as executed (seed 5). Taking the read pointer
alone left the pointer unknown after power-up in the four-state run, since a
frozen core follows it.

5. Other runs
=============

``make unit`` (all unit benches, both simulators, 1 min 53 s) passes, and
``make check-reset-x`` on the RTL passes. The sign-off function run
``signoff run signoff/sequencer.toml --only lock,design,bench,coverage --out
build/h_rtl/fn -j 4`` passes every group. All ten bench runs pass, with
``bench_cycles_per_message=4`` and ``bench_uncontended_latency_cycles=15``.
Coverage is 99.58% of lines and 99.06% of branches. The lines not covered
include the stopped branch of the age counter (``rtl/seq_ring_cdc.sv`` lines
251 to 253), since the top-level bench has no run that stops ``clk``.

Scratch synthesis was run into ``build/h_rtl`` only, with the project's
libraries and register policy. The figures are given in the following table.

=========================================  ============  ============
Synthesis (scratch)                        Frozen RTL    New RTL
=========================================  ============  ============
``seq_ring_cdc`` alone, cells              692           800
``seq_ring_cdc`` alone, registers          200           207
``seq_ring_cdc`` alone, area               106.78 um2    115.52 um2
whole design (``tools/synth.tcl``), cells  100,610       100,146
whole design, registers                    22,961        22,968
whole design, area                         26,313.95     26,279.91
=========================================  ============  ============

The crossing gains 7 registers and 101 other cells, most of them in the
restructured 24-bit word select and pop logic of the FIFO. In the whole
design the cell count falls, because optimization across unit borders moved
elsewhere (the session table alone changed by 310 cells), so that figure does
not measure the change.

Not run at the time of this change: mutants, equivalence, the sign-off
crossings check on a netlist of the new RTL, layout and timing, and the
top-level bench had no stop run. The bench's ``core_clock`` run (f6832eb)
has since covered the stops and slowed clocks at the top level, and failed
with 63 errors on the frozen RTL. The whole sign-off of the closed layout
(``runs/signoff_closure.rst``) runs the rest.
