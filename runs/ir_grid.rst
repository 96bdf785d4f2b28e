.. -----------------------------------------------------------------------------
.. ir_grid.rst: static drop of the frozen grid and the grid by level
.. -----------------------------------------------------------------------------

==================================
Run record: static drop and grid
==================================

1. Runs
=======

The runs of this record are listed in the following table. Own analysis is
``flow/ir_map.tcl`` in OpenROAD (``make drop-map``), with sign-off's sheet and cut
resistances, sign-off's workload power of the frozen layout (its
``power/instances.tsv``) plus 0.58 mW for each payload macro, and the feed
points of ``scripts/power_sources.py``. Instances that a later netlist added
have no power there, so its figures are a few percent low.

================  ========  =================================================  ============  ============
Run               Commit    Layout and analysis                                VDD           VSS
================  ========  =================================================  ============  ============
signoff-final     7f9977e   frozen grid, sign-off, old macro power (154.8 mW)  14.47%        14.60%
ir-base           7f9977e   frozen grid, own analysis, locked macro power      10.28%        10.21%
ir-split-old      7f9977e   frozen grid, each level made ideal in turn         section 2     section 2
ir-v1             working   new grid, macro grids with M6, placed design       1.19%         1.26%
ir-v2             working   as ir-v1, M6 left to the core grid                 1.47%         1.30%
ir-v14            working   as ir-v2, core M5 to M7 at the frozen pitches      7.53%         3.60%
ir-v26            a10a942   final grid, routed design, own analysis            1.81%         1.68%
ir-split-new      a10a942   final grid, each level made ideal in turn          section 2     section 2
ir-grid           a10a942   final grid, sign-off ``--only power,ir``           1.72%         1.70%
================  ========  =================================================  ============  ============

``ir-grid`` gives 109.4 mW for the workload, 67.4 mW of it in the macros,
and ends ``FAIL ir`` only because the pending row of the drop was still in
place ("nothing fails under the pending row sequencer:ir: remove the row").
The row was removed after it.

2. Diagnosis
============

The frozen grid had M1 and M2 rails, 0.12 um M5 and 0.288 um M6 straps every
10.8 um, 0.544 um M7 and 1.6 um M8 and M9 straps every 21.6 um, and only
vias from the macros' M4 stripes to the core's M5 straps. Its worst point was
the metadata macros' supply (71.9 mV on VDD at the locked macro power), and
the worst cells sat at 6.6% in the bank channels. The drop map below runs
from 0 (dark blue) to 10% (red), with the macros outlined.

.. image:: ir_drop_before.png

The split of the worst drop by level is given in the following table. Each
column holds the drop at the point when the named levels' resistance is
made a thousand times smaller, so the drop that those levels carry is the
difference to the first row. Because the current then takes other paths, the
differences overlap and do not add up to the total.

====================  =============  ==============  =============  ==============
Levels made ideal     VDD, metadata  VDD, worst      VSS, metadata  VSS, worst
                      macro          cell            macro          cell
====================  =============  ==============  =============  ==============
none                  71.9 mV        46.5 mV         71.4 mV        55.1 mV
M9                    44.7           19.7            42.1           10.0
M8 and V8             60.6           35.4            60.5           35.7
M7 and V7             62.8           38.7            62.4           33.6
M6 and V6             50.9           27.5            49.9           34.1
M5 and V5             42.8           34.0            42.0           37.1
M4 and V4             55.0           46.9            54.6           53.5
M1 to M3, V1 to V3    65.2           34.1            64.9           35.2
====================  =============  ==============  =============  ==============

The worst cell on VDD was ``g_port[3].u_bank.u_even._449_`` in a bank channel
and on VSS the leaf clock buffer ``clkbuf_leaf_425_clk``. The metadata macro
draws 3.5 mA from 8 M4 stripes 14.6 um long. One or two of the 0.12 um M5
straps (3.9 ohm/um) crossed it, and the nearest M6 strap could lie 5 um away
along them, so M5 alone carried about 30 mV and the M4 stripes and their few
V4 cuts 17 mV. The thin M8 and M9 straps (0.401 ohm a square, 1.6 um every
21.6 um) spread each bump's current over a 43.2 um square and carried about
27 mV on M9 and 11 mV on M8. M6 added about 20 mV.

3. Fix
======

The grid was designed level by level from the currents of each load, with a
budget of 15 mV against the 21 mV of 3% (specification, section 11.1):

- M8 and M9: 1.8 um straps every 5.8 um, four times the metal of the frozen
  grid. They carry no signals.
- M7: 0.544 um straps every 10.8 um. M6 and M5 in the core: every 5.4 um.
- Macro grids: M5 straps of 0.216 um across every M4 stripe, every 1.44 um
  over the metadata macros and 2.88 um over the payload macros, with vias to
  every stripe and to the core's M6.
- No M2 rails. The M1 rails reach an M5 strap within 2.7 um, and M2 was
  short of horizontal tracks in the hub (``runs/route_overflow.rst``).
- The macro grids hold the core straps 0.3 um off each macro, so that the
  rows between a payload macro and the metadata macro above it reach a strap.

Three grid designs were judged at placement. ``ir-v1`` gave the metadata
macros their own M6 straps every 2.16 um, which took horizontal tracks over
the meta row, the only horizontal layer there. ``ir-v2`` left M6 to the core
grid at 1.47%. ``ir-v14`` kept the frozen pitches of M5 to M7 and reached
7.53%, because at 10.8 um some metadata macros, 6 um tall, had no M6 strap
across them. The core pitch of 5.4 um puts one M6 strap of each rail across
every metadata macro.

4. Result
=========

The split of the final grid's drop is given in the following table, in the
same form as in section 2 (run ``ir-split-new``, own analysis). The worst
point of the final grid is a filler at the top of the channel of pair 3,
where the M1 rails carry most of the drop.

====================  =============  ==============  =============  ==============
Levels made ideal     VDD, metadata  VDD, worst      VSS, metadata  VSS, worst
                      macro          point           macro          point
====================  =============  ==============  =============  ==============
none                  10.4 mV        12.7 mV         9.2 mV         11.7 mV
M9                    7.0            9.7             5.2            8.7
M8 and V8             6.6            9.4             4.8            9.4
M7 and V7             7.8            11.1            6.7            9.6
M6 and V6             5.5            10.6            4.9            10.5
M5 and V5             8.2            11.1            7.9            10.6
M4 and V4             7.5            12.2            7.2            11.4
M1 to M3, V1 to V3    10.3           4.7             8.7            4.4
====================  =============  ==============  =============  ==============

Sign-off's figures (``ir-grid``) are given in the following table against
those of the frozen grid at the old macro power.

=====================  ===============  ===============
Figure                 signoff-final    ir-grid
=====================  ===============  ===============
Drop, VDD              14.47%           1.72%
Drop, VSS              14.60%           1.70%
Worst point            metadata macros  macros' clock buffers in the channels
Power of the workload  154.8 mW         109.4 mW
=====================  ===============  ===============

The drop map of the final layout (run ``ir-v26``) below runs from 0 to 3%.

.. image:: ir_drop_after.png

The grid takes M5, M6 and M7 tracks. Global routing and timing of the same
layout are in ``runs/route_overflow.rst``.

The grid of this record had no M2 rails, and its V1 stacks on bare M1 broke
the deck's V1.S.3 in a later release try. The M1 and M2 rails are back since
2944843, and sign-off's drop on that layout (run ``record-2``) is 1.49% on
VDD and 1.32% on VSS, at the metadata macros of ports 1 and 0; the macros'
clock buffers in the channels fell to 7.6 and 7.9 mV. The whole sign-off of the closed
layout is ``runs/signoff_closure.rst``.

5. Not checked
==============

The split is a sensitivity, not an additive budget, and it was made with
OpenROAD's analysis and the frozen workload's power. Electromigration was
not judged: the kit's LEF has no current limits. The drop of a chip-level
grid above the block adds to these figures (``doc/integration.rst``).
