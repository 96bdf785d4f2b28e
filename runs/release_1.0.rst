.. -----------------------------------------------------------------------------
.. release_1.0.rst: release run of sequencer 1.0
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.0
=========================

1. Run
======

Release 1.0 of ``sequencer`` is commit 0e94d03. The run ``release-1.0`` was
``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_MODE=--release`` on a clean
clone of that commit, with an empty ``build/``. It rebuilt synthesis, every
layout stage, the GDS and the hand-off views, ran
``signoff run signoff/sequencer.toml -j 6 --release --out build/signoff/full``
and then the project's own checks, in 110 minutes in all. The rebuilt final
DEF equals the working layout's of 7aff228 (SHA-256 beginning
9e7e9320449e08f6), which runs ``drc-rails`` and ``record-2`` judged.

2. Verdict
==========

The command's last line was:

.. code-block:: text

   SIGNOFF PASS sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every project check after it passed, as its summary gave them:

.. code-block:: text

   check-slvt: PASS: SLVT 1.0% of 123876 cells, limit 28%
   check-port-skew: PASS: every port register lies within its clock's limit of the mean
   check-scan-shift: PASS: 16 chains shift their patterns through
   check-reset-x: PASS (rtl)
   check-reset-x: PASS (netlist)
   check-bus-plan: PASS
   check-pin-order: PASS: 243 pins (178 on the south wall, 65 on the west wall, inner corner at 255.960, 108.000) match .../doc/integration.rst

``signoff/pending`` was empty. The lock check does not apply in a clone,
which has no locked limits beside it. ``signoff run --only lock`` in the
working checkout at defa3d3 passed 2 of 2 items (run ``lock-1``), and the
locked limits have not changed since.

3. Checks
=========

The command's checks are given in the following table with their items.

============  =======  ===================================================
Check         Verdict  Items
============  =======  ===================================================
design        PASS     14 of 14
bench         PASS     15 of 15, 11 runs on the RTL
coverage      PASS     3 of 3, 99.83% of lines, 99.77% of branches
mutants       PASS     2 of 2, 30 of 30 and 18 of 20 caught
gatesim       PASS     22 of 22, every run on both netlists from 4 starts
size          PASS     2 of 2, 100,293 cells
equiv         PASS     6 of 6, with scan_en = 0 and scan_mode = 0
rtl           PASS     7 of 7
structure     PASS     7 of 7, the lockup latch listed
crossings     PASS     8 of 8
placement     PASS     4 of 4
macros        PASS     11 of 11
grid          PASS     7 of 7
routing       PASS     5 of 5, no open, short or router marker
power         PASS     4 of 4
ir            PASS     2 of 2
drc           PASS     3 of 3
lvs           PASS     7 of 7, the macros as black boxes
corners       PASS     11 of 11
parasitics    PASS     3 of 3
slack         PASS     36 of 36
clocks        PASS     16 of 16
electrical    PASS     13 of 13
sdc           PASS     21 of 21
constrained   PASS     19 of 19
exceptions    PASS     3 of 3
goals         PASS     4 of 4
record        PASS     20 of 20, figures within the record's bounds
lock          N/A      no locked limits beside the clone
frozen        N/A      the configuration freezes nothing
antenna       N/A      the kit has no antenna rules
rebuilt       N/A      no rebuilt view is listed
levels        N/A      no macro is a hardened block
faults        N/A      no fault is listed
============  =======  ===================================================

4. Figures
==========

The main figures of the run are given in the following table.

=============================  ====================  ====================  ====================
Figure                         SS                    TT                    FF
=============================  ====================  ====================  ====================
Setup slack, ``func``          +0.118 ns             +0.293 ns             +0.338 ns
Setup slack, ``shift``         +4.863 ns             +4.895 ns             +4.913 ns
Hold slack, both modes         +0.020 ns             +0.013 ns             +0.009 ns
``clk`` insertion delay        0.330 ns              0.252 ns              0.209 ns
``clk`` port skew              14.3 ps               12.5 ps               11.0 ps
=============================  ====================  ====================  ====================

The worst setup path at SS runs inside the arbiter
(``u_arbiter.request[8][15]`` to ``u_arbiter.precedes[71]``), and the worst
hold path at FF from ``in0_tvalid`` into port 0's beat register. The rest is
given in the following table.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Static drop, VDD               1.49%, 10.4 mV at the metadata macro of port 1
Static drop, VSS               1.32%, 9.2 mV at the metadata macro of port 0
Power, workload at TT          109.9 mW, 67.4 mW of it in the macros
Clock skew, clock slew         24.7 ps, 34.8 ps
Cells                          100,293 synthesized, 123,876 placed
Cell area, utilization         18,522 um2, 40.4%
Wire                           1.240 m, no router marker
Bench                          4 cycles a message, 15 cycles uncontended
=============================  ==============================================

Power, drop and the timing of paths at the macros are estimates, because the
macros have typical-only views, and DRC and LVS take the macros as abstracts.

5. Not checked or left open
===========================

- The rtl check rests 1,820 of its 54,089 compare points, at the metadata
  macros' inputs, on 20,000 random cycles rather than a proof. Sign-off's
  equiv and ``make equiv`` prove the netlists against the RTL.
- The mutant draw set one mutant aside by rule (10, a clock gate's test
  enable), and two of the control draw survive (90 and 106), which no port
  can show (``doc/design_review.rst``, section 4).
- The deck ran on 160 of the die's 800 windows, as the command draws them.
- Global route left 13 gcell edges over the adjusted capacity after repair,
  which detailed routing cleared (``runs/route_overflow.rst``).
