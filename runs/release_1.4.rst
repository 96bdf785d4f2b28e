.. -----------------------------------------------------------------------------
.. release_1.4.rst: layout and sign-off runs of sequencer 1.4
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.4
=========================

1. Change
=========

Release 1.4 mends two faults of the ingress port that release 1.3 showed at
the block's ports (*Design review*, section 8):

* ``in<p>_tready`` followed the validity of the stamper's chip-time copy one
  cycle late, so a first beat taken at the edge before an invalid copy, or at
  its first cycle, was stamped with a time driven while ``time_in_valid`` was
  low. Each south station now registers the validity of the next two copies
  (``south_ready``), and the port's ``tready`` register takes it.
* A message whose first beat was well formed, to a masked session or to one
  without a free slot, was discarded without checking its later beats, so a
  malformed one counted DROP_MASKED or DROP_NO_SLOT. The port now checks such
  a message to its last beat and counts DROP_MALFORMED at a bad beat, or the
  pending outcome after the last beat.

The RTL also holds ALERT_SEEN, which release 1.3 added as a change in metal.
Release 1.4 adds 28 registers to release 1.2: 8 of ALERT_SEEN, 16 for the
pending outcomes (two a port) and 4 ``south_ready`` registers.

2. Why a new layout
===================

The mends could have been a second change in metal on release 1.3's routed
database. A new layout of the mended RTL was chosen for three reasons:

* The 20 new registers would take 20 of the 95 spare flops left, each renamed
  to its register. Sign-off's frozen check counts a renamed spare as a cell
  removed and a cell added. Run ``frozen-retry-1`` repeated the check on
  release 1.3's ECO layout with sign-off 1.6d and still counted 8 and 8, so
  an ECO could not meet goals of 0 and could not be signed off.
* The port mend touches the beat check, the beat counter and the drop
  pulses of all eight ports, and the ready register of each port takes a new
  net from its south station. These are tens of gates a port on timed paths
  of the ingress, where the spares stand about 21 um apart.
* The flow of release 1.2 rebuilds from synthesis to the final DEF in well
  under an hour at 8 threads, and the layout keeps release 1.2's floorplan,
  pins, grid and stations.

The ECO's patches, gate-level change and scripts stay in ``eco/`` and
``flow/eco.tcl``, outside the build and CI, and run at commit b7f75c1.

3. Layout
=========

Run ``layout-14a`` built the layout from synthesis to the final DEF at 8
threads (commit c04c89c, final DEF SHA-256 beginning 96521f7c156a6623). The
flow's own figures are given in the following table, against release 1.2's
layout.

==========================================  ===============  ===============
Figure                                      Release 1.2      Release 1.4
==========================================  ===============  ===============
Synthesized cells (sign-off)                92,808           93,004
Registers                                   22,968           22,996
Placed cells without spares, taps and fill  108,041          111,155
Hold buffers                                about 6,300      7,674
Overflow, full global route and repair      4 and 4 edges    1 and 1 edge
Router markers                              0                0
Setup and hold at final (flow's timing)     \-               +42.1, +10.1 ps
==========================================  ===============  ===============

Hold repair took 3,446 buffers after the clock tree and 3,713 at global
route, for 866 endpoints. The placed cells miss the 108,000 of the
specification, section 14.1, by 3,155, most of it hold buffers. This was not
worked on in this release and stays open in ``signoff/pending``. The one
overflowing gcell edge lies at the top edge of the hub's corridor
(x 255 um, y 42 um), one track over, and detailed routing clears it.

4. Record run
=============

Run ``record-7`` was ``make signoff THREADS=8 SIGNOFF_THREADS=6`` in the
working checkout at commit d8a12f8 on the layout of ``layout-14a``, which it
did not rebuild. The command's last line was:

.. code-block:: text

   SIGNOFF FAIL sequencer (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed on register pairing:

.. code-block:: text

   fail registers: 2697 of 21118 registers' next states differ from the RTL: g_port[0].u_ingress.message_stale, ...
   note: 1846 registers of the RTL have no partner: u_csr.stage_status[28], ...
   note: 1847 registers of the final netlist have no partner: g_port[0].u_ingress.epoch_before[0][0], ...

The same check on the same netlist and RTL passed 6 of 6 items in run
``layout1-partial`` (``--only`` of the layout groups, 1,962 s). The two runs'
proofs differ in their settings: the partial run's ABC step ran with a
conflict limit of 3000, and ``record-7``'s with 100 and a second reading of
the RTL (``read_slang-optimised``). ``record-7`` ran while a CI trial and a
unit bench loaded the machine, and its rtl check ended at 6,747 s. The cause
of the different settings was not found. The release run (section 5) ran the
check again on a quiet machine.

The figures of ``record-7`` are given in the following table.

=====================================  ===============================  ===============================
Figure                                 Release 1.2 (``record-5``)       Release 1.4 (``record-7``)
=====================================  ===============================  ===============================
Setup, ``func``, SS / TT / FF          +0.071 / +0.284 / +0.352 ns      +0.053 / +0.257 / +0.323 ns
Setup, ``shift``, SS / TT / FF         +4.858 / +4.889 / +4.907 ns      +4.860 / +4.892 / +4.909 ns
Hold, both modes, SS / TT / FF         +0.026 / +0.015 / +0.010 ns      +0.023 / +0.016 / +0.010 ns
``clk`` insertion, SS / TT / FF        0.348 / 0.262 / 0.214 ns         0.375 / 0.284 / 0.234 ns
``ring_clk`` insertion, SS / TT / FF   0.120 / 0.091 / 0.076 ns         0.131 / 0.098 / 0.080 ns
Clock skew, port skew, clock slew      37.4 ps, 18.4 ps, 33.5 ps        54.4 ps, 23.3 ps, 29.4 ps
Workload power at TT, macros           91.2 mW, 67.4 mW                 92.3 mW, 67.4 mW (estimate)
Static drop                            1.44%                            1.44% (estimate)
Synthesized cells, cell area           92,808, 17,177.7 um2             93,004, 17,486.0 um2
Coverage, lines and branches           99.8%, 99.8%                     99.8%, 99.8%
Mutants                                100% and 90%                     100% and 90%
Bench: cycles a message, latency       4.000, 4.000, 15                 4.000, 4.000, 15
=====================================  ===============================  ===============================

The project's checks after the command gave the following results.

=========================  =======  ==========================================================
Check                      Result   Figure
=========================  =======  ==========================================================
check-slvt                 pass     SLVT 3.1% of 112,185 cells, limit 28%
check-port-skew            pass     every port register within its clock's limit
check-scan-shift           pass     16 chains shift their patterns through
check-chain-trace          pass     the chains traced in the final DEF
check-reset-x              pass     RTL and final netlist
check-bus-plan             fail     65 faults against release 1.2's tables; passes on the
                                    tables restated from this layout and run (see below)
check-pin-order            pass     243 pins as in *Sequencer integration*, section 10
check-cells                fail     111,155 placed cells against 108,000 (pending row)
check-cts-case             pass     a macro below a clock gate stops the tree stage's check
check-macro-clock          pass     every macro clock within 25 ps of its registers' mean
=========================  =======  ==========================================================

The bus plan's tables hold measured figures of one layout and run, and were
those of release 1.2. They were restated from this layout and ``record-7``'s
timing (``make check-bus-plan BUS_PLAN_PRINT=--print``), after which
``make check-bus-plan`` passes on the same DEF and timing. Every hop stays
within the planned 150 um (149.8 um at most).

5. Release run
==============

Run ``release-1.4b`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_MODE=--release`` on a clean clone of commit b6b2811, with an empty
``build/``, on a machine with no other run. It started at 10:23 and rebuilt
synthesis (93,004 cells), every layout stage, the GDS and the views by
10:53. Its final DEF equals that of ``layout-14a`` (SHA-256 beginning
96521f7c156a6623). Sign-off 1.6d then took 8,208 s and ended::

    SIGNOFF PASS sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each check, as the run's log gives it (seconds from the start of the
sign-off step; the reason of the lock line is put in other words):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    PASS  size         2 of 2 items passed, 122 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  design       14 of 14 items passed, 148 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 496 s
    PASS  crossings    8 of 8 items passed, 628 s
    PASS  bench        16 of 16 items passed, 646 s
    PASS  grid         7 of 7 items passed, 806 s
    PASS  coverage     3 of 3 items passed, 827 s
    PASS  equiv        6 of 6 items passed, 1273 s
    PASS  lvs          7 of 7 items passed, 1481 s
    PASS  rtl          6 of 6 items passed, 3240 s
    PASS  electrical   13 of 13 items passed, 4301 s
    PASS  parasitics   3 of 3 items passed, 4308 s
    PASS  slack        36 of 36 items passed, 4317 s
    PASS  corners      11 of 11 items passed, 4317 s
    PASS  macros       11 of 11 items passed, 4744 s
    PASS  gatesim      24 of 24 items passed, 4762 s
    PASS  power        4 of 4 items passed, 4973 s
    PASS  drc          3 of 3 items passed, 6257 s
    PASS  mutants      2 of 2 items passed, 6437 s
    PASS  exceptions   3 of 3 items passed, 7131 s
    PASS  constrained  19 of 19 items passed, 7132 s
    PASS  clocks       16 of 16 items passed, 7132 s
    PASS  sdc          21 of 21 items passed, 7134 s
    PASS  ir           2 of 2 items passed, 7341 s
    PASS  routing      5 of 5 items passed, 8208 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

lock does not apply in a clone, which has no locked limits beside it; it
passed in ``record-7`` on the working tree. The record check found every
figure equal to ``runs/signoff.csv`` (``record-7``) within its tolerance,
and the figures that the run printed are the same: setup slack 0.05268 ns
(func, SS), hold slack 0.009778 ns (func, FF), 92.3 mW, 93,004 synthesized
cells, 96,534 timed endpoints. The items read from its report are equal to
``record-7``'s too: drop 1.4429% (VDD) and 1.2644% (VSS), ``clk`` port skew
23.3 / 15.5 / 13.6 ps at SS / TT / FF, clock slew 29.4 ps, and the
survivors 90 and 107 of the mutant draw.

The rtl check passed 6 of 6 items (at 3,240 s), on the netlist and RTL on
which ``record-7`` had failed it. Its proof ran with a conflict limit of
3000 and one reading of the RTL (the command's ``rtl`` folder holds no
second reading). Neither the configuration nor the inputs changed between
the two runs; ``record-7`` ran beside a CI trial and this run alone.

The project's checks after the command, on the same clone:

==========================  ======  ==================================================
Check                       Result  Figure
==========================  ======  ==================================================
check-slvt                  pass    SLVT 3.1% of 112,185 cells, limit 28%
check-port-skew             pass    every port register within its clock's limit
check-scan-shift            pass    16 chains shift their patterns through
check-chain-trace           pass
check-reset-x               pass    RTL
check-reset-x-netlist       pass    final netlist
check-bus-plan              pass    the restated tables of ff9c8b6
check-pin-order             pass    243 pins, 178 south and 65 west
check-cts-case              pass    a macro below a clock gate stops the tree stage
check-macro-clock           pass    every macro clock within 25 ps of its registers
check-cells                 fail    111,155 against 108,000 (row ``placed_cells``)
==========================  ======  ==================================================

``make signoff`` therefore exits with an error, on check-cells alone,
whose miss stands in ``signoff/pending``. The other pending row,
``route_overflow``, is a figure of the flow that the command does not judge.

An earlier release run, ``release-1.4`` on a clean clone of commit 3058bcf,
rebuilt the same final DEF and passed 16 checks (rtl among them) with none
failed before it was stopped at the end of a working session, without a
verdict. Commits 3058bcf to b6b2811 change only documents, run records,
``signoff/pending`` and the bus plan tables.

6. Failed or not checked
========================

* The rtl check failed in ``record-7`` and passed in ``layout1-partial`` and
  ``release-1.4b`` on the same netlist and RTL. ``record-7``'s proof ran
  with a conflict limit of 100 and a second reading of the RTL, the passing
  runs with a limit of 3000 and one reading; the command chooses these
  itself, and why it chose differently was not found beyond the load on the
  machine.
* The placed cells (111,155 against 108,000) and the one overflowing gcell
  edge stay open in ``signoff/pending``.
* Clock skew rose from 37.4 to 54.4 ps. Sign-off's clocks check passed, and
  the cause was not looked into.
* The bench takes about 69 s in sign-off's build against the 40 s that
  ``design.json`` gives, and the reference model does not model the loss of
  an age boundary across invalid time (*Design review*, section 8.1).
