.. -----------------------------------------------------------------------------
.. signoff_first.rst: first whole sign-off run on a routed layout
.. -----------------------------------------------------------------------------

=====================================
Run record: first whole sign-off
=====================================

1. Run
======

The first whole ``signoff run signoff/sequencer.toml -j 4`` ran on the
routed layout of ``build/flow/final`` (commit f2c694d of the flow) with the
RTL and bench of the working tree at 13:00. The layout was older than the
RTL: the threshold compare, the sticky stale mark and the reset synchronizer
changed after it was built, so the checks that compare the layout with the
RTL (``rtl``, ``gatesim`` on the final netlist) judged an older design. The
run took about 75 minutes and up to 29 GB.

2. Results
==========

The verdicts are given in the following table. The lines quoted are the
report's own.

============  =======  ==============================================================
Check         Verdict  Report
============  =======  ==============================================================
lock          PASS     2 of 2 items
size          PASS     2 of 2 items
design        PASS     14 of 14 items
structure     PASS     7 of 7 items, the lockup latch listed
lvs           PASS     7 of 7 items; the macros are black boxes
placement     PASS     4 of 4 items
equiv         PASS     6 of 6 items, with scan_en = 0 and scan_mode = 0
grid          PASS     7 of 7 items
macros        PASS     11 of 11 items
parasitics    PASS     3 of 3 items
corners       PASS     11 of 11 items
slack         FAIL     41 of 42: hold/shift/SS -0.203 ns, u_ring_cdc.frozen to
                       u_ring_cdc.u_frozen_sync.first_stage, 47 endpoints
electrical    FAIL     11 of 13: slew/func/SS and slew/shift/SS, 7 pins over,
                       worst 0.394 ns against 0.32 ns
crossings     FAIL     8 of 9: reset/rst_n, the raw reset pins traced through the
                       synchronizers' asynchronous set into every flop
drc           FAIL     3 of 5: M7.W.2 (59 markers) and V6.S.1-2-3 (636 markers) in
                       the power grid's M6 to M7 via arrays by the notch
rtl           FAIL     615 of 20,987 registers differ: the layout is older than the RTL
bench         FAIL     12 of 14: mix and ring, on a bench then being edited
coverage      ERROR    a bench run failed
mutants       ERROR    a bench run failed with no mutant on
gatesim       FAIL     8 of 20: every run on the final netlist at its first valid
                       chip time (edge 79); mix and ring on the synthesized netlist
power, ir     ERROR    the workload failed on the final netlist
============  =======  ==============================================================

Setup slack passed in both modes at both corners, and hold passed in ``func``
at both corners.

3. Causes and fixes
===================

The crossing failure came from the reset synchronizers, whose asynchronous
set let the raw pin reach every flop of its domain through the set-to-output
arc. The synchronizers now sample their pin in two plain flops (commit
bd2c642), so the raw pin reaches only a first stage; this also gives their
flops scan twins.

The DRC markers lie in the power grid's M6 to M7 via arrays, whose cut pitch
is too tight (the check's own advice is a wider ``-cut_pitch`` on
``add_pdn_connect``). The shift-mode hold miss is the ring crossing's
synchronizer input, timed in shift because both clocks share one waveform
there. The slew misses are 7 pins of one repair buffer's net and a scan
enable. These, and a rerun of the layout on the current RTL, are the next
work.

The gate-level failure on the final netlist appeared only at the first valid
chip time after reset, one cycle late, and not on the synthesized netlist,
while ``equiv`` proved the two netlists equal with scan held off. Its cause
was not found in this run; the synchronizer change alters the same reset
path, so it is to be judged again on the new layout.
