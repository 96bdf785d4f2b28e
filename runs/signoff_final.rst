.. -----------------------------------------------------------------------------
.. signoff_final.rst: whole sign-off run of the frozen design, from a clean checkout
.. -----------------------------------------------------------------------------

=====================================
Run record: final whole sign-off
=====================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_THREADS=6`` ran on a clean clone of commit
7f9977e. It rebuilt synthesis, every layout stage and the GDS (run
``route-stations`` of ``runs/runs.csv``), wrote the hand-off views, ran
``signoff run signoff/sequencer.toml -j 6 --record --out build/signoff/full``
(84 minutes) and then the project's own checks. The clone has no locked
limits beside it, so ``lock`` was not applicable there; the same command
with ``--only lock`` in the working checkout passed (2 of 2 items).
``runs/signoff.csv`` is the record that the run wrote.

2. Results
==========

The verdicts are given in the following table. The report's last line was
"SIGNOFF FAIL sequencer (not signed off): 23 passed; failed: gatesim, rtl,
power; open: ir".

============  =======  ==============================================================
Check         Verdict  Report
============  =======  ==============================================================
size          PASS     2 of 2 items (synth_cells 100,586)
design        PASS     14 of 14 items
structure     PASS     7 of 7 items, the lockup latch listed
crossings     PASS     8 of 8 items
bench         PASS     14 of 14 items
placement     PASS     4 of 4 items
coverage      PASS     3 of 3 items
grid          PASS     7 of 7 items
equiv         PASS     6 of 6 items, with scan_en = 0 and scan_mode = 0
macros        PASS     11 of 11 items
gatesim       FAIL     20 of 21 items; every run passes on both netlists, and the
                       one failure is "nothing fails under the pending row
                       sequencer:gatesim: remove the row"
lvs           PASS     7 of 7 items; the macros are black boxes
electrical    PASS     13 of 13 items
parasitics    PASS     3 of 3 items
slack         PASS     36 of 36 items
corners       PASS     11 of 11 items
power         FAIL     4 of 5 items; the one failure is the stale pending row
drc           PASS     3 of 3 items
mutants       PASS     2 of 2 items: 30 of 30 and 18 of 20 caught
rtl           FAIL     7 of 8 items; the one failure is the stale pending row; "22
                       of 70385 compare points rest on 20000 random cycles"
constrained,  PASS     19, 3, 16 and 21 items
exceptions,
clocks, sdc
ir            OPEN     "drop/VDD: 14.466 % (at most 3), 101 mV at
                       g_port[5].u_meta.u_sram.u_macro"; "drop/VSS: 14.601 %"
routing       PASS     5 of 5 items, no router marker
goals         PASS     3 of 3 items
record        N/A      "18 figures were written to runs/signoff.csv"
============  =======  ==============================================================

Every check but ``ir`` passes. The three failures are pending rows under
which nothing fails any more (the gate simulation's bench race, the power
run that waited on it, and the rtl check's array naming, answered by the
``[[retimed]]`` entry); those rows were removed after the run.

The timing figures are given in the following table, in ns.

==========  ===========  ==========  ============  ===========
Corner      func setup   func hold   shift setup   shift hold
==========  ===========  ==========  ============  ===========
SS          +0.081       +0.033      +4.875        +0.033
TT          +0.266       +0.021      +4.901        +0.021
FF          +0.321       +0.007      +4.916        +0.007
==========  ===========  ==========  ============  ===========

Clock skew was 36 ps and port skew 15 ps (limit 58 ps). Power in the
workload at the typical corner was 154.8 mW: 112.5 mW in the macros, 24.2 mW
sequential, 10.2 mW clock, 7.9 mW combinational and 3.3 mW leakage.

3. Static drop
==============

With a bump of each rail every 43.2 um as the feed points, the drop is
14.5% on VDD and 14.6% on VSS, against 3%. The worst points are the meta
macros' supply pins at the top of the bank array (101 mV), the worst cell is
in a bank array channel (10.0%), and the average over all pins is 3.8%.

The macros draw 112.5 mW of the 154.8 mW. Sign-off adds the locked macro
power (3 mW for each payload macro and 0.8 mW for each meta macro) to the
2.42 mW that the macros' own Liberty gives each of them, so the macros count
112.5 mW where the requirements assume 54.4 mW. Even without the Liberty
part the block would draw about 97 mW, and the drop would stay well over 3%:
the grid over the bank array, whose macros block M1 to M4, feeds the channel
logic and the macro pins through M5 and M6 straps of 0.12 and 0.288 um.
The grid was not reworked in this run.

4. Not checked
==============

The hand-off timing models carry the constraints' 5% and 10% derates. The
drop analysis is static and does not judge current density.
