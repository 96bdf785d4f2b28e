.. -----------------------------------------------------------------------------
.. closure_1.2.rst: closure of release 1.2
.. -----------------------------------------------------------------------------

============================
Run record: release 1.2
============================

1. Summary
==========

Release 1.2 keeps the RTL of release 1.1 (commit 488e11b) and changes the
layout and its checks: the macro clocks, the read-pair stations, spare cells,
the stamps of the layout stages and the size targets (specification, section
14). The closing layout is that of commit f6ff93e, built at eight threads, and
its sign-off run is ``record-5``. Runs are named as in ``runs/runs.csv``. The
figures of the targets are given in the following table.

==============================================  ====================  ===================  ===========
Figure                                          Release 1.1           Release 1.2          Target met
==============================================  ====================  ===================  ===========
Synthesized cells (``synth_cells``)             92,808                92,808               yes
Placed cells without spares, taps and fill      107,849               108,041              no
Spare cells                                     none                  1,030 (0.94%)        yes
Workload power at TT (mW)                       91.3                  91.2                 yes
Global route overflow, full and after repair    1 and 2 edges         4 and 4 edges        no
Setup, ``func``, SS (ns)                        +0.040                +0.071               yes
Setup and hold, every mode and corner (ns)      +0.040, +0.010        +0.071, +0.010       yes
Macro clock against its registers, SS (ps)      -180.3 to +24.9       -18.3 to -0.2        yes
Bus plan hops (um)                              160.0 against 150     150.0 at most        yes
``make equiv-release``                          undecided             undecided            no
Mutants 29 and 30                               survive               caught               yes
Bench: cycles a message, one session, latency   4.000, 4.000, 15      4.000, 4.000, 15     yes
Static drop, VDD and VSS                        1.44%, 1.26%          1.44%, 1.26%         yes
==============================================  ====================  ===================  ===========

The release run ``release-1.2`` on commit 261384c rebuilt the same layout and
ended ``SIGNOFF PASS`` (``runs/release_1.2.rst``). Every check of the sign-off
command passed in ``record-5`` but ``goals``,
which failed only because ``signoff/pending`` still held the row of
``synth_cells`` that the corrected goal no longer needs; the row was removed
after the run. The project's checks passed but ``check-cells`` and
``check-bus-plan``, whose tables were then renewed from that run. The three
misses stand in ``signoff/pending``.

2. Stations and bus plan
========================

The floorplan named the read-pair stations by release 1.0's register
(``u_read_path.pair_data``). In release 1.1 those registers are
``g_pair_stage[n].station``, so the floorplan logged ``no registers yet``
for all four and went on. Run ``layout-12a`` placed them by today's names, in
43 rows at the top of each pair's channel:

.. code-block:: text

   floorplan: station read_pair_0     128 registers in 43 rows 0.54 um apart at (20.8, 72.3)
   floorplan: station read_pair_3     128 registers in 43 rows 0.54 um apart at (154.1, 72.3)

A station that matches no register now stops the floorplan.
``make check-station-case`` renames the registers of pair 2 in a copy of the
synthesized netlist and passes only when the floorplan stops on them:

.. code-block:: text

   Error: floorplan.tcl, 457 floorplan: station read_pair_2 matches no register (u_read_path.g_pair_stage[2].station[*)

The 160 um hop of release 1.1 (buffer_4 > bank_4) came from a repair buffer
that the placer had put near the unplaced pair stations' wires. With the
stations in place no hop exceeds the plan: the longest is buffer_6 > bank_6 at
150.0 um. The bus plan's check now holds the pair stations to their boxes, and
its tables come from ``record-5``, against which it passes.

3. Macro clocks
===============

3.1 Cause
---------

Each macro hung on a buffer of its own whose input was the net that feeds the
nearest leaf buffer. Most registers around a macro sit behind clock gates, one
gate and one or two buffers deeper, so the macros arrived 60 to 180 ps early.
The buffer also stood at the macro, so the tree's net carried the wire to it.
Read on the release 1.1 tree database (run ``diag-12a``), those wires spread
the registers' own arrivals at FF from 221 to 247 ps (tree alone) to 225 to
282 ps.

3.2 Fix
-------

The macro buffer now stands beside its leaf buffer and drives the wire to the
macro. The clock tree stage then sets each macro at 12 ps before the mean
arrival of its registers at SS: a late macro moves its buffer up its own free
branch, an early one gets hold buffers as delay cells ahead of its buffer, and
the buffer's size trims the rest. The aim lies before the mean because the
macros' typical-only views ask about 50 ps of hold at their inputs at FF too.
At the mean itself (run ``layout-12b``) hold repair put 1,302 buffers on the
macro inputs. Placement's parasitics put the macros up to 26 ps late against
the extracted ones (``layout-12c``: 6 of 24 past 25 ps, worst -40.7 ps), so
the global route stage trims them again on its own parasitics. The stage's
last lines read:

.. code-block:: text

   macro clock: g_port\[7\].u_meta.u_sram.u_macro    1517 registers at  429.6 ps, macro  -19.5 ps before,  -11.0 ps after, buffer BUFx5_ASAP7_75t_L
   macro clock: 32 delay cells, worst 3.6 ps from the aim of -12.0 ps

``make check-macro-clock`` measures each macro on the final layout with the
extracted parasitics, and fails past 25 ps. Its case ``macro_clock_late``
slows one macro's buffer eightfold and must see that macro named late.

3.3 Before and after
--------------------

The macro clocks and the paths at their pins are given in the following table
(release 1.1: layout of f125469 with its extracted parasitics; release 1.2:
``check-macro-clock`` in ``record-5``).

================================================  ===============  ===============
Figure                                            Release 1.1      Release 1.2
================================================  ===============  ===============
Macros past 25 ps                                 21 of 24         0 of 24
Offset from the registers' mean, range (ps)       -180.3 to +24.9  -18.3 to -0.2
Offset, mean (ps)                                 -97.5            -9.4
Worst setup slack into the macros, SS (ps)        177.0            255.6
Worst setup slack out of the macros, SS (ps)      110.8            177.8
Hold cells on nets into macro inputs              103              943
Hold cells behind macro outputs                   439              0
================================================  ===============  ===============

The setup slack at the macros grew on both sides. The 439 hold cells on the
payload read data are gone, and the macro inputs took about 840 more, because
their 50 ps hold now falls on registers clocked with them.

4. Hold at its cause
====================

4.1 Worst pairs
---------------

The worst sorter move before repair on the release 1.1 tree (``diag-12a``) ran
from ``cells[12].own_entry[30]``, behind its cell's gate, to
``cells[13].temp_entry[30]``, on a free leaf. Their clocks part at
``clkbuf_2_0__f_clk``, the tree's second level, about 95 ps from the root.
The launch clock reaches its flop at 233 ps at FF, through the gate and one
buffer, and the capture clock at 313 ps, through seven more buffers, so the
5% derate falls on about 200 ps of clock path on each side:

.. code-block:: text

   215.142 ^ u_sorter.cells[12].u_cell.u_own_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
   233.342 ^ u_sorter.cells[12].u_cell.own_entry[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   312.673 ^ u_sorter.cells[13].u_cell.temp_entry[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.207   slack (VIOLATED)

The ingress port's own class runs from the port stations (``beat_data``,
free-running, fixed over their pins at the south edge) to the buffer rows
(``g_row[n].row``, gated), and from the stampers' stations to
``message_time``. Those stations sit on their own leaves at the die's edge.

4.2 Fix and result
------------------

The wires of the macro buffers were the part of the spread that the layout
had added (section 3.1). With the buffers beside their leaves, the tree's
own 27 ps stays. Two further tree changes were tried on the closing
placement and not kept: a tree built with timing took 3,312 hold buffers at
the tree stage against 3,053 (``cts-timing``), and evening the tree on the
global route's parasitics doubled the register pins under 8 ps of hold
(``clock-tree-repair``). The hold repair stays at 8 ps past the uncertainty.

The hold buffers by class are given in the following table, counted as in
``runs/recovery.rst``, section 9.5 (release 1.1: layout of f125469; release
1.2: layout of f6ff93e).

==========================  ===========  ===========  ======
Class                       Release 1.1  Release 1.2  Change
==========================  ===========  ===========  ======
ingress inputs                    1,804        1,732     -72
scan paths                        1,279        1,116    -163
macro inputs                        137          972    +835
macro outputs                       439            0    -439
sorter moves                        896          377    -519
read path stations                  255          393    +138
ingress flop to flop                228          328    +100
chip-time inputs                    195          130     -65
output ports                          0          101    +101
other flop to flop                  112           60     -52
other inputs and scan                 8           12      +4
Total                             5,353        5,221    -132
==========================  ===========  ===========  ======

The row of other flop to flop paths holds the time distribution stations.
The sorter's moves fell by 519 but stay above release 1.0's 98. The ingress
port's own class rose to 328 and is not fixed at its cause: its stations are
fixed at the die's edge and must stay near the mean arrival for the port
budgets, and no tree change of this release moved them. It is listed open.

5. Spare cells
==============

The spare groups are added after the timing-driven global placement and fixed
after the first legalization (specification, section 14.4). A spare flop with
its clock tied low failed the placed stage's check for registers without a
clock, so the flop's clock pin hangs on ``clk`` and the tree takes it as a
sink. The spares of the closing layout are given in the following table.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Groups                                 103
Spare cells                            1,030
Share of the placed cells              0.94%
Largest distance from a grid point     0.86 um
Spares in a scan chain                 0
=====================================  ==========

``make views`` writes ``sequencer_spares.csv``. ``make check-cells`` counts
the spares apart, and its case ``cells_spares_over_limit`` and the list's case
``spares_not_fixed`` fail as planted. The area and leakage of the spares are
given in the integration notes, section 12.

6. Proof against release 1.0
============================

``make equiv-release`` proves today's synthesized netlist against release
1.0's RTL with ``scan_en`` held low. In release 1.1 it ended undecided with
about 3,500 bits unpaired, because release 1.1 renamed the gated arrays.
``scripts/release_names.py`` now renames those 515 register nets in a copy of
release 1.0's reference, so that every register pairs by name. The proof still
ends undecided. The runs are given in the following table (4 threads).

==================  =========================================================  ===========
Run                 Result                                                     Time
==================  =========================================================  ===========
equiv-release-1     exit 2: 292 clock gate latches unpaired, 47,906 compare     513 s
                    points undecided, no difference found
equiv-release-1     exit 2 with a budget of 1,500 s, the search gave up        1,086 s
equiv-release-2     eight units each proved alone (ingress port 0, payload     0 to 4 s
                    bank, meta store, insert arbiter, scheduler, read path,    each
                    egress, sorter)
equiv-release-2     session table alone: exit 1, a difference on inputs that   33 s
                    the scheduler never gives together
equiv-release-2     session table with the scheduler: exit 2, undecided        855 s
==================  =========================================================  ===========

The session table's entry gates open on the requests, while the entries change
on the scheduler's answers. The two are equal only because the scheduler never
answers without a request, which the RTL asserts in simulation
(``entry_gate_covers``) and the proof does not find. Equality of the release
1.1 netlist with release 1.0 rests on the unit proofs above, the locked
bench's runs and sign-off's ``rtl`` check of today's RTL against today's
netlist. The target is open (``signoff/pending``, row ``equiv_release``).

7. Bench runs for mutants 29 and 30
===================================

The bench gains the run ``slots_and_grants``. It fills every session to its
slot count with its threshold off or above it, behind a stalled egress, which
mutant 29 turns into 12 slots and 9 drops where 10 and 12 are due. It then has
the walker release a held head in the cycle in which an earlier message of
port 1 commits, in each phase of the pop slots, which mutant 30 reorders. The
draw ``mutants-1.2`` caught 30 of 30 and 18 of 20; its survivors 90 and 107
have their arguments in the design review, section 5. ``record-5`` repeated
the draw with the same result.

8. A release run that builds each stage once
============================================

In release 1.1's clean release run, ``check-cts-case`` rebuilt every layout
stage after the final one. Each stage's stamp had been written before the
database of the stage ahead of it existed, so ``sha256sum`` failed silently and
the stamp lacked that line. The first sub-make after the final stage found the
line and redid the stages. Each stamp now waits for the stage ahead of it,
and a missing input fails the stamp. In ``record-5`` the sub-make of
``check-cts-case`` rebuilt no stage, and the log of the release run
``release-1.2`` holds no synthesis or layout command after the sign-off step
began (``runs/release_1.2.rst``).

9. Placed cells and overflow
============================

The placed cells and the global route's overflow miss their targets. The
attempts are given in the following table. Each changes one setting of the
closing flow and runs it at eight threads.

====================  ================================================  ============  ==============
Run                   Change                                            Placed cells  Overflow
====================  ================================================  ============  ==============
layout-12e            closing flow                                      108,041       4 and 4
scan-enable-48        48 loads a scan_en buffer, 257 fewer buffers      108,682       1 and 7
macro-aim-15          macro aim at -15 ps                               109,644       2 and 2
hold-at-groute        hold repair from global route on only             108,684       2
groute-iter           100 and 200 congestion rounds                     n.r.          4 after repair
place-route-target    routability target 0.9 and 0.8                    n.r.          4 and 1, 6 and 8
corridor-32           corridor 32 um tall                               n.r.          2 and 2
pdn-m5-10.8           core M5 straps every 10.8 um                      n.r.          1 and 1
====================  ================================================  ============  ==============

The hold repair at global route takes between 1,680 and 2,718 buffers from
one of these layouts to the next, so the placed cells move by about 1,000
between runs that change little. The overflowing gcell edges lie on the
columns of the M5 straps, whose via stacks take tracks from M2 to M4, at the
top edge of the hub's corridor and above a bank channel. Each is one track
over with free tracks left, and detailed routing clears them. Halving the M5
straps left one edge, and was not kept because the grid's pitch is derived
from the drop budget (specification, section 11.1). "n.r." marks a figure
that was not read before the run was replaced.

10. Worst setup paths
=====================

The five worst setup paths at SS in mode ``func`` are given in the following
table (release 1.1: run ``release-1.1``; release 1.2: run ``record-5``).

=======  ==========  =====================================================
Release  Slack (ns)  Path
=======  ==========  =====================================================
1.1      +0.0404     ``u_arbiter.request[95]`` to ``precedes[26]``
1.1      +0.0405     ``u_arbiter.request[95]`` to ``precedes[24]``
1.1      +0.0443     ``u_arbiter.request[214]`` to ``precedes[14]``
1.1      +0.0452     ``u_arbiter.request[95]`` to ``precedes[25]``
1.1      +0.0477     ``u_arbiter.request[295]`` to ``precedes[7]``
1.2      +0.0707     ``u_arbiter.request[54]`` to ``precedes[17]``
1.2      +0.0805     ``u_arbiter.request[55]`` to ``precedes[14]``
1.2      +0.0846     ``u_arbiter.request[54]`` to ``precedes[11]``
1.2      +0.0909     ``u_arbiter.request[256]`` to ``precedes[24]``
1.2      +0.0938     ``u_arbiter.request[294]`` to ``precedes[71]``
=======  ==========  =====================================================

Each is the insert arbiter's order compare between two requests, about 30
gates in a row that take 1.04 ns of the 1.176 ns period at SS. Launch and
capture share the tree down to their leaves, so the logic depth limits them,
not the tree.

11. Not run or not checked
==========================

* The drop of the halved M5 grid was not judged.
* The hold classes rest on the trace of ``runs/recovery.rst``, section 9.5,
  and no timer was run for them.
* The per-unit proofs of section 6 were run by hand with black boxes around
  the other units; ``make equiv-release`` runs only the whole design.
