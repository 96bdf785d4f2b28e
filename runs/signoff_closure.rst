.. -----------------------------------------------------------------------------
.. signoff_closure.rst: sign-off of the closed layout
.. -----------------------------------------------------------------------------

=========================================
Run record: sign-off of the closed layout
=========================================

1. Runs
=======

The runs of this record are listed in the following table. Each rebuilt the
layout, or judged one, at 8 layout threads, and every rebuild from a clean
checkout gave a final DEF equal byte for byte to the working layout of the
same sources.

==================  ========  =====================================================  ===========================
Run                 Commit    Command                                                Verdict
==================  ========  =====================================================  ===========================
closure-first       951c5ae   ``make signoff`` on a clean checkout, with release     SIGNOFF ERROR, and
                              bars and the record asked together                     ``check-reset-x-netlist``
                                                                                     failed
signoff-record      b701f2d   ``signoff run --only`` nine checks ``--record``,       9 passed (PARTIAL)
                              on the working layout
release-try         c024895   ``make signoff SIGNOFF_MODE=--release`` on a clean     drc failed, cut off
                              checkout                                               after 18 checks
drc-rails           7aff228   ``signoff run --only drc`` on the working layout       3 of 3 items (PARTIAL)    
record-2            7aff228   ``signoff run --only`` twelve checks ``--record``,     12 passed (PARTIAL)       
                              on the working layout
release-1.0         0e94d03   ``make signoff SIGNOFF_MODE=--release`` on a clean     SIGNOFF PASS, and every
                              checkout                                               project check passed
==================  ========  =====================================================  ===========================

2. First attempt
================

``closure-first`` asked for the release bars and the record in one run. The
command refused it before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks ran on the rebuilt layout. All passed but two.
``check-bus-plan`` had no timing to read, and ``check-reset-x-netlist``
found 16,708 unknown control outputs after both resets, from the unreset age
of the core clock check's echo (``runs/rtl_freeze.rst``, section 5). The age
now restarts while the core is frozen (b701f2d), and ``make signoff`` takes
``SIGNOFF_MODE=--release`` in place of ``--record``.

3. Record
=========

``signoff-record`` ran the checks that keep figures in ``runs/signoff.csv``
(size, placement, bench, power, slack, exceptions, constrained, ir and
routing) with ``--record`` on the layout of b701f2d. Their figures moved from
the frozen layout's record as given in the following table.

=====================  ============  ============
Figure                 7f9977e       b701f2d
=====================  ============  ============
synth_cells            100,586       100,290
cell_area_um2          18,548.7      18,404.9
wire_length_um         1,407,810     1,244,530
power_mw               154.8         109.5
setup_slack_ns         0.0807        0.0816
hold_slack_ns          0.0073        0.0051
timed_endpoints        95,812        95,840
=====================  ============  ============

The power falls with the locked macro figures (67.4 mW of macros against
112.5 mW), the wire length with the registers' move into the hub. The static
drop of that run is 1.68% on the worse rail (11.8 mV). The bus plan's tables
were renewed from the same run.

4. Release try
==============

``release-try`` ran the release bars on a clean checkout of c024895. Its
rebuild gave the final DEF of the working layout, and 18 checks passed
(size, structure, design, placement, bench, coverage, equiv, crossings, lvs,
gatesim, grid, electrical, parasitics, corners, slack, power, mutants and
macros) before drc failed and the run was cut off. The deck's report gave
one rule:

.. code-block:: text

   V1.S.3   249   Min. corner-to-corner spacing between two V1 instances, both without a 5 nm M2 end-cap

The rule came with the grid of a10a942, which had dropped the M2 rails and
stacked V1 to V4 from the M1 rail to each M5 strap (``runs/ir_grid.rst``),
so that each stack's V1 stood on bare M1. The layouts before it, with M2
rails, had no V1.S.3 marker. The grid keeps
the M1 and M2 rails again (2944843), joined by V1 along the rail and stacked
from M2 to M5. Global route came out at 31 and 13 edges over the adjusted
capacity against 29 and 25 (``runs/route_overflow.rst``), and the rest of
the run did not run on c024895 (rtl, routing, ir, clocks, sdc, constrained,
exceptions, goals and the record comparison).

5. Record of the final layout
=============================

The layout with the M2 rails (commit 7aff228, final DEF SHA-256 beginning
9e7e9320449e08f6) was judged by two runs of its own before the release run.
``drc-rails`` ran the deck alone and passed with no V1.S.3 marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1516 s
           note: the deck ran on 160 of the die's 800 windows; --seed draws others

``record-2`` ran the checks that keep figures in ``runs/signoff.csv`` with
``--record`` (size, placement, bench, power, slack, exceptions, constrained,
ir and routing), and clocks, electrical and corners for the integration
notes. All 12 passed, and the figures moved from ``signoff-record`` as given
in the following table.

=====================  ============  ============
Figure                 b701f2d       7aff228
=====================  ============  ============
synth_cells            100,290       100,293
cell_area_um2          18,404.9      18,522.4
wire_length_um         1,244,530     1,239,733
power_mw               109.5         109.9
ir_drop_pct            1.68          1.49
setup_slack_ns         0.0816        0.1181
hold_slack_ns          0.0051        0.0090
=====================  ============  ============

The M2 rails took a horizontal track in seven, yet setup gained 36 ps and the
worst drop fell to the metadata macros' 10.4 mV, since the cells in the bank
channels now reach the M5 straps through both rails (``doc/spec.rst``,
section 11.3). The bus plan's tables were renewed from this run.

6. Release run
==============

``release-1.0`` ran the release bars on a clean checkout of 0e94d03, the
commit that added the record above. It rebuilt the final DEF of 7aff228
byte for byte and ended with ``SIGNOFF PASS sequencer: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. Every project
check after it passed. Its checks and figures are given in
``runs/release_1.0.rst``.
