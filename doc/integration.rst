.. -----------------------------------------------------------------------------
.. integration.rst: integration datasheet of the sequencer
.. -----------------------------------------------------------------------------

=========================
Sequencer integration
=========================

1. Design
=========

The sequencer is a flat hard block in ASAP7 that merges the messages of 48
member sessions, arriving from eight ingress MACs, onto one 128-bit stream to
the egress MAC of a matching-engine partition. The exchange gateway
aggregation ASIC holds four copies, one per partition, chained on one control
ring. The hand-off views and the make targets that build them are listed in
the README.

Figures in these notes describe release 1.6, the routed layout of run
``layout-16a`` (RTL of commit 9c587b0, final DEF SHA-256 beginning
f4239c011467a891). Clock, timing, supply and power figures come from sign-off
run ``release-1.6`` (``make signoff`` with ``--release`` on a clean checkout of
commit ad3c7ca), which rebuilt the same final DEF. It passed every check but
``record``, on two new figures of the bench that the record did not yet hold
(``runs/release_1.6.rst``, section 4). Scan chains, the spare list and timing
models come from ``make views`` on the same database. The outline, the pins
and the supply straps are those of release 1.2: the DIEAREA, PINS and
SPECIALNETS sections of the two final DEFs are equal, so the figures that
name release 1.2's layout (commit f6ff93e) in sections 2, 3, 7 and 10 hold
for release 1.6. Each figure names the run or view and the item, figure or
check that gave it. What changed for chip integration since release 1.5 is
given in section 16, since release 1.4 in section 15, since release 1.3 in section 14, since release 1.2 in section 13, since release 1.1 in
section 12, and since release 1.0 in section 11.

2. Outline and notch
====================

The outline is an L, whose dimensions are given in the following table in
block coordinates, with the origin at the south-west corner.

=======================  ===================================
Dimension                Value
=======================  ===================================
Bounding box             393.12 x 196.56 um
Notch, north-east        137.16 x 88.56 um
Inner corner             (255.96, 108.00) um
Area of the L            65,124.8 um2
Core margin              1.08 um inside every edge and wall
Orientation              N, the only one checked
=======================  ===================================

The notch is the keep-out of the egress MAC, and the block has no shape in it
on any layer. The abstract (``sequencer.lef``) is a rectangle of the bounding
box, as LEF requires, with its obstructions cut back to the L by
``flow/abstract_notch.py``, so the notch is free on M1 to M9. The abstract
obstructs M2 to M7 up to both inner walls, so the egress MAC keeps the kit's
spacing from them with its own shapes. It connects to the pins of section 10
from inside the notch, on M5 across the south wall and on M4 across the west
wall.

Each of the four copies keeps its notch for its own egress MAC. The views and
the sign-off checks describe orientation N alone. A mirrored copy moves the
notch to another corner of its box and reverses the pin order of section 10
in chip coordinates, and its straps then need the bump check of section 7
again.

3. Pins
=======

Every signal pin is 0.024 by 0.084 um. Its centre lies 0.042 um inside the
outer edges and 0.142 um inside the notch's walls, which leaves a gap of
0.1 um that the router keeps from the notch. The sides, layers and pitches of
the final DEF of f6ff93e, which ``sequencer.lef`` repeats, are given in the
following table.

===================================  ============  =====  ==========  ===========================
Pins                                 Side          Layer  Pitch (um)  Span (um)
===================================  ============  =====  ==========  ===========================
``in<p>_*``, 79 a port               south edge    M5     0.576       x 1.020 to 389.916
``eg_*``, 178                        notch, south  M5     0.48        x 257.964 to 342.924
``time_out*``, 65                    notch, west   M4     0.48        y 112.188 to 142.908
``time_in*``, 65                     west edge     M4     0.48        y 112.188 to 142.908
``ring_*``, 23                       west edge     M4     0.48        y 99.132 to 109.692
``clk``, ``rst_n``                   west edge     M4     \-          y 89.388 and 88.476
``scan_en``, ``scan_mode``           west edge     M4     0.96        y 14.940 and 15.900
``scan_in*``, ``scan_out*``, 32      west edge     M4     0.96        y 16.860 to 46.620
===================================  ============  =====  ==========  ===========================

The eight ingress ports stand in port order from west to east. Within a port
the pins run from west to east as ``tdata[0]`` to ``tdata[63]``, ``tkeep``,
``tuser``, ``tlast``, ``tvalid`` and ``tready``. The span of each port is
given in the following table.

====  =============  ============
Port  First pin x    Last pin x
====  =============  ============
0     1.020          45.948
1     50.124         95.052
2     99.276         144.204
3     148.428        193.356
4     197.580        242.508
5     246.684        291.612
6     295.836        340.764
7     344.988        389.916
====  =============  ============

On the west edge the ring pins run from south to north as ``ring_clk``,
``ring_rst_n``, ``ring_rx_sof``, ``ring_rx_valid``, ``ring_rx[0]`` to
``ring_rx[7]``, ``ring_tx[0]`` to ``ring_tx[7]``, ``ring_tx_valid``,
``ring_tx_sof`` and ``ring_alert``. ``time_in`` stands level with
``time_out``, so that the feedthrough crosses the block in a straight line.

4. Clocks
=========

``clk`` (1.176 ns) and ``ring_clk`` (10 ns) are asynchronous. Each has its own
tree inside the block. The insertion delay is the mean clock arrival at the
port registers, counted from the block's clock pin, and the port skew is the
largest offset of a port register from that mean. Their values at each corner
are given in the following table, from the figures
``clock_arrival_<clock>_func_<corner>_ns`` and the items
``clocks/port_skew/func/<corner>/<clock>`` of run ``release-1.6``.
The shift mode gives the same insertion delays.

======  ===============  ==============  ===============  ==============
Corner  clk insertion    clk port skew   ring_clk         ring_clk port
        (ns)             (ps)            insertion (ns)   skew (ps)
======  ===============  ==============  ===============  ==============
SS      0.349            16.3            0.134            2.5
TT      0.267            12.6            0.099            0.9
FF      0.221            13.7            0.081            0.9
======  ===============  ==============  ===============  ==============

The port skew limits are 58.8 ps for ``clk`` and 500 ps for ``ring_clk`` (5%
of each period). The block's clock skew is 38.1 ps (figure
``clock_skew_ns`` of the same run).

Every port budget counts from the mean arrival at the port registers. The
chip must therefore balance the block's ``clk`` pin as a sink with the
insertion delay of the table, at each corner, against the registers of the
ingress MACs, the egress MAC and the chip-time source that face the block, so
that both sides take the same edge. What the chip leaves of skew between those
registers and the block's mean arrival comes out of the port budgets given in
*Sequencer interfaces*, section 1. The timing models carry the earliest and
the latest clock sink as clock-tree-path arcs on ``clk`` and ``ring_clk``
(section 8). Neither arc is this insertion delay.

The ring's data passes from copy to copy. Its setup check is loose at 10 ns,
but hold bounds how late a copy may receive ``ring_clk`` after the copy before
it on the ring. In ``sequencer_fast.lib`` of release 1.6, at the smallest
clock slew and load, the earliest arc of ``ring_tx``, ``ring_tx_valid`` and
``ring_tx_sof`` is 139.7 ps (``ring_tx[6]``) and the largest hold check of
``ring_rx``, ``ring_rx_valid`` and ``ring_rx_sof`` is 46.2 ps
(``ring_rx[2]``), so ``ring_clk`` may reach a copy up to about 93 ps after
it reaches the one before it, plus the delay of the wire between them.

While ``clk`` is stopped, or runs with a period of 1.38 ns or more, the ring
node answers every frame for the block ``NOT_EXECUTED``, within the bounds
given in *Sequencer interfaces*, section 5.1. A read answered just as ``clk``
stops or slows can carry 0x00 or the value of an earlier read, so the host
should not read a copy whose core clock it is about to stop or slow.

5. Resets
=========

``rst_n`` and ``ring_rst_n`` are asynchronous and low active. Each reaches its
domain through a two-flop synchronizer, so its clock must run while it is low,
and the pin must be low at two rising edges of that clock or more
(*Sequencer interfaces*, section 1). A pulse of three cycles or more is
recommended, so that a pin that moves close to an edge is still sampled low at
two edges. Three cycles is also the shortest reset that the testbench applies.
No port accepts a transfer while the logic behind it is in reset. What a reset
of one domain alone does, and when the first access after it is served, are
given in the following table, with the sections of the specification
(*Nagpuri-SEQ ingress order sequencer*) and of *Sequencer interfaces* that
hold the full rules.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Reset
     - Effect
     - First access after it
     - Rules
   * - ``rst_n`` alone
     - Every ``in<p>_tready`` and ``eg_tvalid`` falls in the cycle in which
       the synchronized reset rises. The queues and core registers are
       cleared, and an egress frame in progress ends without ``eg_tlast``.
       The ring keeps running, and frames for this block leave with
       NOT_EXECUTED.
     - Each port raises ``tready`` once its stamper holds a valid time, and
       drops the first message that it then receives, counted in DROP_RESET.
       Frames for this block are executed again from at most 7 ring cycles
       after ``rst_n`` rises.
     - Specification, sections 3 and 9.3. Interfaces, sections 2 and 5.1
   * - ``ring_rst_n`` alone
     - Traffic goes on with its configuration. Frames in the node are lost,
       and ``ring_tx_valid`` is low from the third ``ring_clk`` edge after
       the pin falls.
     - The node passes nothing until a byte with ``ring_rx_sof``. A frame is
       taken when its first byte is sampled at the second ``ring_clk`` edge
       after the release or later.
     - Specification, sections 3 and 9.3. Interfaces, section 5.1

The egress MAC must be reset with ``rst_n``, or must discard a frame that a
core reset cut short. After every core reset, power-up included, an ingress
MAC that knows it starts at a message boundary may send one short message of
its own (two beats) to open the port. A core reset returns the configuration
to its reset values and loses a write that the ring node answered as executed
just as ``rst_n`` fell (*Sequencer interfaces*, section 6), so the host writes
the configuration again after each core reset.

6. Scan
=======

The block has full scan in 16 chains, stitched by location after global
placement. The 23,004 registers of the synthesized design are scan flops
(figure ``registers`` of run ``release-1.6``). The 103 spare flops (section 12) are plain flops and
belong to no chain. The scan ports are given in the following table.

=====================  =====  ===========================================================
Port                   Dir    Use
=====================  =====  ===========================================================
``scan_in[15:0]``      in     chain inputs, chain ``i`` at bit ``i``
``scan_out[15:0]``     out    chain outputs
``scan_en``            in     shift enable, and the test enable of the clock gates
``scan_mode``          in     test mode, in which the resets follow their pins
=====================  =====  ===========================================================

``make views`` writes the chains as ``sequencer_scan_chains.txt``, one line a
chain, with the chain's index followed by its entries from ``scan_in`` to
``scan_out``. A scan flop or the lockup latch is listed by its instance
name. Stitching orders the chains afresh on each layout, so the file must be
taken again with each new netlist.

Chain 0 begins with the 217 flops of the ring domain, so ``scan_in[0]`` is
timed against ``ring_clk``. A lockup latch (``scan_lockup``, a
DLLx1_ASAP7_75t_L) follows them where the chain enters the core domain, and
holds the last ring bit until the core edge. The latch is listed in the chain
file but is not a shift stage. The scan flops of the kit have an inverting
output alone, so a chain with an odd number of scan flops inverts the data
shifted through it. The lengths and polarity of the chains of release 1.6
are given in the following table, and the tester's expected values follow
that polarity.

==================================================  ======  =======
Chains                                              Stages  Inverts
==================================================  ======  =======
0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 14              1,438   no
7, 11, 13, 15                                       1,437   yes
==================================================  ======  =======

The table is read from the chain file that ``make views`` wrote for the
layout of ``layout-16a``. ``check-scan-shift``, which ``make signoff`` ran
after the command in run ``release-1.6``, shifted a pattern through every chain
of the final netlist with that file, and ``check-chain-trace`` traced the
chains in the final DEF. Both passed.

The settings of the shift mode (``constraints/sequencer_shift.sdc``) are given
in the following table.

===========================  ===============================================
Setting                      Shift mode
===========================  ===============================================
``scan_en``, ``scan_mode``   1, 1
``clk``, ``ring_clk``        10 ns each, one waveform from the tester
``rst_n``, ``ring_rst_n``    drive the domains' resets directly
Scan port budgets            4.0 ns in and out
===========================  ===============================================

One waveform on both clocks serves shift alone, where the shift constraints
drop hold on the first stages of the ring-to-core crossing. In a capture
cycle those 47 flops would miss hold, because the core tree reaches them
about 215 ps after the ring tree reaches the flops that feed them (section
4). In capture, ``clk`` and ``ring_clk`` must therefore not pulse in the same
cycle, or the first stages of the ring-to-core crossing in ``u_ring_cdc``
must be masked.

In functional mode the chip must hold ``scan_en`` and ``scan_mode`` low.
Sign-off compares the RTL, which has no chains, with the netlist under these
values, and lists the scan ports as inserted at layout (the ``[[inserted]]``
table of ``signoff/sequencer.toml``).

7. Supply
=========

The supply pins are the block's M9 straps, given in the following table from
``sequencer.lef`` of f6ff93e. The straps of the two rails alternate, 2.9 um
apart, and M8 carries horizontal straps of the same width and pitch.

======  ======  ===========  ==========  ======================
Net     Straps  Width (um)   Pitch (um)  Centres x (um)
======  ======  ===========  ==========  ======================
VDD     67      1.8          5.8         4.98 to 387.78
VSS     68      1.8          5.8         2.08 to 390.68
======  ======  ===========  ==========  ======================

Every strap runs the full height of the core, except the 24 of each rail
whose centres lie at x = 254.38 um (VDD) or 257.28 um (VSS) and east of it,
which end at y = 107.0 um, 1.0 um below the notch.

Signals are routed on M2 to M7. Run ``release-1.6`` found no signal wire on M1
(figure ``wire_length_M1_um``) and no net above M7 (item
``routing/top_layer``). M8 and M9 leave only 1.1 um between straps, so the
chip should not route over the block. The block's share of the static drop is
3% of the supply on each rail. The drop of the chip's own grid and bumps adds
to it and must fit the rest of the chip's budget.

The block's drop analysis assumes a bump of each rail every 43.2 um in both
directions over the block, the VSS array offset by half a pitch, each bump
feeding the nearest M9 strap of its rail. On the final DEF of f6ff93e that
gives 44 VDD and 30 VSS feed points, which the same straps give in release
1.6 (run ``release-1.6``, check ``ir``), and which
``scripts/power_sources.py`` writes into
``signoff/power_sources.toml`` (specification, section 11.2). A chip whose
bumps over the block are sparser must repeat the analysis with its own map.
The macro power that the analysis counts is given in the same section of the
specification.

The results of run ``release-1.6`` are given in the following table.
Power is that of the testbench's workload run at the typical corner, and the
drop is the static drop from the feed points above.

==========================  ============================  ==============================
Figure                      Value                         Item or figure
==========================  ============================  ==============================
Drop on VDD                 10.1 mV (1.44%)               ``ir/drop/VDD``
Drop on VSS                 8.84 mV (1.26%)               ``ir/drop/VSS``
Total power                 91.6 mW                       ``power/total``
Macro power                 67.4 mW                       ``macro_power_mw``
==========================  ============================  ==============================

The worst drop of both rails lies at the metadata macros at the top of the
bank array, on VDD at the macro of port 1 (34.6, 106.8 um) and on VSS at that
of port 0 (12.0, 106.4 um), as in the releases before. The macro power holds
0.58 mW added to each 256x64 macro's Liberty figure and none to the 64x28
macro's. Power and drop rest on the macros' typical-only views and are
estimates.

8. Timing models
================

One Liberty model is written for each corner, as given in the following table.
Each is written in a session of its own with only that corner's cell libraries
loaded, on that corner's parasitics, from the functional constraints without
their ``set_driving_cell`` lines, because the chip drives the ports with its
own cells. The minimum periods are those of the models that ``make views``
wrote on release 1.6's layout.

=========  =========================  ==================  =====================
Corner     File                       Conditions          ``clk`` min. period
=========  =========================  ==================  =====================
slow       ``sequencer_slow.lib``     SS, 0.63 V, 100 C   1152.3 ps
typical    ``sequencer_typical.lib``  TT, 0.70 V, 25 C    859.1 ps
fast       ``sequencer_fast.lib``     FF, 0.77 V, 0 C     752.4 ps
=========  =========================  ==================  =====================

The models cover the functional mode. The shift mode is timed at the top from
the netlist, the parasitics and ``sequencer_shift.sdc``. The SRAM macros have
a typical view alone, which every model takes at every corner with a derate
of 10%, so arcs through the macros are estimates. The kit gives one set of
extraction rules, so the three SPEF files hold the same parasitics.

The clock-tree-path arcs span the earliest and the latest clock sink, not the
port registers alone. At the smallest clock slew, ``sequencer_slow.lib`` of
release 1.6 gives 277.6 ps (minimum) and 367.9 ps (maximum) on ``clk``, and
104.1 ps and 124.2 ps on ``ring_clk``. The minimum arc on ``clk`` lies about
71 ps below the insertion delay of section 4 at SS. Which sinks give the two
arcs was traced on release 1.2 alone, where the earliest ``clk`` sink was an
ingress register and the earliest ``ring_clk`` sink the lockup latch. The
chip must balance ``clk`` to the insertion delay and not to the minimum arc.

The constraints derate cell and net delays by 0.95 early and 1.05 late, the
macros by 0.90 and 1.10. To see where the derate lands, the slow model of
release 1.1 was written again without the derate lines, on the final database
and slow SPEF of f125469, in a session like that of ``make views``. A control
written the same way with the derate matched the hand-off model to within
0.12 ps at every table point that both share. These models were not written
again for release 1.2, so the figures of this paragraph, the next and the
following table were measured on release 1.1. What the control carries beyond
the model without derate is given in the following table.

=========================  ==================  ==================
Arcs                       ``clk`` (ps)        ``ring_clk`` (ps)
=========================  ==================  ==================
Input setup checks         20.8 to 40.3        6.7 to 15.2
Input hold checks          22.1 to 35.9        8.7 to 15.4
Minimum pulse widths       23.3 to 40.1        11.7 to 16.2
Minimum period             56.4                38.6
Clock-to-output arcs       none                none
Clock-tree paths           none                none
=========================  ==================  ==================

The chip must therefore apply its own OCV derate to the block's output arcs
and insertion delay, and must not derate the input checks again. A third
model of release 1.1, written without the uncertainty lines, differs only in
its minimum periods, by 35.0 ps. The minimum period therefore holds the 35 ps
setup uncertainty, while the input checks hold none, so the chip's own
uncertainty applies to the port paths. The model writer leaves out path
exceptions with ``-through`` or ``-to``, so a model can be tighter than the
block.

9. Four copies
==============

The control ring passes through the four copies in a daisy chain, and each
node delays it by 4 cycles of ``ring_clk``. A frame for the n-th copy after
the host carries HOP = n - 1 in its header (*Sequencer interfaces*, section
5.1). Each copy that the frame passes lowers HOP by one, the copy that sees
HOP = 0 executes it and sets DONE, and a frame returns to the host with
DONE = 0 when its HOP was 4 or more. Every copy answers the same ID (0x51), so
a copy is known only by its place on the ring. The ``ring_alert`` outputs of
the four copies can be ORed by the host, which then reads ALERT_SEEN of each
copy to find the port and writes back the value read to clear it (section
13).

The chip-time bus enters each copy on the west edge and leaves on the notch's
west wall exactly 4 cycles later, for the egress MAC. Every copy must receive
chip time with the same latency, so that arrival times compare across the
four egress streams.

10. Egress pin order
====================

The egress pins stand on the notch's south wall from west to east, starting
2 um east of the inner corner, and the forwarded chip time stands on the
notch's west wall from south to north. Every pin sits on a routing track
0.48 um from the next. The order is part of the hand-off to the egress MAC
and was fixed at RTL freeze. The pins are given in the following table, in
order from the inner corner along each wall, with their centres in block
coordinates. The coordinate along the south wall is x and along the west wall
y. ``make check-pin-order`` holds the table to the routed DEF, and
``make views`` writes the same order as ``sequencer_pin_order.csv``.

.. pin-order table begin

The table was written by ``scripts/pin_order.py`` from the final DEF of
7aff228 (SHA-256 beginning 9e7e9320449e08f6). ``check-pin-order``, which
``make signoff`` ran after the command in run ``record-5``, passed on the
final DEF of f6ff93e (SHA-256 beginning 354338305a36aa28), and the
``sequencer_pin_order.csv`` that ``make views`` wrote on f6ff93e holds the
same 243 rows.

=====  =====  ==================  ===  =====  =======  =======
Wall   Order  Pin                 Bit  Layer  x (um)   y (um)
=====  =====  ==================  ===  =====  =======  =======
south  1      ``eg_tdata``        0    M5     257.964  107.858
south  2      ``eg_tdata``        1    M5     258.444  107.858
south  3      ``eg_tdata``        2    M5     258.924  107.858
south  4      ``eg_tdata``        3    M5     259.404  107.858
south  5      ``eg_tdata``        4    M5     259.884  107.858
south  6      ``eg_tdata``        5    M5     260.364  107.858
south  7      ``eg_tdata``        6    M5     260.844  107.858
south  8      ``eg_tdata``        7    M5     261.324  107.858
south  9      ``eg_tdata``        8    M5     261.804  107.858
south  10     ``eg_tdata``        9    M5     262.284  107.858
south  11     ``eg_tdata``        10   M5     262.764  107.858
south  12     ``eg_tdata``        11   M5     263.244  107.858
south  13     ``eg_tdata``        12   M5     263.724  107.858
south  14     ``eg_tdata``        13   M5     264.204  107.858
south  15     ``eg_tdata``        14   M5     264.684  107.858
south  16     ``eg_tdata``        15   M5     265.164  107.858
south  17     ``eg_tdata``        16   M5     265.644  107.858
south  18     ``eg_tdata``        17   M5     266.124  107.858
south  19     ``eg_tdata``        18   M5     266.604  107.858
south  20     ``eg_tdata``        19   M5     267.084  107.858
south  21     ``eg_tdata``        20   M5     267.564  107.858
south  22     ``eg_tdata``        21   M5     268.044  107.858
south  23     ``eg_tdata``        22   M5     268.524  107.858
south  24     ``eg_tdata``        23   M5     269.004  107.858
south  25     ``eg_tdata``        24   M5     269.484  107.858
south  26     ``eg_tdata``        25   M5     269.964  107.858
south  27     ``eg_tdata``        26   M5     270.444  107.858
south  28     ``eg_tdata``        27   M5     270.924  107.858
south  29     ``eg_tdata``        28   M5     271.404  107.858
south  30     ``eg_tdata``        29   M5     271.884  107.858
south  31     ``eg_tdata``        30   M5     272.364  107.858
south  32     ``eg_tdata``        31   M5     272.844  107.858
south  33     ``eg_tdata``        32   M5     273.324  107.858
south  34     ``eg_tdata``        33   M5     273.804  107.858
south  35     ``eg_tdata``        34   M5     274.284  107.858
south  36     ``eg_tdata``        35   M5     274.764  107.858
south  37     ``eg_tdata``        36   M5     275.244  107.858
south  38     ``eg_tdata``        37   M5     275.724  107.858
south  39     ``eg_tdata``        38   M5     276.204  107.858
south  40     ``eg_tdata``        39   M5     276.684  107.858
south  41     ``eg_tdata``        40   M5     277.164  107.858
south  42     ``eg_tdata``        41   M5     277.644  107.858
south  43     ``eg_tdata``        42   M5     278.124  107.858
south  44     ``eg_tdata``        43   M5     278.604  107.858
south  45     ``eg_tdata``        44   M5     279.084  107.858
south  46     ``eg_tdata``        45   M5     279.564  107.858
south  47     ``eg_tdata``        46   M5     280.044  107.858
south  48     ``eg_tdata``        47   M5     280.524  107.858
south  49     ``eg_tdata``        48   M5     281.004  107.858
south  50     ``eg_tdata``        49   M5     281.484  107.858
south  51     ``eg_tdata``        50   M5     281.964  107.858
south  52     ``eg_tdata``        51   M5     282.444  107.858
south  53     ``eg_tdata``        52   M5     282.924  107.858
south  54     ``eg_tdata``        53   M5     283.404  107.858
south  55     ``eg_tdata``        54   M5     283.884  107.858
south  56     ``eg_tdata``        55   M5     284.364  107.858
south  57     ``eg_tdata``        56   M5     284.844  107.858
south  58     ``eg_tdata``        57   M5     285.324  107.858
south  59     ``eg_tdata``        58   M5     285.804  107.858
south  60     ``eg_tdata``        59   M5     286.284  107.858
south  61     ``eg_tdata``        60   M5     286.764  107.858
south  62     ``eg_tdata``        61   M5     287.244  107.858
south  63     ``eg_tdata``        62   M5     287.724  107.858
south  64     ``eg_tdata``        63   M5     288.204  107.858
south  65     ``eg_tdata``        64   M5     288.684  107.858
south  66     ``eg_tdata``        65   M5     289.164  107.858
south  67     ``eg_tdata``        66   M5     289.644  107.858
south  68     ``eg_tdata``        67   M5     290.124  107.858
south  69     ``eg_tdata``        68   M5     290.604  107.858
south  70     ``eg_tdata``        69   M5     291.084  107.858
south  71     ``eg_tdata``        70   M5     291.564  107.858
south  72     ``eg_tdata``        71   M5     292.044  107.858
south  73     ``eg_tdata``        72   M5     292.524  107.858
south  74     ``eg_tdata``        73   M5     293.004  107.858
south  75     ``eg_tdata``        74   M5     293.484  107.858
south  76     ``eg_tdata``        75   M5     293.964  107.858
south  77     ``eg_tdata``        76   M5     294.444  107.858
south  78     ``eg_tdata``        77   M5     294.924  107.858
south  79     ``eg_tdata``        78   M5     295.404  107.858
south  80     ``eg_tdata``        79   M5     295.884  107.858
south  81     ``eg_tdata``        80   M5     296.364  107.858
south  82     ``eg_tdata``        81   M5     296.844  107.858
south  83     ``eg_tdata``        82   M5     297.324  107.858
south  84     ``eg_tdata``        83   M5     297.804  107.858
south  85     ``eg_tdata``        84   M5     298.284  107.858
south  86     ``eg_tdata``        85   M5     298.764  107.858
south  87     ``eg_tdata``        86   M5     299.244  107.858
south  88     ``eg_tdata``        87   M5     299.724  107.858
south  89     ``eg_tdata``        88   M5     300.204  107.858
south  90     ``eg_tdata``        89   M5     300.684  107.858
south  91     ``eg_tdata``        90   M5     301.164  107.858
south  92     ``eg_tdata``        91   M5     301.644  107.858
south  93     ``eg_tdata``        92   M5     302.124  107.858
south  94     ``eg_tdata``        93   M5     302.604  107.858
south  95     ``eg_tdata``        94   M5     303.084  107.858
south  96     ``eg_tdata``        95   M5     303.564  107.858
south  97     ``eg_tdata``        96   M5     304.044  107.858
south  98     ``eg_tdata``        97   M5     304.524  107.858
south  99     ``eg_tdata``        98   M5     305.004  107.858
south  100    ``eg_tdata``        99   M5     305.484  107.858
south  101    ``eg_tdata``        100  M5     305.964  107.858
south  102    ``eg_tdata``        101  M5     306.444  107.858
south  103    ``eg_tdata``        102  M5     306.924  107.858
south  104    ``eg_tdata``        103  M5     307.404  107.858
south  105    ``eg_tdata``        104  M5     307.884  107.858
south  106    ``eg_tdata``        105  M5     308.364  107.858
south  107    ``eg_tdata``        106  M5     308.844  107.858
south  108    ``eg_tdata``        107  M5     309.324  107.858
south  109    ``eg_tdata``        108  M5     309.804  107.858
south  110    ``eg_tdata``        109  M5     310.284  107.858
south  111    ``eg_tdata``        110  M5     310.764  107.858
south  112    ``eg_tdata``        111  M5     311.244  107.858
south  113    ``eg_tdata``        112  M5     311.724  107.858
south  114    ``eg_tdata``        113  M5     312.204  107.858
south  115    ``eg_tdata``        114  M5     312.684  107.858
south  116    ``eg_tdata``        115  M5     313.164  107.858
south  117    ``eg_tdata``        116  M5     313.644  107.858
south  118    ``eg_tdata``        117  M5     314.124  107.858
south  119    ``eg_tdata``        118  M5     314.604  107.858
south  120    ``eg_tdata``        119  M5     315.084  107.858
south  121    ``eg_tdata``        120  M5     315.564  107.858
south  122    ``eg_tdata``        121  M5     316.044  107.858
south  123    ``eg_tdata``        122  M5     316.524  107.858
south  124    ``eg_tdata``        123  M5     317.004  107.858
south  125    ``eg_tdata``        124  M5     317.484  107.858
south  126    ``eg_tdata``        125  M5     317.964  107.858
south  127    ``eg_tdata``        126  M5     318.444  107.858
south  128    ``eg_tdata``        127  M5     318.924  107.858
south  129    ``eg_tkeep``        0    M5     319.404  107.858
south  130    ``eg_tkeep``        1    M5     319.884  107.858
south  131    ``eg_tkeep``        2    M5     320.364  107.858
south  132    ``eg_tkeep``        3    M5     320.844  107.858
south  133    ``eg_tkeep``        4    M5     321.324  107.858
south  134    ``eg_tkeep``        5    M5     321.804  107.858
south  135    ``eg_tkeep``        6    M5     322.284  107.858
south  136    ``eg_tkeep``        7    M5     322.764  107.858
south  137    ``eg_tkeep``        8    M5     323.244  107.858
south  138    ``eg_tkeep``        9    M5     323.724  107.858
south  139    ``eg_tkeep``        10   M5     324.204  107.858
south  140    ``eg_tkeep``        11   M5     324.684  107.858
south  141    ``eg_tkeep``        12   M5     325.164  107.858
south  142    ``eg_tkeep``        13   M5     325.644  107.858
south  143    ``eg_tkeep``        14   M5     326.124  107.858
south  144    ``eg_tkeep``        15   M5     326.604  107.858
south  145    ``eg_tuser``        0    M5     327.084  107.858
south  146    ``eg_tuser``        1    M5     327.564  107.858
south  147    ``eg_tuser``        2    M5     328.044  107.858
south  148    ``eg_tuser``        3    M5     328.524  107.858
south  149    ``eg_tuser``        4    M5     329.004  107.858
south  150    ``eg_tuser``        5    M5     329.484  107.858
south  151    ``eg_tuser``        6    M5     329.964  107.858
south  152    ``eg_tuser``        7    M5     330.444  107.858
south  153    ``eg_tuser``        8    M5     330.924  107.858
south  154    ``eg_tuser``        9    M5     331.404  107.858
south  155    ``eg_tuser``        10   M5     331.884  107.858
south  156    ``eg_tuser``        11   M5     332.364  107.858
south  157    ``eg_tuser``        12   M5     332.844  107.858
south  158    ``eg_tuser``        13   M5     333.324  107.858
south  159    ``eg_tuser``        14   M5     333.804  107.858
south  160    ``eg_tuser``        15   M5     334.284  107.858
south  161    ``eg_tuser``        16   M5     334.764  107.858
south  162    ``eg_tuser``        17   M5     335.244  107.858
south  163    ``eg_tuser``        18   M5     335.724  107.858
south  164    ``eg_tuser``        19   M5     336.204  107.858
south  165    ``eg_tuser``        20   M5     336.684  107.858
south  166    ``eg_tuser``        21   M5     337.164  107.858
south  167    ``eg_tuser``        22   M5     337.644  107.858
south  168    ``eg_tuser``        23   M5     338.124  107.858
south  169    ``eg_tuser``        24   M5     338.604  107.858
south  170    ``eg_tuser``        25   M5     339.084  107.858
south  171    ``eg_tuser``        26   M5     339.564  107.858
south  172    ``eg_tuser``        27   M5     340.044  107.858
south  173    ``eg_tuser``        28   M5     340.524  107.858
south  174    ``eg_tuser``        29   M5     341.004  107.858
south  175    ``eg_tuser``        30   M5     341.484  107.858
south  176    ``eg_tlast``        \-   M5     341.964  107.858
south  177    ``eg_tvalid``       \-   M5     342.444  107.858
south  178    ``eg_tready``       \-   M5     342.924  107.858
west   1      ``time_out``        0    M4     255.818  112.188
west   2      ``time_out``        1    M4     255.818  112.668
west   3      ``time_out``        2    M4     255.818  113.148
west   4      ``time_out``        3    M4     255.818  113.628
west   5      ``time_out``        4    M4     255.818  114.108
west   6      ``time_out``        5    M4     255.818  114.588
west   7      ``time_out``        6    M4     255.818  115.068
west   8      ``time_out``        7    M4     255.818  115.548
west   9      ``time_out``        8    M4     255.818  116.028
west   10     ``time_out``        9    M4     255.818  116.508
west   11     ``time_out``        10   M4     255.818  116.988
west   12     ``time_out``        11   M4     255.818  117.468
west   13     ``time_out``        12   M4     255.818  117.948
west   14     ``time_out``        13   M4     255.818  118.428
west   15     ``time_out``        14   M4     255.818  118.908
west   16     ``time_out``        15   M4     255.818  119.388
west   17     ``time_out``        16   M4     255.818  119.868
west   18     ``time_out``        17   M4     255.818  120.348
west   19     ``time_out``        18   M4     255.818  120.828
west   20     ``time_out``        19   M4     255.818  121.308
west   21     ``time_out``        20   M4     255.818  121.788
west   22     ``time_out``        21   M4     255.818  122.268
west   23     ``time_out``        22   M4     255.818  122.748
west   24     ``time_out``        23   M4     255.818  123.228
west   25     ``time_out``        24   M4     255.818  123.708
west   26     ``time_out``        25   M4     255.818  124.188
west   27     ``time_out``        26   M4     255.818  124.668
west   28     ``time_out``        27   M4     255.818  125.148
west   29     ``time_out``        28   M4     255.818  125.628
west   30     ``time_out``        29   M4     255.818  126.108
west   31     ``time_out``        30   M4     255.818  126.588
west   32     ``time_out``        31   M4     255.818  127.068
west   33     ``time_out``        32   M4     255.818  127.548
west   34     ``time_out``        33   M4     255.818  128.028
west   35     ``time_out``        34   M4     255.818  128.508
west   36     ``time_out``        35   M4     255.818  128.988
west   37     ``time_out``        36   M4     255.818  129.468
west   38     ``time_out``        37   M4     255.818  129.948
west   39     ``time_out``        38   M4     255.818  130.428
west   40     ``time_out``        39   M4     255.818  130.908
west   41     ``time_out``        40   M4     255.818  131.388
west   42     ``time_out``        41   M4     255.818  131.868
west   43     ``time_out``        42   M4     255.818  132.348
west   44     ``time_out``        43   M4     255.818  132.828
west   45     ``time_out``        44   M4     255.818  133.308
west   46     ``time_out``        45   M4     255.818  133.788
west   47     ``time_out``        46   M4     255.818  134.268
west   48     ``time_out``        47   M4     255.818  134.748
west   49     ``time_out``        48   M4     255.818  135.228
west   50     ``time_out``        49   M4     255.818  135.708
west   51     ``time_out``        50   M4     255.818  136.188
west   52     ``time_out``        51   M4     255.818  136.668
west   53     ``time_out``        52   M4     255.818  137.148
west   54     ``time_out``        53   M4     255.818  137.628
west   55     ``time_out``        54   M4     255.818  138.108
west   56     ``time_out``        55   M4     255.818  138.588
west   57     ``time_out``        56   M4     255.818  139.068
west   58     ``time_out``        57   M4     255.818  139.548
west   59     ``time_out``        58   M4     255.818  140.028
west   60     ``time_out``        59   M4     255.818  140.508
west   61     ``time_out``        60   M4     255.818  140.988
west   62     ``time_out``        61   M4     255.818  141.468
west   63     ``time_out``        62   M4     255.818  141.948
west   64     ``time_out``        63   M4     255.818  142.428
west   65     ``time_out_valid``  \-   M4     255.818  142.908
=====  =====  ==================  ===  =====  =======  =======

.. pin-order table end

11. Release 1.1
===============

Release 1.1 gates the clocks of the registers that hold their value, repairs
hold with the library's hold buffers and stitches the flops behind each clock
gate together in their scan chain (specification, section 13). The function,
the ports, the macros and the limits are those of release 1.0. The final DEF
of 7aff228 (SHA-256 beginning 9e7e9320449e08f6) is also the one that a clean
rebuild of the release 1.0 commit (0e94d03) gives, so release 1.0 figures
come from run ``record-2`` and the views of 7aff228. Release 1.1 figures come
from run ``record-4`` and the views of f125469. The figures that changed for
chip integration are given in the following table.

========================================  ==================  ==================  ======================================
Figure                                    Release 1.0         Release 1.1         Source
========================================  ==================  ==================  ======================================
Workload power at TT (mW)                 109.9               91.3                ``power/total``
Standard cells (mW)                       42.5                23.9                ``power_mw`` less ``macro_power_mw``
Macros (mW)                               67.4                67.4                ``macro_power_mw``
Static drop, VDD and VSS                  1.49%, 1.32%        1.44%, 1.26%        ``ir/drop/VDD``, ``ir/drop/VSS``
``clk`` insertion, SS/TT/FF (ns)          0.330/0.252/0.209   0.364/0.276/0.228   ``clock_arrival_clk_func_*_ns``
``clk`` port skew, SS/TT/FF (ps)          14.3/12.5/11.0      28.4/23.8/25.3      ``clocks/port_skew/func/*/clk``
``ring_clk`` insertion, SS/TT/FF (ns)     0.126/0.096/0.078   0.128/0.097/0.079   ``clock_arrival_ring_clk_func_*_ns``
``ring_clk`` port skew, SS/TT/FF (ps)     3.5/1.6/1.2         2.9/2.3/2.4         ``clocks/port_skew/func/*/ring_clk``
Clock skew (ps)                           24.7                46.7                ``clock_skew_ns``
``clk`` min. period, slow/typ/fast (ps)   1069.8/753.8/656.1  1149.4/839.1/727.9  ``sequencer_<corner>.lib``
``ring_clk`` lag, copy to copy (ps)       about 81            about 103           ``sequencer_fast.lib`` (section 4)
Clock gates (ICGx1)                       237                 529                 final DEF
========================================  ==================  ==================  ======================================

The power fell by 18.6 mW, all of it in the standard cells. The macro power
is unchanged, because the macro clocks stay free-running. The
insertion delay of ``clk`` grew by 34 ps at SS, and its port skew roughly
doubled but stays within the 58.8 ps limit. The chip's tree must therefore be
balanced to the new figures of section 4. The ring's hold window widened, so
the copies may stand further apart on ``ring_clk`` than before.

The timing models now contain the clock gates. The gates' enable setup and
hold checks lie inside the block, between internal registers and the gates,
and are timed with the other internal paths. Run ``record-4`` gave setup
+0.040 ns and hold +0.010 ns worst over both modes and the three corners
(figures ``setup_slack_ns`` and ``hold_slack_ns``). A timing run on the
hand-off netlist with the slow libraries, the slow SPEF and the functional
constraints gave the enables of all 529 gates at least +113.8 ps of setup
slack and +126.6 ps of hold slack. The fast corner was not run for them.
The models have no pin or arc for these checks, so the chip has no gating
check to time at the block's boundary. What the gates change for the chip is
the minimum period and the spread of the clock-tree-path arcs (section 8).

What stays as in release 1.0, and how each was compared, is given in the
following table.

==========================  ===============================================================
Item                        Comparison
==========================  ===============================================================
Outline                     The final DEFs of 7aff228 and f125469 have the same DIEAREA.
                            ``sequencer.lef`` of f125469 has the size 393.12 by 196.56 um
                            and no obstruction in the notch on any layer.
Pins                        The PINS sections of the two final DEFs hold the same 1,001
                            pins with the same direction, layer, shape and position. Only
                            the nets of the 16 ``scan_out`` pins are named differently.
                            A script read the sides, layers, pitches and spans of section
                            3, the port spans and the ring order from ``sequencer.lef``
                            of f125469 and found them as given.
Egress pin order            ``sequencer_pin_order.csv`` of f125469 equals the table of
                            section 10 row by row, and ``check-pin-order`` passed on the
                            final DEF of f125469.
Supply straps               The M8 and M9 stripes of VDD and VSS in the two final DEFs are
                            the same, and the supply pins of ``sequencer.lef`` give the
                            table of section 7.
Scan ports and chains       The 16 chains and their ports are the same, with the lengths
                            and polarity of section 6 without the ECO stages of chain 7,
                            and with the 217 ring flops and lockup latch at the head of
                            chain 0. The chains were stitched afresh, so the chain file
                            of release 1.0 does not apply. Of the 11,981 flops whose
                            names both chain files hold, 7,566 stay in their chain and
                            33 at their place.
Constraints                 ``constraints/sequencer_func.sdc``, ``sequencer_shift.sdc``
                            and the locked limits are unchanged since 7aff228. The
                            hand-off SDC is written from them on the new tree, so the
                            register that it names as the reference of the port delays
                            is the one nearest the new mean arrival.
==========================  ===============================================================

12. Release 1.2
===============

Release 1.2 keeps the RTL, the constraints and the locked limits of release
1.1 and changes the layout (specification, section 14). Each macro clock is set
on its own free-running branch to arrive 12 ps before the mean arrival of the
registers that feed and capture the macro, the floorplan places the read-pair
stations, and 1,030 spare cells are added for later changes in metal. The
size targets are corrected from release 1.1's measurement. Release 1.1
figures come from run ``record-4`` and the views of f125469, and release 1.2
figures from run ``record-5`` and the views of f6ff93e. The figures for chip
integration are given in the following table.

==========================================  ==================  ==================  ======================================
Figure                                      Release 1.1         Release 1.2         Source
==========================================  ==================  ==================  ======================================
Placed cells, spares included               107,849             109,071             ``placed_cells``
Spare cells                                 none                1,030               ``sequencer_spares.csv``
Workload power at TT (mW)                   91.3                91.2                ``power/total``
Standard cells (mW)                         23.9                23.7                ``power_mw`` less ``macro_power_mw``
Spare cells (mW)                            none                0.108               per-instance power, check ``power``
Static drop, VDD and VSS                    1.44%, 1.26%        1.44%, 1.26%        ``ir/drop/VDD``, ``ir/drop/VSS``
``clk`` insertion, SS/TT/FF (ns)            0.364/0.276/0.228   0.348/0.262/0.214   ``clock_arrival_clk_func_*_ns``
``clk`` port skew, SS/TT/FF (ps)            28.4/23.8/25.3      18.4/12.4/11.1      ``clocks/port_skew/func/*/clk``
``ring_clk`` insertion, SS/TT/FF (ns)       0.128/0.097/0.079   0.120/0.091/0.076   ``clock_arrival_ring_clk_func_*_ns``
``ring_clk`` port skew, SS/TT/FF (ps)       2.9/2.3/2.4         1.6/1.5/2.1         ``clocks/port_skew/func/*/ring_clk``
Clock skew (ps)                             46.7                37.4                ``clock_skew_ns``
Macro clock against its registers, SS (ps)  -180.3 to +24.9     -18.3 to -0.2       ``check-macro-clock``
Setup and hold, worst (ns)                  +0.040, +0.010      +0.071, +0.010      ``setup_slack_ns``, ``hold_slack_ns``
``clk`` min. period, slow/typ/fast (ps)     1149.4/839.1/727.9  1112.9/794.5/681.5  ``sequencer_<corner>.lib``
``clk`` clock-tree paths, slow (ps)         165.2 to 377.6      300.4 to 358.5      ``sequencer_slow.lib`` (section 8)
``ring_clk`` clock-tree paths, slow (ps)    104.5 to 118.2      95.4 to 108.1       ``sequencer_slow.lib`` (section 8)
``ring_clk`` lag, copy to copy (ps)         about 103           about 91            ``sequencer_fast.lib`` (section 4)
Clock gates (ICGx1)                         529                 529                 hand-off netlist
==========================================  ==================  ==================  ======================================

The macros now sit on the tree at the level of their registers instead of up
to 180 ps ahead of them. The earliest ``clk`` sink is now an ingress
register, and the clock-tree-path arcs of ``clk`` lie 58 ps apart instead of
212 ps (section 8). The insertion delay of ``clk`` fell by 16 ps at SS and
its port skew by a third or more at each corner, so the chip's tree must be
balanced to the new figures of section 4. The ring's hold window narrowed by
about 12 ps, so the copies must stand closer on ``ring_clk`` than release 1.1
allowed. The minimum periods fell by 36.5 ps to 46.4 ps. Power and drop
are unchanged within 0.2 mW and 0.01% of the supply. ``check-macro-clock``
measured release 1.2 in ``make signoff`` after the command in run
``record-5``, and release 1.1 on the final layout of f125469 with its
extracted parasitics.

The spares stand in 103 groups on a grid of 21.06 by 20.52 um over the
standard-cell area, clear of the macro halos and the notch. Each group holds
one TIELOx1, two INVx1, two NAND2x1, one NOR2x1, one AOI21x1, one OAI22x1,
one BUFx6f and one DFFHQNx1, all with names that begin with ``spare_``. The
1,030 spares are 0.94% of the placed cells and take 112.6 um2, 0.66% of the
17,177.7 um2 of standard cells (figure ``cell_area_um2``). All are FIXED in
the final DEF. The inputs of a group, the flop's D included, are tied low
through the group's TIELOx1, and every output is open. In the workload of run
``record-5`` the spares draw 0.108 mW, the sum over the ``spare_*`` instances
of the power check's per-instance power. Of this, 1.1 uW is leakage and
107.0 uW is the internal power of the 103 flops, whose clock pins toggle with
``clk``. The power of the tree's buffers that drive those pins is not
separated from the tree's.

``make views`` writes the list of spares as ``sequencer_spares.csv``, one row
a spare with its instance, cell, placement origin x and y in um and
orientation, for the scripts of a change in metal. Every spare flop has its
clock pin on a leaf net of the ``clk`` tree (``spare_41_9`` on
``clknet_leaf_180_clk``, for example), so it is a sink of the block's tree
and is already clocked where it stands. A change in metal rewires only the
flop's D and QN, and the clock pin stays on its leaf net, so the tree and the
insertion delays of section 4 are not disturbed. A spare flop has no scan
input, so a flop used in such a change joins a chain through a multiplexer of
spare gates that the change builds in front of it, as an ECO stage of the
chain file (section 6). The chain file and the tester's expected values then
change.

Release 1.3 uses 142 of the 1,030 spares in metal (specification, section
15.3): 37 INVx1, 28 NAND2x1, 15 NOR2x1, 17 AOI21x1, 8 OAI22x1, 29 BUFx6f
and 8 DFFHQNx1, and no TIELOx1. The eight flops take the names of the
ALERT_SEEN registers (``u_csr.alert_seen[p]$_SDFF_PP0_``) and keep their
place and clock net. The 888 spares left, the 103 TIELOx1 included, are
listed in ``sequencer_spares.csv`` of the ECO's views, from which the next
change in metal starts.

What stays as in release 1.1, and how each was compared, is given in the
following table.

==========================  ===============================================================
Item                        Comparison
==========================  ===============================================================
Function                    ``git diff`` of ``rtl/`` between 488e11b and f6ff93e is empty,
                            and runs ``record-4`` and ``record-5`` read the same
                            synthesized netlist (same SHA-256).
Outline                     The final DEFs of f125469 and f6ff93e have the same DIEAREA.
                            ``sequencer.lef`` of f6ff93e has the size 393.12 by 196.56 um
                            and no obstruction in the notch on any layer.
Pins                        The PINS sections of the two final DEFs are equal line by
                            line (1,001 pins, their nets, directions, layers, shapes and
                            positions). The sides, layers, pitches and spans of section
                            3, the port spans and the ring order read from
                            ``sequencer.lef`` of f6ff93e are those read from release
                            1.1's.
Egress pin order            ``sequencer_pin_order.csv`` of f6ff93e equals that of f125469
                            byte for byte and the table of section 10 row by row, and
                            ``check-pin-order`` passed on the final DEF of f6ff93e in
                            run ``record-5``.
Supply straps               The 202 M8 and M9 stripes of VDD and VSS in the two final DEFs
                            are the same, and the supply pins of ``sequencer.lef`` of
                            f6ff93e give the table of section 7.
                            ``signoff/power_sources.toml`` is unchanged since 488e11b.
Scan ports and chains       The scan pins are among the equal PINS sections. The 16
                            chains keep the lengths and polarity of section 6 without the
                            ECO stages of chain 7, and the 217 ring flops and lockup latch
                            at the head of chain 0. Both chain files hold the same
                            22,968 flops, but the chains were stitched afresh on the new
                            placement, so the chain file of release 1.1 does not apply.
                            Of those flops, 13,058 stay in their chain and 67 at their
                            place.
Constraints                 ``git diff`` of ``constraints/`` between 488e11b and f6ff93e is
                            empty, and the locked limits are unchanged. The goal of
                            synthesized cells in the sign-off configuration rose from
                            80,000 to 93,000. The hand-off SDC, written from the
                            constraints on the new tree, names another register as the
                            reference of the core port delays
                            (``u_sorter.cells[21].u_cell.temp_entry[3]``, before
                            ``u_sorter.cells[30].u_cell.own_entry[10]``).
==========================  ===============================================================

13. Release 1.3
===============

Release 1.3 changes the layout of release 1.2 (final DEF beginning
354338305a36aa28) in metal alone (specification, section 15). It adds the
register ALERT_SEEN at 0x0009, which keeps each port's alert until the host
clears it, and drives ``ring_alert`` from the OR of ALERT_PORTS and
ALERT_SEEN. Figures of this section come from the ECO build of run
``eco-build-1`` and its views unless another run is named. What changes for
chip integration is given in the following table.

==========================  =================================================================
Item                        Release 1.3 against release 1.2
==========================  =================================================================
Pins, outline, supply       unchanged
Abstract (LEF)              written again, with the same size and pins
Masks                       M1 to M5 and V1 to V4 change, all others are kept
Registers                   ALERT_SEEN (0x0009, W1C) added
``ring_alert``              OR of ALERT_PORTS and ALERT_SEEN (of ALERT_PORTS alone before)
Scan chains                 chain 7 holds 8 ECO stages more, new chain file
Spare cells                 142 used, 888 left
Hand-off views              Liberty, SDC, netlist, SPEF and GDS written from the ECO layout
==========================  =================================================================

The host side changes with the pin. ``ring_alert`` now rises for every alert,
however short, and stays high until the host has cleared every bit of
ALERT_SEEN and no alert is present (*Sequencer interfaces*, sections 1 and
5.2). A host that took the pin as a live level and waited for it to fall
must now clear ALERT_SEEN. It reads the register of each copy whose pin is
high (of every copy where the pins are ORed), acts on the ports whose bits
are set, and writes back the value read.
A bit read as 1 is then cleared, and a later alert of its port that ended
before the clear is merged into the one read. A bit read as 0 is left as it
is, so nothing is lost there. The host should not write back a read taken
just as it stops or slows the copy's core clock (section 4), because such a
read can carry an earlier read's value and its write-back can clear a bit
that the host has not seen. A core reset clears ALERT_SEEN, and a ring reset
alone leaves it.

The tester takes the new chain file (section 6) and generates its patterns
and expected values again, because chain 7 is 8 stages longer. The scan
ports and the other fifteen chains are unchanged. The Liberty models, the
hand-off SDC, the netlist and the SPEF are written again by ``make views``
from the ECO layout, and the chip must take them again. The eight flops
of the change were sinks of the ``clk`` tree in release 1.2 already, and the
tree is unchanged. Release 1.3 was not signed off, and release 1.4 takes its
place (section 14).

What stays as in release 1.2, and how each was compared, is given in the
following table.

==========================  ===============================================================
Item                        Comparison
==========================  ===============================================================
Function                    ``git diff`` of ``rtl/`` and ``constraints/`` from release
                            1.2 (261384c) is empty. The change is the patch
                            ``eco/rtl.patch``, which touches ``seq_csr.sv`` alone.
Outline                     The base's and the ECO's final DEFs of run ``eco-build-1``
                            have the same DIEAREA.
Pins                        The PINS sections of the two final DEFs are equal line by
                            line (1,001 pins).
Supply straps               The SPECIALNETS sections of the two final DEFs are equal.
Placement                   The COMPONENTS sections of the two final DEFs hold the same
                            1,192,871 cells with the same masters, places and
                            orientations. Only the eight spare flops of the change carry
                            new names.
Abstract                    ``sequencer.lef`` is written from the ECO layout. Its size
                            and pins follow from the equal DIEAREA and PINS. Its
                            obstructions, which follow the layout's shapes, were not
                            compared with those of release 1.2.
Scan chains                 Chains 0 to 6 and 8 to 15 of the chain view equal those of
                            the rebuilt base's chain file, entry for entry.
==========================  ===============================================================

Sign-off's frozen check holds the base layers, the placement, the clock tree,
the pins, the pin order, the outline and the layers M6 to M9 and V5 to V9 of
the ECO layout to release 1.2. It passed in run ``record-6``
(``runs/eco_1.3.rst``).

14. Release 1.4
===============

Release 1.4 holds ALERT_SEEN in the RTL and mends two faults of the ingress
ports (*Design review*, section 8). It is a new layout by release 1.2's flow,
not a change in metal on release 1.3. What changes for chip integration is
given in the following table, against release 1.3.

==========================  =================================================================
Item                        Release 1.4 against release 1.3
==========================  =================================================================
Pins, outline, supply       unchanged (DIEAREA, PINS and SPECIALNETS equal to release 1.2's)
Egress pin order            unchanged (``check-pin-order`` in run ``record-7``)
``in<p>_tready``            also low in the cycle before an invalid chip-time copy
Drop counters               a malformed message to a masked or full session counts
                            DROP_MALFORMED; DROP_MASKED and DROP_NO_SLOT count after the
                            message's last beat
Registers                   unchanged map; 28 registers more inside than release 1.2
Scan chains                 16 chains of 1,437 and 1,438 stages, new chain file, no ECO
                            stage
Spare cells                 1,030, all free, new places (``sequencer_spares.csv``)
Clocks and timing           sections 4 and 8 (``record-7``): ``clk`` insertion 0.375 ns at
                            SS against 0.348, clock skew 54.4 ps against 37.4
Hand-off views              every view written again from the new layout
==========================  =================================================================

An ingress MAC sees ``tready`` fall one cycle earlier around a spell of
invalid chip time, and no other change of the port protocol. A host that
counts drops sees a malformed message to a masked or full session as
malformed. The tester takes the new chain file and generates its patterns
again, since every chain is reordered. The chip takes the new Liberty
models, SDC, netlist, SPEF and GDS, and balances ``clk`` to the new insertion
delay.


15. Release 1.5
===============

Release 1.5 mends the order of keys beside saturated keys and the hold of a
capped session's next head while the walker refills it (*Design review*,
section 9). It is a new layout by the same flow. What changes for chip
integration is given in the following table, against release 1.4.

==========================  =================================================================
Item                        Release 1.5 against release 1.4
==========================  =================================================================
Pins, outline, supply       unchanged (DIEAREA, PINS and SPECIALNETS equal to release 1.4's)
Egress pin order            unchanged (``check-pin-order`` in run ``record-8``)
Key order                   exact except between two keys older than 2^24 ticks, while time
                            advances by less than 2^23 ticks a cycle
AGE_SATURATED               counts keys older than 2^24 ticks (age 3 of 2^23-tick steps)
Rate caps                   a refill in flight at the hold decision counts, so a capped
                            session with enough tokens is not held for a slot
Registers                   unchanged map and count
Scan chains                 16 chains of 1,437 and 1,438 stages, new chain file
Spare cells                 1,030, all free, new places (``sequencer_spares.csv``)
Clocks and timing           sections 4 and 8 (``record-8``): ``clk`` insertion 0.345 ns at
                            SS against 0.375, clock skew 37.0 ps against 54.4
Hand-off views              every view written again from the new layout
==========================  =================================================================

A host that reads AGE_SATURATED sees far fewer counts, since a key now
saturates after 2^24 ticks instead of about 2^22. The tester takes the new
chain file, and the chip takes the new Liberty models, SDC, netlist, SPEF and
GDS, and balances ``clk`` to the new insertion delay.

16. Release 1.6
===============

Release 1.6 counts an age boundary that chip time crosses while
``time_in_valid`` is low (*Design review*, section 10). It is a new layout by
the same flow. What changes for chip integration is given in the following
table, against release 1.5.

==========================  =================================================================
Item                        Release 1.6 against release 1.5
==========================  =================================================================
Pins, outline, supply       unchanged (DIEAREA, PINS and SPECIALNETS equal to release 1.5's)
Egress pin order            unchanged (``check-pin-order`` in run ``release-1.6``)
Key order                   exact while every step from one valid time to the next is below
                            2^23 ticks, however many cycles without valid time lie between
Registers                   16 added at the port stages of the chip-time tree and the 8 of
                            ``stamp_valid`` removed, 23,004 scan flops in all
Scan chains                 16 chains of 1,437 and 1,438 stages, new chain file
Spare cells                 1,030, all free, new places (``sequencer_spares.csv``)
Clocks and timing           sections 4 and 8 (``release-1.6``): ``clk`` insertion 0.349 ns at
                            SS against 0.345, clock skew 38.1 ps against 37.0
Macro clocks                8 of 24 arrive 25.4 to 37.6 ps before their registers' mean at SS,
                            against 25 ps (``check-macro-clock``, open); timing passes
Hand-off views              every view written again from the new layout
==========================  =================================================================

The chip's source of chip time may hold ``time_in_valid`` low for any number
of cycles. The tester takes the new chain file, and the chip takes the new
Liberty models, SDC, netlist, SPEF and GDS, and balances ``clk`` to the new
insertion delay.
