.. -----------------------------------------------------------------------------
.. signoff_frozen.rst: whole sign-off run on the frozen outline
.. -----------------------------------------------------------------------------

==========================================
Run record: whole sign-off, frozen outline
==========================================

1. Run
======

``signoff run signoff/sequencer.toml -j 5 --out build/signoff/full`` ran on
the layout of run ``route-frozen`` (commit b2366c9: frozen RTL, frozen
outline, no setup repair at placement) with the bench as committed at
4f52b6f. It took 100 minutes. The layout of run ``route-repair`` was built
while it ran and was not judged.

2. Results
==========

The verdicts are given in the following table. The quoted lines are the
report's own.

============  =======  ==============================================================
Check         Verdict  Report
============  =======  ==============================================================
lock          PASS     2 of 2 items
design        PASS     14 of 14 items
size          PASS     2 of 2 items (synth_cells 100,586, logic_cells 100,346)
structure     PASS     7 of 7 items, the lockup latch listed
equiv         PASS     6 of 6 items, with scan_en = 0 and scan_mode = 0
placement     PASS     4 of 4 items
crossings     FAIL     8 of 9 items; the only failure: "nothing fails under the
                       pending row sequencer:crossings:reset/rst_n: remove the row"
bench         PASS     14 of 14 items
coverage      FAIL     3 of 4 items; the only failure: "nothing fails under the
                       pending row sequencer:coverage: remove the row"
gatesim       OPEN     10 of 20 items; every run on the synthesized netlist passes,
                       every run on the final netlist stops at "edge 79: time_out
                       ... valid 0, expected ... valid 1"
power, ir     OPEN     "the workload test=workload fails on the final netlist"
lvs           PASS     7 of 7 items; the macros are black boxes
grid          PASS     7 of 7 items
macros        PASS     11 of 11 items
electrical    PASS     13 of 13 items
parasitics    PASS     3 of 3 items
corners       PASS     11 of 11 items
slack         PASS     36 of 36 items
rtl           OPEN     5 of 6 items; "615 of 20961 registers' next states differ"
drc           FAIL     3 of 5 items; the only failures: "nothing fails under the
                       pending row" for M7.W.2 and V6.S.1-2-3
mutants       OPEN     1 of 2 items; "25 of 30 caught" (bar 26 of 30)
exceptions,   PASS     3, 16, 19 and 21 items
clocks,
constrained,
sdc
routing       PASS     5 of 5 items
goals         PASS     3 of 3 items
record        ERROR    "runs/signoff.csv has no row for sequencer"
============  =======  ==============================================================

The timing figures of the run are given in the following table, in ns.

==========  ===========  ==========
Corner      func setup   func hold
==========  ===========  ==========
SS          +0.076       +0.024
TT          +0.259       +0.017
FF          +0.321       +0.010
==========  ===========  ==========

Shift mode met setup by 4.85 ns and hold by the same margins as func. Clock
skew was 35 ps and port skew 17 ps against the 58 ps limit.

3. Causes and fixes
===================

Crossings, DRC and coverage failed only on pending rows under which nothing
failed any more: the reset bypass on the kit cell (bc68eae) cleared the reset
crossing, and the grid's M7 straps (7038d4d) cleared M7.W.2 and V6.S.1-2-3.
Those rows were removed.

The ``rtl`` check's 615 registers are not an RTL change that the layout
missed, as the earlier pending row said. The points file
(``rtl/points.txt``) shows 1,968 registers of the RTL and 1,969 of the netlist
with no partner, all in four arrays of the session table (``head_key``,
``head_index``, ``count``, ``head_state``): the RTL reader numbers their bits
flat (``head_state[142]``) and synthesis by element and bit
(``count[0][0]``). The registers that differ are those fed by them. The four
arrays are listed under ``[[retimed]]``, since the two-step equivalence proof
covers them.

The gate simulation of the final netlist stops at the first valid chip time
in every run and start. A probe in the same build showed the netlist's
``time_out_valid`` register rising at edge 79, as in the RTL, while the
bench's monitor, which reads the outputs in ``always @(posedge clk)``
processes at the edge that updates them, read the value from before that
edge. The order of such processes is not defined, so this is a race in the
bench, not a fault of the netlist. Power and drop were not measured because
the workload runs on the final netlist.

Mutants were measured on the bench before its latest tests (29d5037).
