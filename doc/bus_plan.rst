.. -----------------------------------------------------------------------------
.. bus_plan.rst: stations, layers and repeater spacing of the long buses
.. -----------------------------------------------------------------------------

====================
Nagpuri-SEQ bus plan
====================

1. Design
=========

Four buses of the sequencer cross a large part of the die. The read path
gathers 128 bits from the eight payload banks and carries them round the
corner of the L to the egress FIFO. The chip-time tree takes 24 bits of chip
time from the west edge to the eight stampers along the south edge, through
the same number of registers to each. The feedthrough carries the 64-bit chip
time and its valid from the west edge to the notch's west wall in exactly 4
cycles. The ingress-to-bank path takes each port's beats from its pins on the
south edge through its write buffer into its two payload macros.

Each bus is pipelined through stations. A station is a group of registers
that the floorplan fixes in a planned box before placement, so that the
placer builds the logic and repeaters of each stage between two known places.
A stage runs from one station, or from pins, macros or registers that the
placer puts, to the next, in one cycle of ``clk``.

The buses are given in the following table.

===============  ================================  ======================================  =================================
Bus              Bits                              Stations                                Registers from source to end
===============  ================================  ======================================  =================================
Read path        128 data                          read_pair_0 to 3, read_out              capture, pair, output (P+3 to P+5)
Chip-time tree   24 time and a valid               time_input, time_west,                  4 from pin to stamper
                                                   time_south_0 to 3, stamp_0 to 7
Feedthrough      64 time and a valid               time_input, feed_0, feed_1, feed_out    4 from pin to pin
Ingress to bank  64 data, 8 keep, 4 user and last  port_0 to 7                             port register, write buffer
===============  ================================  ======================================  =================================

The read path's tag (last, keep and user) travels in a delay line of the read
path beside the data and joins it at read_out. Its registers are placed by
the placer and are not part of this plan.

2. Stations
===========

The boxes follow from the frozen outline of 393.12 by 196.56 um, with W the
die width, m the core margin of 1.08 um and h the macro halo of 1.5 um. The
south band runs from m + 1.5 um up to the halo under the even-word macros,
which is y = 2.58 to 11.46 um. Within its box a station's registers are spread
evenly, row by row, and the rows spread over the box's height. The stations of
chip time stand level with the time pins instead: bit b lies at the height of
pin b and the valid bit at the height of its pin, so that the feedthrough runs
straight at the pins' pitch of 0.48 um. The stations are given in the
following table.

==============  =================================================  ===========================================================================
Station         Registers                                          Box
==============  =================================================  ===========================================================================
time_input      ``u_time_dist.input_*``                            6 um wide at the west core edge, level with the 65 time pins
time_west       ``u_time_dist.west_*``                             12 um wide at the west core edge, south band
time_south_n    ``u_time_dist.south_time[n]``, ``south_valid[n]``  12 um wide, centered at x = (2n + 1) W/8, south band
                and ``south_ready[n]``
stamp_p         ``u_time_dist.stamp_time``, ``stamp_valid`` and    12 um wide, centered on port p's eighth of the south edge, south band
                ``stamp_strobe`` of port p
feed_0, feed_1  ``u_time_dist.feed_time[k]``, ``feed_valid[k]``    12 um wide from x = 0.22W and 0.43W, level with the time pins
feed_out        ``u_time_dist.time_out*``                          6 um wide against the notch's west wall, level with the time pins
read_pair_n     ``u_read_path.g_pair_stage[n].station``            pair n's channel less the halos, top 28 um of the odd-word macros
                                                                   (planned; placed by the placer in release 1.1, section 9)
read_out        ``u_read_path.out_*``                              38 by 14 um, 2 um east of the inner corner and 1 um under the notch
port_p          ``g_port[p].u_ingress.beat_data``, ``beat_keep``,  port p's eighth of the south edge, rows 1 to 4 of the core
                ``beat_user`` and ``beat_last``
==============  =================================================  ===========================================================================

Synthesis flattens the stampers' outputs, which are unpacked arrays, into
vectors with port 7 first. Port p's time bit b is therefore
``stamp_time[24 (7 - p) + b]``, and its valid and strobe are
``stamp_valid[7 - p]`` and ``stamp_strobe[7 - p]``. Each port's
``beat_valid`` register takes ``tvalid`` through the ``tready`` gate, has no
pin at its input and is placed by the placer, so it is not part of its port
station.

The other ends of the stages are placed by the placer: the bank capture
registers (``g_port[p].u_bank.rd_data*``, with their valid), the write buffers
(``g_port[p].u_ingress.g_row[n].row``) and the egress FIFO (the registers of
``u_egress``). The remaining ends are the payload macros and the top-level
pins. A register lies in its box when its cell lies inside the box grown by
1 um, which covers the snap of the spread to rows and sites and the move of a
register off a taken site to the nearest free one.

3. Layers, repeaters and slack
==============================

Signals route on M2 to M7 and reach the cell pins on M1, where M1 and M2 also
carry the cells' supply rails. M8 and M9 carry power. The layers of a stage
are those that the routed wires of its nets use.

A hop is the distance between two consecutive cells of a stage (registers,
repeaters or logic gates), measured from a net's driver pin to a sink pin of
the stage as the sum of the horizontal and vertical distances. The planned
largest hop is 150 um on every bus. On the platform's layer resistance and
capacitance, a wire of that length costs 16 ps on M7 and 33 ps on M4
(0.38 rcL²), less than 3% of the period. A longer wire must be split by a
repeater.

The slack of a stage is the worst setup slack at its inputs (the D pins of its
second end's registers, the macro inputs or the output pins), as sign-off
timed them in mode ``func`` at the slow corner (SS). It is read from the
sign-off run's per-endpoint table (``timing/func/SS/sta.tsv``), which keeps
for each input and path group the slack of the worst path and where that path
starts. No timing is run for this plan. Paths from other input pins (the reset
pins, which have their own budgets) are left out. The column Exact is yes when
the worst path starts at the stage's first end, so that the figure is the
stage's own. It is no when the worst path starts elsewhere, and then the
stage's own paths have at least that slack. On the measured layout such paths
start at the core reset synchronizer (valid bits of the time stations), at a
bank's read flag (capture enables), at the scheduler's bank read valids and
the write selects (macro inputs), or at pair station 0 (the output register
that the four pairs share).

In the tables, Count is the number of registers, macros or pins of the
stage's second end, and Box its planned box as x0, y0, x1, y1 in um, or
placed, macros or pins. Plan is the planned largest hop and Span the measured
one. The measured figures are of the layout and sign-off run given in
section 8.

4. Read path
============

The stages of the read path, from the banks to the egress, are given in the following table.

===========  ===========  =====  =============================  ======  =========  =========  ==========  =====
From         To           Count  Box (um)                       Layers  Plan (um)  Span (um)  Slack (ns)  Exact
===========  ===========  =====  =============================  ======  =========  =========  ==========  =====
banks_0_1    capture_0_1  258    placed                         M1-M7   150        33.3       0.843       yes
banks_2_3    capture_2_3  258    placed                         M1-M7   150        31.6       0.835       yes
banks_4_5    capture_4_5  258    placed                         M1-M7   150        27.6       0.845       yes
banks_6_7    capture_6_7  258    placed                         M1-M6   150        28.5       0.868       yes
capture_0_1  read_pair_0  128    20.81, 72.32, 25.82, 100.32    M1-M7   150        92.0       0.704       yes
capture_2_3  read_pair_1  128    65.20, 72.32, 70.21, 100.32    M1-M7   150        60.4       0.522       yes
capture_4_5  read_pair_2  128    109.70, 72.32, 114.71, 100.32  M1-M7   150        62.4       0.576       yes
capture_6_7  read_pair_3  128    154.08, 72.32, 159.10, 100.32  M1-M7   150        78.8       0.617       yes
read_pair_0  read_out     177    257.96, 91.92, 295.96, 105.92  M1-M7   150        125.9      0.614       yes
read_pair_1  read_out     177    257.96, 91.92, 295.96, 105.92  M1-M7   150        125.9      0.614       no
read_pair_2  read_out     177    257.96, 91.92, 295.96, 105.92  M1-M7   150        125.9      0.614       no
read_pair_3  read_out     177    257.96, 91.92, 295.96, 105.92  M1-M7   150        125.9      0.614       no
read_out     egress       2154   placed                         M1-M7   150        72.5       0.691       yes
===========  ===========  =====  =============================  ======  =========  =========  ==========  =====

5. Chip-time tree
=================

The stages of the chip-time tree are given in the following table.

============  ============  =====  ===========================  ======  =========  =========  ==========  =====
From          To            Count  Box (um)                     Layers  Plan (um)  Span (um)  Slack (ns)  Exact
============  ============  =====  ===========================  ======  =========  =========  ==========  =====
time_in       time_input    65     1.08, 112.18, 7.08, 143.88   M1-M4   150        2.5        0.227       yes
time_input    time_west     25     1.08, 2.58, 13.08, 11.46     M1-M7   150        114.5      0.433       no
time_west     time_south_0  26     43.14, 2.58, 55.14, 11.46    M1-M7   150        42.9       0.378       no
time_west     time_south_1  26     141.42, 2.58, 153.42, 11.46  M1-M7   150        114.8      0.359       no
time_west     time_south_2  26     239.70, 2.58, 251.70, 11.46  M1-M7   150        114.8      0.307       no
time_west     time_south_3  26     337.98, 2.58, 349.98, 11.46  M1-M7   150        121.5      0.225       no
time_south_0  stamp_0       25     18.57, 2.58, 30.57, 11.46    M1-M7   150        34.5       0.551       no
time_south_0  stamp_1       25     67.71, 2.58, 79.71, 11.46    M1-M7   150        25.3       0.571       no
time_south_1  stamp_2       25     116.85, 2.58, 128.85, 11.46  M1-M7   150        30.3       0.433       no
time_south_1  stamp_3       25     165.99, 2.58, 177.99, 11.46  M1-M7   150        28.0       0.555       no
time_south_2  stamp_4       25     215.13, 2.58, 227.13, 11.46  M1-M6   150        27.4       0.579       no
time_south_2  stamp_5       25     264.27, 2.58, 276.27, 11.46  M1-M6   150        27.1       0.615       no
time_south_3  stamp_6       25     313.41, 2.58, 325.41, 11.46  M1-M6   150        26.4       0.478       no
time_south_3  stamp_7       25     362.55, 2.58, 374.55, 11.46  M1-M6   150        29.1       0.472       no
============  ============  =====  ===========================  ======  =========  =========  ==========  =====

6. Feedthrough
==============

The stages of the chip-time feedthrough to the egress are given in the following table.

==========  ========  =====  ==============================  ======  =========  =========  ==========  =====
From        To        Count  Box (um)                        Layers  Plan (um)  Span (um)  Slack (ns)  Exact
==========  ========  =====  ==============================  ======  =========  =========  ==========  =====
time_input  feed_0    65     86.49, 112.18, 98.49, 143.88    M1-M7   150        83.4       0.522       no
feed_0      feed_1    65     169.04, 112.18, 181.04, 143.88  M1-M7   150        81.6       0.597       no
feed_1      feed_out  65     248.88, 112.18, 254.88, 143.88  M1-M7   150        84.6       0.589       no
feed_out    time_out  65     pins                            M1-M5   150        1.6        0.585       yes
==========  ========  =====  ==============================  ======  =========  =========  ==========  =====

7. Ingress to bank
==================

The stages from the ingress pins to the banks are given in the following table.

========  ========  =====  ==========================  ======  =========  =========  ==========  =====
From      To        Count  Box (um)                    Layers  Plan (um)  Span (um)  Slack (ns)  Exact
========  ========  =====  ==========================  ======  =========  =========  ==========  =====
in_0      port_0    77     0.00, 1.35, 49.14, 2.43     M1-M5   150        4.7        0.162       yes
in_1      port_1    77     49.14, 1.35, 98.28, 2.43    M1-M5   150        3.7        0.173       yes
in_2      port_2    77     98.28, 1.35, 147.42, 2.43   M1-M5   150        3.2        0.235       yes
in_3      port_3    77     147.42, 1.35, 196.56, 2.43  M1-M5   150        2.9        0.264       yes
in_4      port_4    77     196.56, 1.35, 245.70, 2.43  M1-M5   150        2.9        0.292       yes
in_5      port_5    77     245.70, 1.35, 294.84, 2.43  M1-M5   150        2.0        0.250       yes
in_6      port_6    77     294.84, 1.35, 343.98, 2.43  M1-M5   150        2.4        0.304       yes
in_7      port_7    77     343.98, 1.35, 393.12, 2.43  M1-M5   150        2.3        0.301       yes
port_0    buffer_0  432    placed                      M1-M7   150        103.7      0.206       yes
port_1    buffer_1  432    placed                      M1-M7   150        116.4      0.217       yes
port_2    buffer_2  432    placed                      M1-M7   150        118.0      0.343       yes
port_3    buffer_3  432    placed                      M1-M7   150        115.7      0.379       yes
port_4    buffer_4  432    placed                      M1-M7   150        103.4      0.411       yes
port_5    buffer_5  432    placed                      M1-M7   150        38.9       0.580       yes
port_6    buffer_6  432    placed                      M1-M7   150        34.3       0.656       yes
port_7    buffer_7  432    placed                      M1-M7   150        35.7       0.655       yes
buffer_0  bank_0    2      macros                      M1-M7   150        87.5       0.409       no
buffer_1  bank_1    2      macros                      M1-M7   150        106.5      0.408       no
buffer_2  bank_2    2      macros                      M1-M7   150        83.0       0.458       no
buffer_3  bank_3    2      macros                      M1-M7   150        129.2      0.414       no
buffer_4  bank_4    2      macros                      M1-M7   150        130.5      0.310       no
buffer_5  bank_5    2      macros                      M1-M7   150        148.1      0.392       no
buffer_6  bank_6    2      macros                      M1-M7   150        149.9      0.457       no
buffer_7  bank_7    2      macros                      M1-M7   150        146.9      0.291       no
========  ========  =====  ==========================  ======  =========  =========  ==========  =====

8. Measured figures and their check
===================================

The boxes in sections 4 to 7 are those of the frozen outline. The measured
figures (counts, layers, spans, slacks and Exact) are of the routed layout of
release 1.6 (run ``layout-16a`` of ``runs/runs.csv``, DEF SHA-256
f4239c011467a891...), and of sign-off's timing of that DEF (run
``slack-16a``, the slack and electrical checks alone), printed by ``make
check-bus-plan BUS_PLAN_PRINT=--print``. The tables are renewed from each new layout and its
sign-off run, and ``make signoff`` holds them to its own run on a rebuilt
layout.

The figures are held to the layout by ``make check-bus-plan``, which reads
the routed DEF (``BUS_PLAN_LAYOUT``, by default ``build/flow/final``) in
OpenROAD, and the timing of a sign-off run from its output folder
(``BUS_PLAN_SIGNOFF``, by default ``build/signoff/full``, where ``make
signoff`` writes). A stage's nets and cells are those on paths from the
outputs of its first end to the data inputs of its second end, stopping at
registers and macros. The check fails, with a line that says why, when:

* a register of a station lies outside its row's box grown by 1 um, the box
  is not the floorplan's for the outline, or an end has another count of
  members;
* a stage's nets use a layer that its row leaves out, or a net is unrouted;
* a stage's largest hop exceeds the planned 150 um, or its row's span by more
  than 0.1 um;
* a stage's slack is negative or more than 5 ps below its row, or Exact
  differs;
* a stage of the chip-time tree or the feedthrough, a port station or a pair
  station leaves a register of its second end without input from its first;
* the sign-off run timed another DEF than the one checked (its report keeps
  the DEF's digest), a file or report section is missing, or a line of these
  tables or of the reports cannot be parsed.

``make check-bus-plan BUS_PLAN_PRINT=--print`` prints the measured tables in
this format, with the planned hop taken from these tables, and the start and
place of each stage's worst path and longest hop. ``make
check-bus-plan-case`` runs the check on ``tests/cases/bus_plan_bad.rst``,
which holds these tables with a wrong layer list and a slack above the
measured one, and passes only when the check fails on both.

9. Deviations of the measured layout
====================================

The measured layout of release 1.6 keeps the plan. The four pair stations
stand in their boxes at the top of their channels, every stage hops at most
149.9 um (buffer_6 > bank_6), and every stage meets setup with at least
0.162 ns at the slow corner (in_0 > port_0). Each south station holds 26
registers with ``south_ready``, which takes ``input_valid`` from the input
station, so the stages from the west stage to the south stations hop up to
121.5 um.

Release 1.1 deviated in two ways, both mended in release 1.2. Its floorplan
placed the pair stations by the name of release 1.0's pair register, so the
placer put them, and one stage hopped 160.0 um (buffer_4 > bank_4, a repair
buffer to an address pin of port 4's odd-word macro). The floorplan now
stops on a station that matches no register.

Two earlier deviations were mended in the flow at commit af36340. The stamp
stations held none of their own registers, because the floorplan took
``stamp_time[p]`` as port p's while synthesis flattens the stampers' outputs
as given in section 2. Nine stages hopped up to 251 um, six of them on the
write path from a gate of a bank's macro wrapper to the macro's data pin. The
flow's design repair now splits every wire over 150 um
(``MAX_WIRE_LENGTH``).
