.. -----------------------------------------------------------------------------
.. recovery.rst: area and power recovery of release 1.1
.. -----------------------------------------------------------------------------

===========================================
Run record: area and power recovery (1.1)
===========================================

1. Runs
=======

Release 1.0 (commit 0e94d03) was rebuilt from a clean checkout, and one
sign-off power run on its final netlist (``power-r10``) gave the figures from
which the recovery was planned (specification, section 13). This review's
report of those figures is the reason for changing the RTL after the freeze.
The function, the ports, the outline, the pin positions, the macros and the
locked limits are unchanged, and the locked testbench passes unchanged.

The runs that decided something are given in the following table, the
rejected ones included; ``runs/runs.csv`` holds their figures. Layout runs
are the flow's own stages at 8 threads, judged at global route and by the
flow's final timing, and sign-off runs name their checks.

=====================  ========  ================================================  ==========================================
Run                    Commit    Change                                            Result
=====================  ========  ================================================  ==========================================
power-r10              0e94d03   release 1.0 rebuild and sign-off ``power``        123,876 placed cells, 109.9 mW
hold-cells             0e94d03   hold repair on the rebuilt tree database with     8,960 hold cells at 15 ps from BUFx2 and
                                 the library's hold buffers                        BUFx4; 5,571 from HB1 to HB4; 2,887 at 8 ps
layout-gated-1         c35705a   ports, banks, meta stores, sorter, egress and     109,064 placed cells, 94.5 mW (standard
                                 read path gated; hold cells at 8 ps; chains       cells 27.1 mW, ``power-integ1``)
                                 by gate
layout-gated-2         378c88b   the hub gated as well                             110,390 cells, overflow 90 and 75
synth-price            378c88b   synthesis prices reads in both phases             rejected: 2,200 fewer synthesized cells,
                                                                                   2,200 more hold cells, overflow 214 and 91
route-clock-m2         378c88b   clock nets from M2                                overflow 68 and 51
place-density-40       378c88b   placement density 0.40                            overflow 93 and 45
route-upper-10         378c88b   M5 to M7 keep a tenth of their tracks             overflow 1 and 11; with clocks from M2,
                                                                                   1 and 5
place-no-gpl-buffers   378c88b   placement keeps none of the placer's buffers,     107,878 cells, overflow 2 and 7
                                 slack spent on area
rtl-11a                ee12176   sign-off ``rtl`` without the ``[[retimed]]``      error: arrays written from several gated
                                 entry                                             clocks read as memories
rtl-11b                a70ebdf   rows and counters one register per block          22,936 of 22,936 registers proved
record-3               f95b0e5   ``make signoff`` with ``--record``                stopped after 13 checks: ``structure``
                                                                                   found a second driver on each
                                                                                   ``scan_out``
layout-11c             f125469   scan stitch removes the old port drivers          107,849 cells, overflow 1 and 2, router
                                                                                   clean, setup +27 ps, hold +10 ps (flow)
=====================  ========  ================================================  ==========================================

Overflow is the count of gcell edges over the adjusted capacity in the full
global route and after repair. The cell counts are placed cells without
taps, fill and macros (``make check-cells``).

2. Clock gating
===============

Each unit's registers that hold under an enable now take a gated clock from
``seq_clock_gate``, one gate for each group of at least 8 flops, with
``scan_en`` on the test enable (specification, section 13.1). A gate opens
in every cycle in which release 1.0 would change one of its registers. Where
that exact enable settles late, an earlier enable from registers opens the
gate and the late selection stays behind it. Of 22,968 flops, 16,725 stand
behind 529 gates.

Three checks hold the function to release 1.0. The locked testbench passes
all eleven runs with 4.000 cycles a message, 4.000 for one session and an
uncontended latency of 15 cycles. Each unit bench now compares its gated
registers in every cycle with the value that release 1.0 would load, and
fails on the enable mutants that were tried: all four in the egress bench and
all three in the sorter bench, and 17 of 18 in each of the ingress and hub
benches. The ingress mutant left opens the meta store's age gate on a write
alone, which the age strobe's own load makes equal register by register, and
the hub's drops the strobe from the loop key's gate, whose value is never
read in the cycle after a strobe. ``make equiv-release`` proves the synthesized netlist
against release 1.0's RTL with ``scan_en`` held low. On the whole design it
ended undecided after 600 s at 4 threads (exit 2), because the hub's renamed
registers leave about 3,500 release 1.0 register bits without a partner of
the same name. A longer try was stopped to free the machine. That proof is
open, and the claim of equality rests on the benches.

Two gate placements were refused. The insert arbiter's request slots load
from the session table's commit checks and token compare, which reached a
gate at 0.94 ns in synthesis, 16 ps short once the gate's clock leads the
registers by 140 ps. The egress output stage loads on ``eg_tready`` in the
same cycle, which would break the port budget and the port skew (finding
A3). Both keep their multiplexers.

3. Macro clocks
===============

The clock tree stage now hangs each macro clock pin only on a leaf whose
input reaches ``clk`` through buffers alone, and stops when any cell other
than a buffer or an inverter stands above a macro clock pin (finding A1).
``make check-cts-case`` moves one macro of the built tree below a gate and
sees the stage's check stop with:

.. code-block:: text

   macro clock check: 1 of 24 macro clock pins have a clock gate or another cell in their fan-in: g_port\[0\].u_bank.u_even.u_macro

On the layout of release 1.1, the macro clock pins arrive about 170 ps
before the gated registers that feed them, where they were within 4 ps of
the register mean in release 1.0, since the leaves above the gates are the
only free-running ones. Setup into the macros still closes at sign-off (section 10).

4. Hold buffers
===============

Release 1.0 built its hold delays from BUFx2 and BUFx4, because the layout's
don't-use pattern (``*xp*``) also barred the library's hold buffers HB1xp67
to HB4xp67, and aimed 15 ps past the constraints' own 8 ps of hold
uncertainty. On the rebuilt tree database, hold repair alone was tried three
ways, as given in the following table (run ``hold-cells``).

=====================================  ==========  =========  ===========
Hold repair                            Hold cells  Worst FF   Worst setup
=====================================  ==========  =========  ===========
BUFx2 and BUFx4, 15 ps (release 1.0)        8,960  +15.0 ps   +108 ps
HB1 to HB4, 15 ps                           5,571  +15.0 ps   +108 ps
HB1 to HB4, 8 ps                            2,887  +8.0 ps    +108 ps
=====================================  ==========  =========  ===========

Hold repair now takes the hold buffers, freed for that repair alone, and aims
8 ps past the uncertainty. The scan chains take the flops of each clock gate
in a row, since in release 1.0 a quarter of the scan hops crossed between
clock leaves and took 0.60 hold buffers a hop, against 0.09 within a leaf.
The placed hold cells fell from 12,177 to about 5,600 (section 7).

5. Inverters and the synthesized count
======================================

Every scan flop of the kit has QN alone, and synthesis keeps each register's
polarity (finding A2), so a register whose true value some gate reads keeps
an inverter. Gating removed the hold multiplexers, which read the true phase
of every enabled register, yet the synthesized inverters fell only from
18,959 to 17,925, because the logic behind the flops still reads the true
phase. Four attempts to absorb them were made:

- Register policies: synthesis with registers free to be dropped, and with
  equal registers joined, left 12,363 and 12,260 inverters behind flops that
  feed only logic, against 12,617.
- A small module with an enable and a read of both phases, synthesized at
  higher effort, for area and with the aggressive rewrites: the same 25
  inverters each time.
- The layout's power recovery, which remaps logic cones, on the placed
  release 1.0 database: 24,769 inverters before and 24,768 after.
- Synthesis that prices a register read in both phases (``synth-price``):
  2,200 fewer synthesized cells (91,285), but the netlist took 7,328 hold
  cells in layout against 5,138, ended with 109,966 placed cells and
  overflowed 214 and 91 gcell edges. It was not kept.

The synthesized count is 92,832 against the target of 80,000, and the row
``sequencer:goals:synth_cells`` stays in ``signoff/pending`` with this cause.

6. Repair buffers and the placed count
======================================

With the hold cells down, the timing-driven placer's own buffers were the
largest added class: 8,731 ``rebuffer`` cells on the hub's fan-outs, kept
from its repair passes. Placement now keeps none of them and spends slack
beyond the target on area; the repairs that follow added 1,691 and some
2,700 slew and load buffers, and the layout fell from 110,390 to 107,878
cells (``place-no-gpl-buffers``). The release 1.1 layout holds 107,849
cells against the target of 100,000, and the row ``placed_cells`` stays in
``signoff/pending``.

7. Global route
===============

The gated clocks' subtrees put 1,900 clock buffers and their leaf nets into
the hub, on M4 and above, where the hub's horizontal tracks were already the
tightest, and the overflow rose from 24 to 75 gcell edges after repair
(``layout-gated-2``). The hotspots were the east edge of the bank array at
y 36 to 60 um, where everything that crosses the array must use M6, and the
tops of the bank channels. Four changes were tried, given in section 1: the
clock nets on every layer from M2, a lower placement density, a smaller
reserve on M5 to M7, which carry no pins, and placement without the
placer's buffers. The first and the last two were kept, and the release 1.1
layout leaves 1 edge in the full route and 2 after repair, each one track
over with free tracks, where release 1.0 left 31 and 13. Detailed routing
clears them. A smaller reserve on M4 as well made the router report no
overflow while its congestion report still listed 67 gcells, and it was not
taken. The target of no overflow is missed, and the row ``route_overflow``
stays in ``signoff/pending``.

8. Register pairing
===================

The rtl check of release 1.0 rested 1,820 of its 54,089 compare points on
random cycles, since synthesis named the hub's register arrays by element and
bit and the check's reader flat, and the ``[[retimed]]`` entry covered the
session table, the arbiter and the scheduler. The hub's registers now stand
one vector per element in generate blocks, or as one packed vector, so both
sides name them alike. Run ``rtl-11a`` then stopped in the reader, because
gating had left arrays written from several gated clocks in the ingress
port, the egress store and the read path, which it took for memories. These
rows and counters are now one register per generate block with the arrays
as nets over them. Run ``rtl-11b`` proved the next states, clocks and resets
of all 22,936 registers, all 261 outputs and all 1,496 macro inputs, with no
point left to random cycles, and the entry is gone.

Run ``record-3`` found one more fault in the layout: the scan stitch left
the buffer that synthesis had put between a tie cell and each ``scan_out``,
on a net of the port's name, and the netlist that sign-off writes from the
layout showed it as a second driver of the port. Release 1.0's placer had
dropped those buffers, and the placer no longer changes the netlist. The
stitch now removes the tie cell and its buffers with their nets.

9. Before and after
===================

Release 1.1 gates the clocks of registers that hold, repairs hold with the library's
hold buffers (HB1xp67 to HB4xp67) at an 8 ps margin and orders each scan chain by
clock gate. Its figures are compared here with those of release 1.0 (commit
0e94d03). The release 1.0 figures come from the clean rebuild of that commit and its
sign-off power run, named "release 1.0 rebuild, power run power-r10". The release
1.1 cell, hold buffer and inverter figures come from the final netlist and DEF of
the "layout of commit f125469" and its synthesized netlist, and its power figures
from the sign-off run on the layout of commit f125469, named "record-4".

Every figure was counted from the netlists and DEF by the same scripts for both
releases, so the release 1.0 columns repeat the counts of the release 1.0 diagnosis,
except that its one scan enable buffer moves from other logic to a class of its own.
No timer was run for this comparison.

9.1 Cell classes
----------------

Cells that synthesis made carry their unit's path in their names. Cells that the
layout tool added, the clock tree buffers included, carry names of the tool's own
and ``+ SOURCE TIMING`` in the DEF. The macro clock buffers, the scan enable tree
and the scan out buffers are added by the project's scripts and carry no source. The
class of a cell is taken from its name before its cell type, so a hold buffer is
``hold<N>`` whatever its size, and a port buffer ``input<N>`` or ``output<N>`` stays
a repair buffer when the repair sized it to a hold buffer. The classes are told
apart as the following table gives, with their placed cells, taps, end caps and
fillers left out.

================================  ===========  ===========  =======  ==========================================================================================================================
Class                             Release 1.0  Release 1.1   Change  Recognized by
================================  ===========  ===========  =======  ==========================================================================================================================
Flops                                  22,969       22,969        0  SDFHx*, and the lockup latch DLLx1
Inverters                              19,091       18,064   -1,027  INV* with a synthesis name, or a repair name outside the classes below
AO32                                   18,048       16,763   -1,285  AO32x*
Clock gates                               237          529     +292  ICGx1 in ``seq_clock_gate`` (``..._gate.u_cell``)
Hold buffers                           12,177        5,353   -6,824  ``hold<N>``, BUFx2, BUFx4 or HB1xp67 to HB4xp67
Repair buffers and inverters           11,247        7,516   -3,731  ``rebuffer<N>``, ``max_length<N>``, ``max_cap<N>``, ``load_slew<N>``, ``buf<N>``, port buffers ``input<N>``, ``output<N>``
Scan enable and scan out buffers            1          768     +767  ``scan_en_buffer_<level>_<index>``, ``scan_out_<N>_buffer``
Clock buffers                             745        1,540     +795  ``clkbuf_*`` of the tree, ``clock_macro_buffer_*``
Other logic                            39,361       34,347   -5,014  everything else, the repair's restructured gates ``remap<N>`` and tie cells included
Macros                                     24           24        0  ``fakeram_256x64``, ``fakeram7_64x28``
Total                                 123,900      107,873  -16,027
================================  ===========  ===========  =======  ==========================================================================================================================

Release 1.1 places 107,873 cells, where the plan's release 1.1 targets (section
13.3) allow at most 100,000, and its synthesized netlist holds 92,832 cells (section
3 below), where they allow at most 80,000.

The class of a name was checked in the DEF and the netlist. Every ``hold<N>`` cell
is a BUFx2, BUFx4 or HB cell, and every ``input<N>`` of release 1.1 but one takes
its input straight from an input port. Of the 714 input port buffers of release 1.1,
238 are HB cells (none in release 1.0), and most of them drive a hold chain, so they
carry part of the ingress hold delay although they count as repair buffers here.
Three further repair cells (``rebuffer<N>`` and ``load_slew<N>``) are HB1xp67. The
scan enable tree, which the scan script builds in release 1.1, holds 768 of its
class.

The repair buffers and inverters by name are given in the following table.

=================  ===========  ===========  ======
Name               Release 1.0  Release 1.1  Change
=================  ===========  ===========  ======
``rebuffer<N>``          9,467        3,645  -5,822
``load_slew<N>``           258        2,293  +2,035
``input<N>``               713          714      +1
``max_length<N>``          536          433    -103
``output<N>``              273          274      +1
``max_cap<N>``               0          156    +156
``buf<N>``                   0            1      +1
Total                   11,247        7,516  -3,731
=================  ===========  ===========  ======

9.2 Placed cells by unit
------------------------

Cells named by a unit count in that unit. A hold buffer counts in the unit of the
endpoints that it feeds, a clock buffer or gate in the unit of the sinks that it
drives, and other layout cells in the unit of the named cells that they feed. Tree
buffers that drive only other tree buffers form the trunk, and cells whose trace
reached no named cell are listed apart. The scan enable tree counts under resets and
scan.

The placed cells of each unit are given in the following table (release 1.0 rebuild,
power run power-r10; layout of commit f125469).

======================  ===========  ===========  =======
Unit                    Release 1.0  Release 1.1   Change
======================  ===========  ===========  =======
Ingress ports (8)            33,558       26,285   -7,273
Payload banks (8)            10,269        6,395   -3,874
Meta stores (8)               8,296        6,684   -1,612
Sorter                       23,836       23,254     -582
Session table                19,844       19,928      +84
Insert arbiter                6,660        6,359     -301
Scheduler                     2,082        2,075       -7
Read path                     2,539        2,555      +16
Egress                        6,887        4,510   -2,377
Time distribution             1,877        1,555     -322
Registers (CSR)               6,746        5,986     -760
Ring node and crossing        1,148        1,088      -60
Resets and scan                  27          927     +900
Not traced to a unit             22           27       +5
Clock tree trunk                109          245     +136
Total                       123,900      107,873  -16,027
======================  ===========  ===========  =======

The placed cells of release 1.1 by unit and class are given in the following table
(layout of commit f125469).

======================  ======  ======  ======  =====  =====  ======  =========  ==========  ======  ======  =======
Unit                     Flops    Inv.    AO32  Gates   Hold  Repair  Scan buf.  Clock buf.   Other  Macros    Total
======================  ======  ======  ======  =====  =====  ======  =========  ==========  ======  ======  =======
Ingress ports (8)        7,256   4,803   3,403    112  2,416   2,024          0         480   5,791       0   26,285
Payload banks (8)        1,040     158     140      8    464     989          0          60   3,520      16    6,395
Meta stores (8)          1,040   1,803     548      8    153     213          0          52   2,859       8    6,684
Sorter                   3,942   4,838   7,669     48  1,060     374          0         108   5,215       0   23,254
Session table            3,214   3,329   2,784     99    278   1,645          0         237   8,342       0   19,928
Insert arbiter             589     732   1,800      0     64     440          0          14   2,720       0    6,359
Scheduler                  285     315     142      1     33     172          0          10   1,117       0    2,075
Read path                  836     324       0      4    323     228          0          44     796       0    2,555
Egress                   2,142     532      58     12     92     365          0          74   1,235       0    4,510
Time distribution          600     384       2      0    250     278          0          14      27       0    1,555
Registers (CSR)          1,725     586      49    237    211     512          0         187   2,479       0    5,986
Ring node and crossing     295     250     163      0      8     136          0          12     224       0    1,088
Resets and scan              5       9       0      0      1     138        768           3       3       0      927
Not traced to a unit         0       1       5      0      0       2          0           0      19       0       27
Clock tree trunk             0       0       0      0      0       0          0         245       0       0      245
Total                   22,969  18,064  16,763    529  5,353   7,516        768       1,540  34,347      24  107,873
======================  ======  ======  ======  =====  =====  ======  =========  ==========  ======  ======  =======

The change from release 1.0 by unit and class is given in the following table
(release 1.0 rebuild, power run power-r10 to layout of commit f125469).

======================  =====  ======  ======  =====  ======  ======  =========  ==========  ======  ======  =======
Unit                    Flops    Inv.    AO32  Gates    Hold  Repair  Scan buf.  Clock buf.   Other  Macros    Total
======================  =====  ======  ======  =====  ======  ======  =========  ==========  ======  ======  =======
Ingress ports (8)           0    +376    -473   +112  -2,859  -1,513          0        +328  -3,244       0   -7,273
Payload banks (8)           0  -1,025  -1,014     +8  -1,397    -505          0         +26     +33       0   -3,874
Meta stores (8)             0     -25    -567     +8    -641    -125          0         +21    -283       0   -1,612
Sorter                      0     -84     -45    +48    -267    -374          0         +35    +105       0     -582
Session table               0    -486    +897    +99    -294    -186          0        +170    -116       0      +84
Insert arbiter              0      -7     +42      0      -8    -257          0          +5     -76       0     -301
Scheduler                   0      -6      +9     +1     -66     -11          0          +4     +62       0       -7
Read path                   0     +15      -5     +4     +77    -257          0         +25    +157       0      +16
Egress                      0    +152    -101    +12    -179    -607          0         +30  -1,684       0   -2,377
Time distribution           0      +6      -4      0    -345      +8          0          +9      +4       0     -322
Registers (CSR)             0     +68     -19      0    -792     -36          0          +5     +14       0     -760
Ring node and crossing      0     -15     -10      0     -54      +7          0           0     +12       0      -60
Resets and scan             0      +3       0      0      +1    +127       +767          +1      +1       0     +900
Not traced to a unit        0      +1      +5      0       0      -2          0           0      +1       0       +5
Clock tree trunk            0       0       0      0       0       0          0        +136       0       0     +136
Total                       0  -1,027  -1,285   +292  -6,824  -3,731       +767        +795  -5,014       0  -16,027
======================  =====  ======  ======  =====  ======  ======  =========  ==========  ======  ======  =======

9.3 Synthesized cells
---------------------

The synthesized netlists hold no layout cells, and their anonymous cells are given a
unit as in the layout. Their flops are DFFHQNx*, which become scan flops in the
layout.

The synthesized cells by class are given in the following table (synthesized
netlists of the release 1.0 rebuild, power run power-r10 and of the layout of commit
f125469).

===========  ===========  ===========  ======
Class        Release 1.0  Release 1.1  Change
===========  ===========  ===========  ======
Flops             22,968       22,968       0
Inverters         19,558       18,209  -1,349
AO32              18,162       16,790  -1,372
Clock gates          237          529    +292
Other logic       39,368       34,312  -5,056
Macros                24           24       0
Total            100,317       92,832  -7,485
===========  ===========  ===========  ======

Without their 24 macros the netlists hold 100,293 and 92,808 cells, which are the
figures of the plan's section 13.3 for release 1.0 and of the size check of the
release 1.1 sign-off run (``synth_cells``) on the same synthesized netlist.

The synthesized cells of each unit are given in the following table.

======================  ===========  ===========  ======
Unit                    Release 1.0  Release 1.1  Change
======================  ===========  ===========  ======
Ingress ports (8)            24,629       21,224  -3,405
Payload banks (8)             6,955        4,895  -2,060
Meta stores (8)               7,169        6,256    -913
Sorter                       21,734       21,726      -8
Session table                17,558       17,984    +426
Insert arbiter                5,966        5,964      -2
Scheduler                     1,827        1,820      -7
Read path                     1,810        1,966    +156
Egress                        5,653        3,983  -1,670
Time distribution             1,013        1,012      -1
Registers (CSR)               5,010        5,037     +27
Ring node and crossing          959          935     -24
Resets and scan                  14           14       0
Not traced to a unit             20           16      -4
Total                       100,317       92,832  -7,485
======================  ===========  ===========  ======

The change of the synthesized cells by unit and class is given in the following
table.

======================  =====  ======  ======  =====  ======  ======  ======
Unit                    Flops    Inv.    AO32  Gates   Other  Macros   Total
======================  =====  ======  ======  =====  ======  ======  ======
Ingress ports (8)           0    +203    -526   +112  -3,194       0  -3,405
Payload banks (8)           0  -1,023  -1,018     +8     -27       0  -2,060
Meta stores (8)             0     -60    -571     +8    -290       0    -913
Sorter                      0    -123     -64    +48    +131       0      -8
Session table               0    -502    +890    +99     -61       0    +426
Insert arbiter              0     -19     +46      0     -29       0      -2
Scheduler                   0      -7     +11     +1     -12       0      -7
Read path                   0      +4      -5     +4    +153       0    +156
Egress                      0    +148    -101    +12  -1,729       0  -1,670
Time distribution           0      -1      -4      0      +4       0      -1
Registers (CSR)             0     +58     -20      0     -11       0     +27
Ring node and crossing      0     -27     -10      0     +13       0     -24
Resets and scan             0       0       0      0       0       0       0
Not traced to a unit        0       0       0      0      -4       0      -4
Total                       0  -1,349  -1,372   +292  -5,056       0  -7,485
======================  =====  ======  ======  =====  ======  ======  ======

9.4 Power by group
------------------

The workload power by group, with the sign-off total, is given in the following
table (release 1.0 rebuild, power run power-r10; record-4 on the layout of commit
f125469). Both runs are the sign-off power check on the final netlist at TT with the
bench's sustained workload.

======================================  =========  =========  ========  ========  ===========
Group                                   Cells 1.0  Cells 1.1  1.0 (mW)  1.1 (mW)  Change (mW)
======================================  =========  =========  ========  ========  ===========
Registers (flops and lockup latch)         22,969     22,969    24.169    10.712      -13.458
Clock buffers                                 745      1,540    10.117     5.872       -4.245
Clock gates                                   237        529     0.089     0.258       +0.169
Logic                                      99,925     82,811     8.112     7.050       -1.062
    inverters                              19,091     18,064     1.050     1.681       +0.631
    AO32                                   18,048     16,763     0.702     0.685       -0.017
    hold buffers                           12,177      5,353     1.274     0.293       -0.981
    repair buffers and inverters           11,247      7,516     3.037     2.205       -0.833
    scan enable and scan out buffers            1        768     0.000     0.006       +0.006
    other logic                            39,361     34,347     2.049     2.182       +0.133
Standard cells                            123,876    107,849    42.487    23.891      -18.596
Macros, Liberty                                24         24    58.144    58.131       -0.013
Macros, locked power added by sign-off                           9.280     9.280       +0.000
Sign-off total (``power_mw``)                                  109.911    91.302      -18.609
======================================  =========  =========  ========  ========  ===========

The sign-off figures of the power check are given in the following table.

==========================  ===========  ===========  ========
Figure                      Release 1.0  Release 1.1    Change
==========================  ===========  ===========  ========
``power_mw``                    109.911       91.302   -18.609
``clock_power_mw``               10.206        6.130    -4.076
``sequential_power_mw``          24.169       10.712   -13.458
``combinational_power_mw``        8.112        7.050    -1.062
``macro_power_mw``               67.424       67.411    -0.013
``internal_power_mw``            84.060       69.298   -14.763
``switching_power_mw``           13.302        9.460    -3.842
``leakage_power_mw``              3.269        3.264    -0.005
``workload_ns``                9548.370     9548.370    +0.000
``workload_energy_nj``         1049.468      871.783  -177.685
==========================  ===========  ===========  ========

The workload power of each unit, in mW, is given in the following table (release 1.0
rebuild, power run power-r10; record-4).

========================================  ===========  ===========  =======
Unit                                      Release 1.0  Release 1.1   Change
========================================  ===========  ===========  =======
Ingress ports (8)                              12.966        5.132   -7.834
Payload banks (8)                              41.704       40.334   -1.370
Meta stores (8)                                21.039       19.662   -1.377
Sorter                                          8.706        7.413   -1.293
Session table                                   5.177        1.761   -3.416
Insert arbiter                                  0.990        1.073   +0.083
Scheduler                                       0.573        0.563   -0.010
Read path                                       2.259        1.833   -0.426
Egress                                          3.831        1.410   -2.422
Time distribution                               0.880        1.009   +0.129
Registers (CSR)                                 0.781        0.880   +0.099
Ring node and crossing                          0.184        0.176   -0.008
Resets and scan                                 0.005        0.013   +0.008
Not traced to a unit                            0.001        0.002   +0.001
Clock tree trunk                                1.533        0.762   -0.772
Total, Liberty power of the macros alone      100.631       82.022  -18.609
========================================  ===========  ===========  =======

9.5 Hold buffers by endpoint class
----------------------------------

Each hold buffer was traced forward, through buffers and up to six gates of logic,
to the flop pins, macro pins, clock gate pins and ports that it feeds, and backward,
through buffers, to its start point. A buffer whose start point is an input port, or
a gate with an input port within three gates, counts with that port. Of the rest, a
buffer that feeds only SI pins counts as a scan path, one that reaches a macro pin
as a macro input, one that starts at a macro's output as a macro output, and the
others by the unit of the D pins that they reach. The counts rest on this trace
alone, and no timer was run for them.

The hold buffers by endpoint class are given in the following table (release 1.0
rebuild, power run power-r10; layout of commit f125469).

==========================  ===========  ===========  ======  =========  =========  ===========  ===========  ===========  ===========
Class                       Release 1.0  Release 1.1  Change  1.1 BUFx2  1.1 BUFx4  1.1 HB1xp67  1.1 HB2xp67  1.1 HB3xp67  1.1 HB4xp67
==========================  ===========  ===========  ======  =========  =========  ===========  ===========  ===========  ===========
ingress inputs                    3,996        1,804  -2,192          8          1          346           33          636          780
chip-time inputs                    468          195    -273          0          0            0            0            1          194
other inputs                         11            0     -11          0          0            0            0            0            0
scan inputs                          13            8      -5          0          0            0            2            4            2
scan paths                        4,964        1,279  -3,685         10          5          903          190          128           43
sorter moves                         98          896    +798         14          0          395          216          182           89
read path stations                  153          255    +102          8          1          104          114           28            0
time distribution stations            3           10      +7          0          0            6            3            1            0
macro inputs                      2,403          137  -2,266         13         20           48           43           13            0
macro outputs                         0          439    +439          4          0          249           58          115           13
output ports                         25            0     -25          0          0            0            0            0            0
other flop-to-flop                   43          330    +287         13          1          246           44           20            6
Total                            12,177        5,353  -6,824         70         28        2,297          703        1,128        1,127
==========================  ===========  ===========  ======  =========  =========  ===========  ===========  ===========  ===========

The other inputs are, in release 1.0, ring_rx 7, eg_tready 3, ring_rx_sof 1, and in
release 1.1 none. The other flop-to-flop buffers end, by unit, in release 1.0 at
u_table 18, port u_ingress 12, u_csr 9, u_egress 2, u_scheduler 2, and in release
1.1 at port u_ingress 228, u_table 43, u_csr 35, u_arbiter 18, u_scheduler 5,
u_egress 1. Release 1.0 has no hold buffer of the macro outputs, and in release 1.1
these lie between the payload macros' read data and the bank read capture, which now
takes a gated clock. No hold buffer in either release ends only at clock gate pins.
Release 1.0 used BUFx2 and BUFx4 alone.

The scan hops, from the SI pin of each flop back through buffers to the flop that
drives it, are given by clock net in the following table.

====================  ========  ========  ================  ================
Scan hop              Hops 1.0  Hops 1.1  Hold buffers 1.0  Hold buffers 1.1
====================  ========  ========  ================  ================
same leaf               16,951    19,175             1,523                 3
other leaf               5,766     3,694             3,464             1,292
from a port or latch       251        99                18                 8
Total                   22,968    22,968             5,005             1,303
====================  ========  ========  ================  ================

A hop is within a leaf when both flops' clock pins are on one net, which in release
1.1 is a gate's output or a leaf buffer below it.

9.6 Inverters behind flops
--------------------------

An inverter is behind a flop when its input is the flop's QN net. Its loads were
followed through plain buffers to the pins that they reach, and SI pins are left
out.

The inverters behind flops by what they feed are given in the following table
(release 1.0 rebuild, power run power-r10; layout of commit f125469).

=====================  ===========  ===========  ======  ===================================================================================================
Feeds                  Release 1.0  Release 1.1  Change  Release 1.1 units (largest first)
=====================  ===========  ===========  ======  ===================================================================================================
logic only                  12,168       10,108  -2,060  Sorter 3,855, Ingress ports (8) 2,482, Session table 1,869, Meta stores (8) 841, Insert arbiter 444
flop D pins only               496        1,112    +616  Time distribution 470, Ingress ports (8) 406, Read path 181, Scheduler 48, Ring node and crossing 6
flop D pins and logic          238          541    +303  Ingress ports (8) 175, Read path 138, Session table 119, Insert arbiter 50, Sorter 24
port                           252          252       0  Egress 176, Time distribution 65, Ring node and crossing 11
macro pins                     154          240     +86  Session table 240
Total behind flops          13,308       12,253  -1,055
All inverters               19,091       18,064  -1,027
=====================  ===========  ===========  ======  ===================================================================================================

The port row holds 93 inverters that feed only a port and 159 that feed a port and
logic in release 1.1, and the macro row 212 and 28. Only cells of the class
inverters are counted, so a repair inverter (``rebuffer<N>``) behind a flop is not.

9.7 Limits
----------

The classes and units rest on cell names and on the traces described above. The hold
classes were not checked with a timer for release 1.1, and no hold slack is given.
The release 1.1 DEF, Verilog and synthesized netlist were copied from the layout's
and synthesis' folders, which later runs rewrite. The power run lists among its
inputs the DEF and synthesized netlist whose checksums are those of the layout of
commit f125469 counted here. Power figures are the sign-off run's own, with the
macros' power from their typical-only Liberty models, so the macro rows are
estimates.

10. Sign-off of the layout
==========================

Run ``record-4`` was ``make signoff THREADS=8 SIGNOFF_THREADS=6`` with
``--record`` on the working checkout at commit f125469, whose layout it
rebuilt equal to ``layout-11c`` (final DEF SHA-256 beginning
989c26cc88b58b06). It renewed ``runs/signoff.csv``. The command's verdict
was:

.. code-block:: text

   SIGNOFF OPEN sequencer (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   goal synth_cells: 92808 (at most 80000)  [pending]
   goal power_mw: 91.302 (at most 100)

The figures of release 1.0 (run ``release-1.0``) and of this run are given in
the following table.

===================================  ======================  ======================
Figure                               Release 1.0             Release 1.1 (record-4)
===================================  ======================  ======================
Synthesized cells (``synth_cells``)  100,293                 92,808
Placed cells (``placed_cells``)      123,876                 107,849
Power, workload at TT                109.9 mW                91.3 mW
Standard cells                       42.5 mW                 23.9 mW
Setup, func, SS / TT / FF            +0.118 / +0.293 /       +0.040 / +0.254 /
                                     +0.338 ns               +0.326 ns
Setup, shift, SS / TT / FF           +4.863 / +4.895 /       +4.853 / +4.885 /
                                     +4.913 ns               +4.902 ns
Hold, both modes, SS / TT / FF       +0.020 / +0.013 /       +0.025 / +0.017 /
                                     +0.009 ns               +0.010 ns
Clock skew, port skew, clock slew    24.7, 14.3, 34.8 ps     46.7, 28.4, 37.7 ps
Clock insertion (``clock_latency``)  n.r.                    0.364 ns
Static drop, worst rail              1.49%                   1.44%
Wire                                 1.240 m                 1.222 m
Mutants, all and control             100% and 90%            93.3% and 90%
===================================  ======================  ======================

The project's checks after the command passed for SLVT share (1.4%), port
skew, scan shift through the 16 chains, the reset checks of the RTL and the
netlist, the egress pin order and ``check-cts-case``. ``check-cells`` failed
at 107,849 cells, which ``signoff/pending`` lists. ``check-bus-plan`` failed
on the bus plan of release 1.0 and was run again after the tables were
renewed from this run (section 11).

The setup slack at SS fell from +0.118 to +0.040 ns. The gates' enables and
the macros' earlier clocks shorten some paths: the macros now hang on leaves
above the gates, about 170 ps before the gated registers around them. The
skew figure grew with the gated branches for the same reason; the port skew
limit of 58.8 ps holds.

11. Bus plan
============

The bus plan was renewed from this layout and the timing of ``record-4``
(``make check-bus-plan BUS_PLAN_PRINT=--print``). Two of its ends changed
names: the read path's pair stations are ``g_pair_stage[n].station`` and the
write-buffer rows ``g_row[n].row``. The floorplan still names the pair
register of release 1.0 when it places the four pair stations, so it found no
register, printed ``station read_pair_n no registers yet`` and went on, and
the placer put these stations. The check now measures them where they stand.
The renewed plan leaves one fault:

.. code-block:: text

   check-bus-plan: FAIL doc/bus_plan.rst:231: stage buffer_4 > bank_4 has a hop of 160.0 um, past the planned 150 um (rebuffer39757/Y to g_port[4].u_bank.u_odd.u_macro/addr_in[7])

Both are open: the floorplan's pattern and a station that matches nothing
should stop the floorplan, and the long hop needs the repair's wire limit
below 150 um or a station. Neither was changed, since each moves the layout
that this record judged.

12. Open
========

- ``sequencer:goals:synth_cells``: 92,808 synthesized cells against 80,000
  (section 5).
- ``placed_cells``: 107,849 placed cells against 100,000 (section 6).
- ``route_overflow``: 1 gcell edge over the adjusted capacity in the full
  global route and 2 after repair, against none (section 7).
- ``bus_plan``: one hop of 160 um against the planned 150 um, and the read
  pair stations placed by the placer (section 11).
- The whole-design proof against release 1.0 is undecided (section 2).
