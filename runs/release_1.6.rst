.. -----------------------------------------------------------------------------
.. release_1.6.rst: layout and sign-off runs of sequencer 1.6
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.6
=========================

1. Change
=========

Release 1.6 mends one fault that release 1.5 showed at the block's ports
(*Design review*, section 10). The stampers' and the hub's age strobes
compared bit 23 of the chip time only between two consecutive cycles of
valid time, so a 2^23-tick boundary that time crossed while
``time_in_valid`` was low was counted by no key register. With boundaries
2^23 ticks apart, one lost boundary leaves keys of one age up to 2^24 ticks
apart, where the wrapped compare reverses their order. A message that
waited across such a gap then left behind one that arrived 0x87fff9 ticks
later, with no time step of 2^23 ticks or more.

Each port stage of the chip-time tree now holds bit 23 of the last valid
stamper time (``last_bit``) and raises its strobe in the first valid cycle
whose bit differs from it. A second register (``last_seen``) keeps the first
valid time after a reset from raising a strobe. The hub's copy holds its
last valid bit in the same way. A step of time thus runs from one valid time
to the next, whatever the number of invalid cycles between them, and the
key order stays exact while every such step is below 2^23 ticks
(specification, section 5.1, and *Sequencer interfaces*, section 4).
Synthesis gives 93,549 cells against 93,507 for release 1.5.

2. Why a new layout
===================

The mend needs two registers and a multiplexer at each of the eight port
stages, which are fixed registers of the chip-time tree along the south
band, and one multiplexer at the hub's copy. Release 1.5's layout holds 103
spare flops among its 1,030 spares, so the change would fit, but a spare flop
keeps its spare's name in a change in metal. The sign-off command counts a
spare flop renamed to an RTL register as one cell removed and one added
(*Release 1.3: ALERT_SEEN as a change in metal*), so such a change cannot reach SIGNOFF
PASS while the registers keep their RTL names. The flow rebuilds from
synthesis to the final DEF in about 11 minutes at 8 threads and keeps the
floorplan, pins, grid and stations of release 1.5, so the mended RTL was
laid out anew.

3. Layout
=========

Run ``layout-16a`` built the layout from synthesis to the final DEF at 8
threads in 11 minutes (commit 9c587b0, final DEF SHA-256 beginning
f4239c011467a891). The flow's own figures are given in the following table,
against release 1.5's layout. Hold buffers are counted as the cells named
``hold*`` in each final DEF.

==========================================  ===============  ===============
Figure                                      Release 1.5      Release 1.6
==========================================  ===============  ===============
Synthesized cells (flow)                    93,531           93,549
Registers                                   22,996           23,004
Placed cells without spares, taps and fill  110,199          108,549
Hold buffers in the final DEF               6,726            6,486
Overflow, full global route and repair      1 and 4 edges    5 and 2 edges
Router markers                              0                0
Setup and hold at final (flow's timing)     +35.2, +10.0 ps  +23.7, +7.4 ps
==========================================  ===============  ===============

The registers grow by 8. The port stages gain ``last_bit`` and
``last_seen`` (16), and synthesis removes the 8 ``stamp_valid`` registers,
which only the old strobe read.

The placed cells still miss the 108,000 of the specification, section 14.1,
by 549, and stay open in ``signoff/pending``. The five overflowing gcell
edges of the full global route are one track over each, four beside the
read path's corridor (x 222 um, y 92 to 96 um) and one at x 131 um, y 109
um. The two left after repair are one track over each at the top edge of
the hub's corridor (x 255 and 266 um, y 37 um). Detailed routing cleared
them with no marker.

Run ``slack-16a`` ran sign-off's slack and electrical checks alone on that
DEF (``--only slack,electrical``, 1,943 s). Both passed, with setup slack
+0.039 ns at SS and hold slack +0.004 ns at FF, against +0.045 and +0.010 ns
for release 1.5. The worst setup slack lies 0.5 ps under the +0.040 ns at SS
that releases 1.2 to 1.5 kept as their own target. Its timing restated the
bus plan's tables, whose check had failed with 83 faults against release
1.5's (*Bus plan*, section 8).

4. Sign-off run
===============

Run ``release-1.6`` was ``make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_MODE=--release`` on a clean clone of commit ad3c7ca with an empty
``build/``. It rebuilt synthesis, the layout, the GDS and the views in about
15 minutes, and the final DEF equals that of ``layout-16a`` (SHA-256
beginning f4239c011467a891). The sign-off command ran from 02:50 to 05:29,
about 9,500 s, beside a CI trial until 03:28, and ended:

.. code-block:: text

   FAIL  record       23 of 24 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_gap_boundary_gap_1_b_after_a_cycles, bench_gap_boundary_gap_5_b_after_a_cycles
   SIGNOFF FAIL sequencer (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.6 is therefore not signed off. The two figures are those of the new
bench run ``gap_boundary`` (12 cycles from a's first egress beat to b's, after
the gap of 1 and of 5 cycles). The record of release 1.5 could not hold them,
and the bars of the release compare every figure with the record. Every
other check passed, and every figure that the record held lay within its
bar. Run ``record-bench-16`` (``signoff run --only bench --record``, in the
working tree at commit c931c02) then wrote the two figures into
``runs/signoff.csv``. No whole run with the release bars followed it, and the
item stays open as ``release_record`` in ``signoff/pending``.

The figures are given in the following table, against release 1.5's run.

=====================================  ===============================  ===============================
Figure                                 Release 1.5 (``record-8``)       Release 1.6 (``release-1.6``)
=====================================  ===============================  ===============================
Setup, ``func``, SS / TT / FF          +0.045 / +0.264 / +0.322 ns      +0.039 / +0.245 / +0.303 ns
Setup, ``shift``, SS / TT / FF         +4.858 / +4.889 / +4.906 ns      +4.850 / +4.885 / +4.904 ns
Hold, both modes, SS / TT / FF         +0.027 / +0.016 / +0.010 ns      +0.020 / +0.015 / +0.004 ns
``clk`` insertion, SS / TT / FF        0.345 / 0.265 / 0.220 ns         0.349 / 0.267 / 0.221 ns
``ring_clk`` insertion, SS / TT / FF   0.136 / 0.102 / 0.084 ns         0.134 / 0.099 / 0.081 ns
Clock skew, port skew, clock slew      37.0 ps, 21.5 ps, 34.3 ps        38.1 ps, 16.3 ps, 32.7 ps
Workload power at TT, macros           91.6 mW, 67.4 mW (estimate)      91.6 mW, 67.4 mW (estimate)
Static drop, VDD and VSS               1.44%, 1.26% (estimate)          1.44%, 1.26% (estimate)
Synthesized cells, cell area           93,507, 17,339.5 um2             93,525, 17,238.6 um2
Coverage, lines and branches           99.7%, 99.5%                     99.7%, 99.5%
Mutants, design and control            100%, 90%                        100%, 90%
Bench: cycles a message, latency       4.000, 15                        4.000, 15
=====================================  ===============================  ===============================

The cap_alignment run reported 12 pops per walker period for each of the
four sessions, and the whole bench took 64 s of simulation (the sum of the
runs' wall times in sign-off's build).

5. Project checks
=================

The project's checks that ``make signoff`` runs after the command gave the
results in the following table, on the clone's rebuilt layout and the
sign-off run's timing. ``make signoff`` exits non-zero on the command's
verdict and on the two failing checks.

=======================  ======  ===========================================================
Check                    Result  Figure
=======================  ======  ===========================================================
check-slvt               pass    SLVT 3.4% of 109,579 cells, limit 28%
check-port-skew          pass    every port register within its clock's limit of the mean
check-scan-shift         pass    16 chains shift their patterns through
check-chain-trace        pass    the chains traced in the final DEF
check-reset-x            pass    on the RTL and on the netlist
check-bus-plan           pass    every hop within 150 um, on this run's timing
check-pin-order          pass    243 pins match the table of the integration notes
check-cts-case           pass    a macro below a clock gate stops the clock tree stage
check-cells              fail    108,549 placed cells against 108,000 (pending)
check-macro-clock        fail    8 of 24 macros past 25 ps, worst -37.6 ps (pending)
=======================  ======  ===========================================================

The macro clocks passed on release 1.5's layout and miss on this one. The
macros of ports 6 and 7 and the meta stores of ports 1, 2, 6 and 7 arrive
25.4 to 37.6 ps before the mean of their registers at SS (mean offset
-17.1 ps, against the aim of -12 ps of the specification, section 14.2).
Sign-off's timing passes at every corner with these arrivals, with at least
208.2 ps of setup slack into the macros and 121.9 ps out of them at SS, and
hold met at FF. The global route stage's log of ``layout-16a`` shows the
trim on its own parasitics: every macro within 3.9 ps of the aim of -12 ps
(-8.1 to -15.7 ps), with its registers' mean at 402 to 446 ps. On the final
extraction the means lie at 369 to 391 ps and eight macros fell 15 to 25 ps
further ahead of them than the trim left them, most at the banks of ports 6
and 7. Why the final parasitics move these branches more than the registers'
was not traced. Mending it needs a change of the
clock tree stage and a new layout and sign-off, which did not fit in this
release, and the miss stays open as ``macro_clock`` in ``signoff/pending``.
The check was not run on ``layout-16a`` before the release run.

A run with the release bars cannot be partial (``signoff run --only bench
--release`` stops with "a release runs every check"), so the recorded
figures of ``record-bench-16`` have not been compared by a release run.

6. What stays open
==================

* ``release_record``: the release run failed ``record`` on the two new bench
  figures alone, which are now recorded. No whole release run followed.
* ``macro_clock``: 8 of 24 macros arrive up to 37.6 ps early against a
  target of 25 ps.
* ``placed_cells``: 108,549 against 108,000, not worked on in this release.
* ``route_overflow``: 5 gcell edges after the full global route and 2 after
  repair, each one track over, which detailed routing clears.
* The setup slack at SS is +0.039 ns, under the +0.040 ns that releases 1.2
  to 1.5 kept as their own target.
* ``stamp_valid`` of the chip-time tree is read by no logic since the mend.
* The bench run ``gap_boundary`` covers one placement of the messages and one
  seed (*Design review*, section 10.1).
