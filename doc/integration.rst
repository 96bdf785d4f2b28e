.. -----------------------------------------------------------------------------
.. integration.rst: notes for chip integration of the sequencer
.. -----------------------------------------------------------------------------

=========================
Sequencer integration
=========================

1. Placement in the chip
========================

The sequencer is a flat hard block with an L-shaped outline. The north-east
corner of its bounding box, 35% of the width by 45% of the height, is left
for the egress MAC, which sits against the notch's two inner walls. The
ingress MACs sit along the south edge in port order, and chip time, the
control ring and scan enter on the west edge. Four sequencers are placed on
the ASIC, one per matching-engine partition.

2. Clocks and resets
====================

``clk`` (850 MHz) and ``ring_clk`` (100 MHz) are asynchronous. Port budgets
count from the mean clock arrival at the block's port registers, so the
chip's clock tree must deliver ``clk`` to the block pin with the latency that
the chip balances its own registers to. ``rst_n`` and ``ring_rst_n`` are
asynchronous and low active. Each is sampled by a two-flop synchronizer
inside the block, so its clock must run while it is low, and a reset pulse
must last at least three cycles of its clock. ``clk`` must also run while the
host addresses the block on the ring, because a stopped core clock is not
seen by the ring node (``doc/interface.rst``, section 5.1).

A core reset ends an egress frame in progress without ``eg_tlast``. The
egress MAC must be reset with ``rst_n``, or must discard a frame that its
reset cut short. After every core reset, power-up included, each ingress port
drops its input up to and including the first ``tlast``, so an ingress MAC
that knows it starts at a message boundary may send one short message of its
own (two beats) to open the port.

3. Chip time
============

The chip-time bus enters on the west edge and leaves on the notch's west
wall exactly 4 cycles later, for the egress MAC. Every sequencer must receive
chip time with the same latency, so that arrival times compare across the
four sequencers' egress streams.

4. Control ring
===============

The ring passes through the four sequencers in a daisy chain. A frame for
the n-th node after the host carries HOP = n - 1. Each node adds 4 cycles of
``ring_clk``. ``ring_alert`` of the four blocks can be ORed by the host.

5. Egress pin order
===================

The egress pins stand on the notch's south wall, from west to east, starting
2 um east of the inner corner, and the forwarded chip time stands on the
notch's west wall, from south to north, level with ``time_in`` on the west
edge. The order is part of the hand-off to the egress MAC and is fixed at RTL
freeze. Every pin sits on a routing track, 0.48 um from the next, with its
centre 0.142 um inside the wall (a gap of 0.1 um from the wall and half the
pin's length of 0.084 um). The south wall's pins are on M5 and the west
wall's on M4. The floorplan script (``flow/floorplan.tcl``) shares the south
wall's length, less 2 um at each end, among the 178 egress pins in whole
tracks and caps the pitch at 0.48 um, which the frozen outline of
``flow/flow.mk`` reaches. The forwarded time takes the pitch of ``time_in``.

The pin centres with the frozen outline (393.12 by 196.56 um, inner corner at
255.96, 108.00 um) are given in the following table, in block coordinates.

==========================================  =====  =================  ================
Pins, in order                              Layer  First centre (um)  Last centre (um)
==========================================  =====  =================  ================
``eg_tdata[0]`` to ``eg_tdata[127]``        M5     257.964, 107.858   318.924, 107.858
``eg_tkeep[0]`` to ``eg_tkeep[15]``         M5     319.404, 107.858   326.604, 107.858
``eg_tuser[0]`` to ``eg_tuser[30]``         M5     327.084, 107.858   341.484, 107.858
``eg_tlast``, ``eg_tvalid``, ``eg_tready``  M5     341.964, 107.858   342.924, 107.858
``time_out[0]`` to ``time_out[63]``         M4     255.818, 112.188   255.818, 142.428
``time_out_valid``                          M4     255.818, 142.908   255.818, 142.908
==========================================  =====  =================  ================

The table was read from the floorplan's DEF and from the routed layout's,
which agree.

6. Power
========

The supply pins are the M9 straps of VDD and VSS. Signals use M1 to M7, so
the chip may route over the block on M8 and M9 only where it leaves the
block's straps clear. The static drop inside the block is at most 3% of the
supply with 3 mW for each payload macro and 0.8 mW for each meta macro; the
chip's own drop comes on top and must be budgeted separately.
