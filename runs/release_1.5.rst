.. -----------------------------------------------------------------------------
.. release_1.5.rst: layout and sign-off runs of sequencer 1.5
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.5
=========================

1. Change
=========

Release 1.5 mends two faults that release 1.4 showed at the block's ports
(*Design review*, section 9).

* A saturated key could leave ahead of an earlier key 5 ticks before it. The
  sorter keeps saturated keys in the order in which they met, and an
  insertion compares by wrapped time, so a key that entered next to a
  saturated key more than 2^23 ticks away stopped there, ahead of the close
  key behind it. With ages stepping at 2^21 ticks, keys saturated after
  about 4.2 million ticks and the saturated class spanned the whole circle.
  The age now steps at multiples of 2^23 ticks (``AGE_STROBE_BIT`` 23, still
  2 bits), so keys of one age below 3 lie less than half the circle apart
  and are in one exact order that the sorter keeps as they age, and only keys
  older than 2^24 ticks saturate. Age decides first, so saturated keys never
  reorder younger ones. The insert arbiter's fallback for a ring of
  saturated keys now grants a saturated request, where it could grant a
  younger one.
* A capped session's next head was held when the walker refilled the session
  in the cycle of its pop or of the pop's charge, because the loop's hold
  decision read the tokens without the refill in flight. The decision now
  takes the walker's sum or written value whenever the walker's sum or write
  stage holds the session, and so does the decision on a commit to a session
  without a head.

No key order can be exact for two saturated keys. A held head that arrived
2^24 ticks before another carries the same key, and the two cases need
opposite orders against the keys in the sorter. The specification (section
5.1) therefore leaves two saturated keys in either order, where it had
claimed an exact order for saturated keys within 2^23 ticks that the
sorter could not keep.

An age step of 2^23 ticks keeps the key at 2 bits. A 3-bit age saturating at
7 with steps of 2^21 ticks was tried first and synthesized to 100,090 cells,
of which 4,275 went to the meta stores' per-slot ages, against the
specification's ceiling of 100,000. The step of 2^23 ticks synthesizes to
93,531 and orders more keys exactly.

2. Why a new layout
===================

The mends change the key compare's use of time, the arbiter's fallback and
the session table's hold logic of all 48 sessions, and add about 500 cells
(93,531 against 93,004 synthesized). The spare cells of release 1.4's layout
(1,030 gates about 21 um apart) cannot carry per-session logic of that size.
The flow rebuilds from synthesis to the final DEF in about 13 minutes at 8
threads and keeps release 1.4's floorplan, pins, grid and stations.

3. Layout
=========

Run ``layout-15a`` built the layout from synthesis to the final DEF at 8
threads in about 13 minutes (commit cd3f3e7, final DEF SHA-256 beginning
8dd36d879e0844b0). The flow's own figures are given in the following table,
against release 1.4's layout.

==========================================  ===============  ===============
Figure                                      Release 1.4      Release 1.5
==========================================  ===============  ===============
Synthesized cells (flow)                    93,028           93,531
Registers                                   22,996           22,996
Placed cells without spares, taps and fill  111,155          110,199
Hold buffers inserted                       7,674            6,475
Overflow, full global route and repair      1 and 1 edge     1 and 4 edges
Router markers                              0                0
Setup and hold at final (flow's timing)     +42.1, +10.1 ps  +35.2, +10.0 ps
==========================================  ===============  ===============

The placed cells still miss the 108,000 of the specification, section 14.1,
by 2,199, most of it hold buffers, and stay open in ``signoff/pending``. The
four overflowing gcell edges after repair are one track over each, two at
the top edge of the hub's corridor (x 255 um, y 37 to 39 um) and two beside
the read path's corridor (x 116 um, y 100 to 103 um). Detailed routing
cleared them with no marker.

Run ``slack-15a`` ran sign-off's slack and electrical checks alone on that
DEF (``--only slack,electrical``, 2,348 s). Both passed, with setup slack
+0.045 ns and hold slack +0.0095 ns at the worst corner, against +0.053 and
+0.0098 ns for release 1.4. Its timing restated the bus plan's tables, whose
check had failed with 47 faults against release 1.4's (*Bus plan*,
section 8).

4. Sign-off run
===============

Run ``record-8`` was ``make signoff THREADS=8 SIGNOFF_THREADS=6`` on a clean
clone of commit 6e50b21 with an empty ``build/``, on an otherwise idle
machine. It rebuilt synthesis, the layout, the GDS and the views in about 20
minutes, and the final DEF equals that of ``layout-15a`` (SHA-256 beginning
8dd36d879e0844b0). The command ran from 19:16 to 21:46, about 9,000 s, and
ended:

.. code-block:: text

   SIGNOFF PASS sequencer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote its figures to
``runs/signoff.csv`` (committed from the clone) and so compared none. The
lock is not applicable in a clone. No run with the release bars
(``--release``) was made on this layout. The figures are given in the
following table, against release 1.4's release run.

=====================================  ===============================  ===============================
Figure                                 Release 1.4 (``release-1.4b``)   Release 1.5 (``record-8``)
=====================================  ===============================  ===============================
Setup, ``func``, SS / TT / FF          +0.053 / +0.257 / +0.323 ns      +0.045 / +0.264 / +0.322 ns
Setup, ``shift``, SS / TT / FF         +4.860 / +4.892 / +4.909 ns      +4.858 / +4.889 / +4.906 ns
Hold, both modes, SS / TT / FF         +0.023 / +0.016 / +0.010 ns      +0.027 / +0.016 / +0.010 ns
``clk`` insertion, SS / TT / FF        0.375 / 0.284 / 0.234 ns         0.345 / 0.265 / 0.220 ns
``ring_clk`` insertion, SS / TT / FF   0.131 / 0.098 / 0.080 ns         0.136 / 0.102 / 0.084 ns
Clock skew, port skew, clock slew      54.4 ps, 23.3 ps, 29.4 ps        37.0 ps, 21.5 ps, 34.3 ps
Workload power at TT, macros           92.3 mW, 67.4 mW (estimate)      91.6 mW, 67.4 mW (estimate)
Static drop, VDD and VSS               1.44%, 1.26% (estimate)          1.44%, 1.26% (estimate)
Synthesized cells, cell area           93,004, 17,486.0 um2             93,507, 17,339.5 um2
Coverage, lines and branches           99.8%                            99.7%, 99.5%
Mutants, design and control            100%, 90%                        100%, 90%
Bench: cycles a message, latency       4.000, 15                        4.000, 15
=====================================  ===============================  ===============================

The cap_alignment run reported 12 pops per walker period for each of the
four sessions (figures ``bench_cap_alignment_session_<g>_pops_per_period``).
The project's checks after the command passed, except ``check-cells``
(110,199 placed cells against 108,000, pending): check-slvt (2.7% SLVT),
check-port-skew, check-scan-shift (16 chains), check-chain-trace,
check-reset-x on the RTL and the netlist, check-bus-plan on this run's
timing, check-pin-order (243 pins), check-cts-case and check-macro-clock.
``make signoff`` therefore exits non-zero on that pending row alone.

5. What stays open
==================

* ``placed_cells``: 110,199 against 108,000, not worked on in this release.
* ``route_overflow``: 1 gcell edge after the full global route and 4 after
  repair, each one track over, which detailed routing clears.
* The bench does not cover the commit's hold decision with the walker in
  flight (the unit tests do), message costs above one token, or ``S`` other
  than 6.
* Saturated keys, older than 2^24 ticks, leave in either order among
  themselves. This is a property of any fixed-width key (section 1) and is
  stated in the specification, section 5.1.
