.. -----------------------------------------------------------------------------
.. route_overflow.rst: global route overflow at the notch and in the hub
.. -----------------------------------------------------------------------------

==================================
Run record: global route overflow
==================================

1. Before
=========

The frozen layout (run ``groute-before``, the layout of ``signoff-final`` at
7f9977e) left overflow after global routing, and detailed routing cleared it.
The global route's own lines were as follows.

.. code-block:: text

   [INFO GRT-9010] 316 gcell edges exceed the adjusted capacity by 322 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (180.1, 118.6) (182.4, 120.8) um: 110% of what detailed routing can fill
   [INFO GRT-9010] 241 gcell edges exceed the adjusted capacity by 242 tracks; all have free tracks.

The first line is the full route and the last the route after repair. The
adjusted capacity keeps 25% of each layer's tracks for detailed routing.
Most edges were horizontal, in the hub west of the notch's inner corner
(x 230 to 250 um, y 100 to 130 um).

2. Diagnosis
============

``scripts/congestion_map.py`` draws the overflowing gcells over the placement
with the units in colour, and names the nets through them. Of the 2,216 nets
through the corner's overflowing gcells, 2,130 stayed west of the notch, and
most joined the session table to top-level cells (``_NNNN_``) that synthesis
had left outside every unit's name. The hub's fence held those cells out, so
they piled up in the 9 um between the fence and the notch's west wall and
drew the table's wires across the fence's edge. Neither the egress pins at
0.48 um pitch nor the egress FIFO was among them: the egress and
forwarded-time buses made up fewer than 100 of those nets.

Once the corner was clear, the overflow moved under the sorter band, on about
1,300 nets from the configuration registers in the west corner to the session
table in the hub, and then to the foot of the hub, where the write buses of
ports 5 to 7 run west from the east bay to their banks.

3. Fixes
========

The runs that decided something are given in the following table. Each
starts from the one above it, with the frozen netlist up to ``v9`` and the
netlist of 1271319 from ``v12``. Overflow is the edge count of the full
route and of the route after repair.

=========  ====================================================  ============  =========
Run        Change                                                Overflow      Setup
=========  ====================================================  ============  =========
before     frozen layout                                         316 / 241     +0.063
v1         new power grid                                        277 / n.r.    +0.023
v3         feedthrough stations level with the time pins,        585 / n.r.    +0.038
           taller last read station
v4         routability-driven placement on v3                    1,106 / n.r.  +0.047
v5         the hub's fence takes its top-level cells             300 / 230     +0.063
v7         registers (CSR) into the hub                          183 / 171     +0.037
v8         placement density 0.50 from 0.58                      121 / 68      +0.082
v10        soft blockage 28 um tall at the foot of the hub       156 / 83      +0.045
v12        netlist of 1271319, density 0.45                      146 / 88      +0.104
v20        no M2 rails                                           172 / 61      +0.083
v21        routability-driven placement                          54 / 27       +0.099
a10a942    final, 8 threads, macro grid halo 0.3 um              61 / 42       n.r.
b701f2d    netlist with the echo age's reset                     29 / 25       +0.055
2944843    M1 and M2 rails again, for V1's corner spacing        31 / 13       +0.097
=========  ====================================================  ============  =========

Setup is the global route's worst slack in ns at the slow corner, after
repair. Up to ``v8`` the first figure counts tracks over the adjusted
capacity, which is within a few percent of the edge count, and the second
the gcells of the congestion report after repair. "n.r." marks a figure that
was not recorded before the run was replaced.

Runs that changed nothing beyond the spread between runs (about 20 edges)
are not listed as fixes: padding every cell by one or two sites during global
placement (134 and 112 after repair), global routing with timing left out
(90), more rounds of congestion removal (88, the router stops once every
overflowing edge has free tracks), a density of 0.40 or 0.35 (134 and 98),
a lower density in the east bay's fence (112), and a routability target of
0.9 or 0.8 (34 and 40). On the layout of 2944843, the east bay's fence 8 um
east of the notch's inner corner in place of 2 um (34 and 30, setup
+0.060 ns) and a corridor 40 um tall (45 and 43, +0.062 ns) moved the
overflowing gcells between the same places without removing them.

4. After
========

The final layout's global route (run ``route-rails``, commit 2944843, the
grid with its M2 rails again; b701f2d before it ended at 29 and 25) ends as
follows.

.. code-block:: text

   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.

The notch's inner corner has none. Of the 13 gcells left after repair, 8 lie
in the east bay just above the corridor (x 250 to 300 um, y 20 to 40 um),
six of them by the bay's west edge, where the write buses of ports 5 to 7
leave it.
Four lie in the channel of port pair 0 by its read station (x 10 to 20 um,
y 90 um), where the macros' M4 pins and the read path's wires east share the
horizontal layers, and one over the top of the bank array (x 110 um,
y 100 um). Detailed routing ends with no violation, and the flow's final
report gives setup +0.106 ns and hold +0.013 ns.

5. Open
=======

The global route does not yet end with no overflow: 13 edges remain over the
adjusted capacity after repair, each by one track and each with free tracks.
The moves tried on this layout (section 3) shifted them between the east
bay's west edge, the channel of pair 0 and the top of the bank array, within
the spread between runs. Over the macros M6 alone carries horizontal wires,
and the grid's M6 straps every 5.4 um take about 14% of it. Thinning M6 over
the macros would have to keep one strap of each rail across every metadata
macro (``runs/ir_grid.rst``, run ``ir-v14``), and was not tried.
