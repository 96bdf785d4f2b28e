.. -----------------------------------------------------------------------------
.. rtl_freeze.rst: RTL freeze and the frozen outline
.. -----------------------------------------------------------------------------

=============================
Run record: RTL freeze
=============================

1. Freeze
=========

The RTL is frozen at commit aa1ec6b. Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its commit
message.

The last changes before the freeze each answered a failing run, as listed in
the following table.

=======================================  ==============================================================
Change                                   Reason
=======================================  ==============================================================
Ring node write leaves from its port     Bench runs ``mix`` and ``ring``: masks and flushes written
registers (b2ac6c6)                      over the ring acted about 21 core cycles after the data byte,
                                         against the interface's bound of 16
Ring reset announcement one flop         Control unit bench: a write taken in the first ring cycle
shorter (b2ac6c6)                        after a ring reset was refused once the push came a cycle
                                         sooner
Reset bypass on the kit cell AO22x1      Sign-off ``crossings``: the behavioural mux was synthesized
(bc68eae)                                with a consensus term, so scan_mode = 0 did not cut the raw
                                         reset pin
Assertions disabled until reset is 0     Four-state runs: the sorter's assertions fired before the
(aa1ec6b)                                two-edge reset reached the sorter
=======================================  ==============================================================

After these changes all ten bench runs and every unit bench passed
(``make bench``, ``make unit``).

2. Outline
==========

Synthesis of the frozen RTL gave 100,610 cells, 22,961 of them registers,
and 26,314 um2 of cell area (run ``synth-frozen``). The floorplan derives the
outline from that area with every flop counted at its scan twin's area, and
the 24 macros counted with their 1.5 um halos, at 50% utilization of the core.
The box is 2:1 and the north-east notch takes 35% of the width by 45% of the
height, both snapped to the 1.08 um grid. The frozen figures are given in the
following table.

==================  =============
Figure              Value
==================  =============
die_area_um2        65,124.78
Box width           393.12 um
Box height          196.56 um
Notch width         137.16 um
Notch height        88.56 um
Inner corner        (255.96, 108.00) um
Bank array limit    0.65 W = 255.53 um
==================  =============

The settings ``DIE_WIDTH`` and ``DIE_HEIGHT`` in ``flow/flow.mk`` hold the
box, and ``make check-floorplan`` fails on any other box, on a notch of other
shares and on a pin off its side. Its planted bad floorplan fails on all of
these.

Counting the halos made the box 5% wider than the first derivation (373.68 x
186.84 um without them).

3. First layout on the frozen outline
=====================================

On the frozen outline, placement without setup repair left the session
table's loop paths 65 ps short with ideal clocks (run ``place-frozen``, worst
endpoint ``u_table.head_state[17][0]``, 25 levels from ``u_table.loop_session``).
Setup repair at placement with the fences still in place legalized new
buffers up to 100 um from their nets and gave -469 ps. With the fences
removed at the end of placement instead of at the start of the clock tree
stage, placement closed at +127 ps and the flow's final report at +106 ps
(run ``route-repair``).

==============  ==============  ==============
Run             Placed WNS      Final setup
==============  ==============  ==============
place-frozen    -0.065 ns       +0.069 ns
place-repair    +0.127 ns       +0.106 ns
==============  ==============  ==============

Global routing of ``route-repair`` left 300 overflowing gcell edges, mostly
horizontal, by the notch's inner corner where the forwarded time, the egress
pins and the read path's last station meet. Detailed routing cleared them
with no marker. The pin pitch there was not changed.

4. Change after the freeze: core clock check
============================================

The interface listed a weakness in its section 5.1: with ``clk`` stopped the
node kept executing frames for this block, reads returned 0x00, and writes
beyond the four that the crossing holds were lost after their headers had
left as executed. The control unit bench, extended with stop runs, fails on
the frozen RTL with 23 executed writes never applied and frames executed
571 ns after the last ``clk`` edge. The change is made in
``rtl/seq_ring_cdc.sv`` alone (commit 1271319), and
``runs/core_clock_check.rst`` gives its design, the bounds and the runs.

The changes are listed in the following table.

=========================================  ==================================================
Change                                     Effect
=========================================  ==================================================
Tick echoed by the core, 3-bit age of the  NOT_EXECUTED from at most 10 ring cycles after the
echo on the ring side                      last ``clk`` edge
Full crossing answers NOT_EXECUTED         no write answered as executed is dropped
No ring reset clear while ``clk`` is       waiting writes are applied when ``clk`` returns
found stopped
Single clear to the ring side's read       a core that missed the announcement pops nothing
pointer; core drops a fill above 4         stale when ``clk`` returns
Running flag synchronizer without ring     the clear knows whether the core is frozen
reset
=========================================  ==================================================

The crossing gains 7 registers. Synthesized alone it grows from 692 to 800
cells (106.78 to 115.52 um2). A scratch synthesis of the whole design gave
100,146 cells and 22,968 registers against 100,610 and 22,961 for the frozen
RTL, so the net cell figure moves with optimization elsewhere. The outline was
not derived again, since 7 registers do not change it.

At the normal core period the answers and latencies are unchanged. ``make
unit`` passes, the control unit bench passes at 60 of 60 seeds in two states
and 3 in four, ``make check-reset-x`` passes on the RTL, and the sign-off run
``--only lock,design,bench,coverage`` passes with all ten bench runs. Mutants,
equivalence, the netlist crossings check, layout and timing were not run on
the new RTL.

5. Change after the freeze: known echo age after power-up
=========================================================

The reset check of the final netlist failed on the layout of a clean
checkout of 951c5ae (``make signoff``, ``check-reset-x-netlist``):

.. code-block:: text

   UNKNOWN in0_tready = 000000000000000x in core cycle 206 (after both resets)
   RESET X FAIL: 16708 unknown control outputs

The echo's age has no reset, so that a ring reset during a stop keeps the
clock found stopped. After power-up the age, and with it ``core_stopped``,
the announcement and the write pointer's single clear, stayed unknown in
four states, and the ring's writes reached the registers as unknown. The RTL
check passed, because a simulator takes an unknown condition of ``if`` as
false. In silicon the age starts at any value, and the core reset's handshake
then aligns the pointers, so the fault is of the unreset state, not of the
function.

The age now restarts while the core is frozen (commit after 951c5ae, one
condition in ``rtl/seq_ring_cdc.sv``). The core is frozen only after its reset
synchronizer has seen ``clk`` run, so a stop is never masked, and a clock that
stops while the core is frozen leaves every frame NOT_EXECUTED through the
freeze as before. ``make check-reset-x-netlist`` passes on the synthesized
netlist, ``make check-reset-x`` on the RTL, ``make unit`` passes, and the
sign-off run ``--only lock,design,bench`` passes with all eleven bench runs.
