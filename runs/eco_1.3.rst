.. -----------------------------------------------------------------------------
.. eco_1.3.rst: the change in metal of release 1.3
.. -----------------------------------------------------------------------------

============================================
Release 1.3: ALERT_SEEN as a change in metal
============================================

Release 1.3 adds the register ALERT_SEEN (0x0009, W1C) and drives
``ring_alert`` from it, as a change in metal on release 1.2's routed layout
(specification, section 15). ``make eco`` rebuilt release 1.2's final
database bit for bit (final DEF SHA-256 354338305a36aa28), mapped the change
onto spare cells, routed the changed nets alone and built the ECO's database.
The figures below come from run ``eco-build-2`` (``make eco`` at commit
dd32b07) and from sign-off run ``record-6`` on that layout, unless another run
is named. Run ``eco-build-3`` (commit d9daaea) left one spare out after
``record-6`` and is the layout of the release run; its cell counts, nets and
layers equal those of ``eco-build-2``, and its own timing is given in
section 5.

1. Gate-level change
====================

The function is that of the patched RTL's synthesis (``eco/rtl.patch``,
``make eco-synth``). Its cones were mapped by hand onto the spare cells'
masters in ``eco/alert_seen.v``, and ``eco/binding.txt`` ties each port of
that module to a proven tap, a register pin of the base or a scan stage.
``make eco-equiv`` proved the ECO's netlist equal to the patched synthesis
with ``scan_en`` held low (EQUIVALENT, 43 s), and sign-off's ``equiv`` and
``rtl`` checks pass on it. The parts are given in the following table.

=============================  =====  ==================================================
Part                           Cells  Built from
=============================  =====  ==================================================
Eight ALERT_SEEN bits          64     per bit a DFFHQNx1, NAND2 (clear), INV, AOI21
                                      (keep), NOR2 (core reset), INV, OAI22 (scan
                                      multiplexer) and a BUFx6f toward the read byte,
                                      all in one spare group
Read byte at 0x0009            16     per bit an AOI21 and an INV into the data input
                                      of ``stage_other``; bit 6 through the B2 input of
                                      the OAI22 that drives it, since its data net runs
                                      on M6
``alert_any``                  9      four NAND2, two NOR2, an AOI21 with the core
                                      reset, a NOR2 with the base's data net, an INV
Port alerts                    20     a NAND2 of the base's two halves for ports 0 and 3
                                      to 7; port 2 from its six session registers (its
                                      halves run on M6); a buffer for each port
Write and read decode of 0x09  11     from the base's block-space and partial decodes
Write data                     16     an INV and a BUFx6f at the ring interface's
                                      registers, whose outputs are the write data's
                                      only nets on M1 to M5
Shared buffers                 6      ``scan_en``, its complement, the core reset, the
                                      write and read strobes of 0x0009
=============================  =====  ==================================================

The taps were found by ``make eco-taps`` (``eco/taps.txt``,
``scripts/eco_taps.py``), each candidate net proven against its function by
the equivalence tool with its cone cut at registers and ports, and each
chosen by ``flow/eco.tcl`` only where its wiring lies wholly on M1 to M5.
Nine taps of the first plan ran on M6 or M7 (port alerts 0, 2, 4 and 5, the
write data, some address bits) and were replaced by the forms above.

2. Spares
=========

142 of the 1,030 spares were used, and 888 are left, listed in
``build/eco/views/sequencer_spares.csv``. The counts by cell are given in the
following table.

==============  ====  ====  ====
Cell            Had   Used  Left
==============  ====  ====  ====
INVx1           206   37    169
NAND2x1         206   28    178
NOR2x1          103   15    88
AOI21x1         103   17    86
OAI22x1         103   8     95
BUFx6f          103   29    74
DFFHQNx1        103   8     95
TIELOx1         103   0     103
==============  ====  ====  ====

Every cell found its spare within the reach of 80 um from its pull point
(the mean of its registers, taps and placed neighbours). The mean distance
from a spare to its pull point is 23.2 um and the largest 50.8 um. The distance from each tap to the spare that reads it is
given in the following table (``make eco-tap-distances``, Manhattan distance
from the tap net's nearest base pin), longest first.

=====================  ==================  =================  ===========  =====
Tap                    Net                 Cell               Spare        um
=====================  ==================  =================  ===========  =====
write_block            ``u_csr._1578_``    write_high_n       spare_46_4    67.0
write_bits_6_5_zero    ``u_csr._0711_``    write_high_n       spare_46_4    59.3
write_data_n_4         ``_01397_``         write_data_4       spare_15_2    42.8
write_data_n_7         ``_01400_``         write_data_7       spare_10_1    41.3
write_data_n_6         ``_01399_``         write_data_6       spare_15_1    40.0
read_bits_2_0_is_1     ``u_csr._0813_``    read_09_n          spare_66_4    39.1
write_address_3        ``net38570``        write_mid_n        spare_55_4    38.6
scan_en                ``net40987``        scan_en_buf        spare_56_8    36.5
session_n_2_4          ``_10659_``         port_2_or_45       spare_64_4    36.0
session_n_2_5          ``_10660_``         port_2_or_45       spare_64_4    35.6
write_data_n_3         ``_01396_``         write_data_3       spare_7_2     33.0
write_address_4_n      ``_11795_``         write_low_n        spare_55_3    32.3
write_bits_9_7_zero    ``u_csr._0739_``    write_mid_n        spare_55_4    31.6
write_data_n_5         ``_01398_``         write_data_5       spare_7_1     28.6
sessions_0_3_n_4       ``u_csr._0734_``    alert_port_or_4    spare_62_4    24.7
sessions_4_5_n_4       ``u_csr._1550_``    alert_port_or_4    spare_62_4    24.6
read_address_7_n       ``net38549``        read_mid_n         spare_65_3    24.4
read_address_3         ``net33685``        read_mid_n         spare_65_3    23.2
session_n_2_0          ``_10655_``         port_2_or_01       spare_63_3    22.9
session_n_2_1          ``_10656_``         port_2_or_01       spare_63_3    22.9
alert_port_tap_1       ``u_csr._0939_``    alert_port_buf_1   spare_65_8    22.8
read_block             ``u_csr._1562_``    read_high_n        spare_65_4    22.0
sessions_0_3_n_6       ``u_csr._1552_``    alert_port_or_6    spare_71_3    21.4
sessions_4_5_n_6       ``u_csr._0944_``    alert_port_or_6    spare_71_3    21.4
read_bits_6_4_zero     ``u_csr._1418_``    read_high_n        spare_65_4    20.8
write_data_n_0         ``_01393_``         write_data_0       spare_11_1    18.9
session_n_2_2          ``_10657_``         port_2_or_23       spare_72_4    18.7
session_n_2_3          ``_10658_``         port_2_or_23       spare_72_4    18.7
sessions_4_5_n_5       ``u_csr._1551_``    alert_port_or_5    spare_61_4    18.1
write_data_n_2         ``_01395_``         write_data_2       spare_11_2    17.4
write_data_n_1         ``net32695``        write_data_1       spare_40_2    16.8
core_reset             ``net35100``        core_reset_buf     spare_55_8    15.8
sessions_0_3_n_3       ``u_csr._0943_``    alert_port_or_3    spare_72_3    14.3
write_bits_2_0_is_1    ``u_csr._1653_``    write_low_n        spare_55_3    14.1
sessions_4_5_n_3       ``u_csr._0942_``    alert_port_or_3    spare_72_3    13.6
sessions_4_5_n_7       ``u_csr._0945_``    alert_port_or_7    spare_70_4    12.2
sessions_0_3_n_0       ``u_csr._0818_``    alert_port_or_0    spare_63_4    12.0
sessions_4_5_n_0       ``u_csr._0817_``    alert_port_or_0    spare_63_4    12.0
sessions_0_3_n_5       ``u_csr._0735_``    alert_port_or_5    spare_61_4    11.5
sessions_0_3_n_7       ``u_csr._0740_``    alert_port_or_7    spare_70_4    11.2
=====================  ==================  =================  ===========  =====

3. Nets and layers
==================

221 nets changed: 142 new ones and 79 of the base (taps, the data inputs
of the changed registers, the chain link and the tie nets of the used
spares). The routing session held 110,201 nets as special wiring and routed
the 221 on M2 to M5 with pin access on M1. Their wiring after the splice uses
M1 to M5 alone (55 nets on M1 to M3, 11 up to M4, 13 up to M5 among those of
the base, by the edit's record). In ``eco-build-2`` the router left 3 markers
in the session (end-of-line rules on M2 between ``eco_seen_or_45`` and an
arbiter net held at (200.92, 154.66) um), which further passes did not take
up, and sign-off's routing check of ``record-6`` failed on the same 4 markers
in the spliced layout. That spare's input pins lie at the line end of the
arbiter's M2 wire, so ``ECO_AVOID_SPARES`` leaves ``spare_48_4`` out, and in
``eco-build-3`` the same gate took another NAND2 and the session ended with
no marker.

4. Frozen check
===============

Sign-off's ``frozen`` check compared the ECO's DEF with release 1.2's final
DEF. Its items are given in the following table.

========================================  ============================================
Item                                      Result (run ``record-6``)
========================================  ============================================
``base_layers``                           0 changes
``placement``, ``clock_tree``             pass; the 8 renamed spare flops listed under
                                          ``except``
``pins``, ``pin_order``, ``outline``      0 changes
M6 to M9, V5 to V9                        0 changes
``nets_rerouted``                         221
``cells_moved``, ``cells_resized``        0, 0
``cells_added``, ``cells_removed``        8, 8 (the renamed flops)
========================================  ============================================

The frozen check counts each renamed spare flop as a cell removed and a cell
added, although ``except`` lists them and the ``placement`` and
``clock_tree`` items pass on them, so the goals ``cells_added`` and
``cells_removed`` fail at 8 each. They stand in ``signoff/pending`` as
``tool:`` rows, and ``make check-eco-cells`` stands in for them: it pairs a
renamed cell by master, place and orientation, and finds 0 cells added,
removed, moved or resized of release 1.2's 1,192,871, with 8 renamed in
place. Its case, one spare moved by one site, fails as it must.

5. Timing of the new paths
==========================

Sign-off does not report the new paths apart. Its worst slacks of the whole
layout bound them at each corner, and the flow's own timing of
``eco-build-3`` (extracted parasitics, SS and FF only) reports them alone,
as given in the following table.

=======  ======================  ======================  ===================================
Corner   Setup, whole (ns)       Hold, whole (ns)        New paths, flow (ns)
=======  ======================  ======================  ===================================
SS       +0.070                  +0.026                  setup +0.101 (``stage_other[3]``),
                                                         hold +0.085
TT       +0.284                  +0.015                  not run
FF       +0.352                  +0.010                  setup +0.595, hold +0.042
                                                         (``u_arbiter.request[147]/SI``)
=======  ======================  ======================  ===================================

The whole-layout figures are those of mode ``func`` in run ``record-6``; in
mode ``shift`` setup is +4.858, +4.889 and +4.907 ns and hold the same as in
``func``. The new paths' worst setup is the read byte's data input, which
the change lengthens by an AOI21 and an INV in the spare group nearest its
register. No hold or setup fix was needed.

6. Worst setup paths at SS
==========================

The five worst setup paths at SS in mode ``func`` are given in the following
table (release 1.2: run ``record-5``; release 1.3: run ``record-6``).

=======  ==========  =====================================================
Release  Slack (ns)  Path
=======  ==========  =====================================================
1.2      +0.0707     ``u_arbiter.request[54]`` to ``precedes[17]``
1.2      +0.0805     ``u_arbiter.request[55]`` to ``precedes[14]``
1.2      +0.0846     ``u_arbiter.request[54]`` to ``precedes[11]``
1.2      +0.0909     ``u_arbiter.request[256]`` to ``precedes[24]``
1.2      +0.0938     ``u_arbiter.request[294]`` to ``precedes[71]``
1.3      +0.0701     ``u_arbiter.request[54]`` to ``precedes[17]``
1.3      +0.0801     ``u_arbiter.request[55]`` to ``precedes[14]``
1.3      +0.0839     ``u_arbiter.request[54]`` to ``precedes[11]``
1.3      +0.0908     ``u_arbiter.request[256]`` to ``precedes[24]``
1.3      +0.0936     ``u_arbiter.request[294]`` to ``precedes[71]``
=======  ==========  =====================================================

The same arbiter compares stay worst, 0.1 to 0.7 ps later, since the chain
link between ``u_arbiter.request[142]`` and ``[147]`` now carries the first
ECO stage's scan input.

7. Sign-off
===========

``make signoff`` (record mode) on the layout of ``eco-build-2`` ended as
follows (``build/checks/signoff/signoff.log``)::

    PASS  frozen       16 of 16 items passed, 496 s
    PASS  equiv        6 of 6 items passed, 868 s
    PASS  rtl          6 of 6 items passed, 1562 s
    PASS  slack        36 of 36 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2574 s
    PASS  mutants      2 of 2 items passed, 2794 s
    PASS  ir           2 of 2 items passed, 3524 s
    FAIL  routing      4 of 6 items passed, 4219 s
            fail rules/Lef58EolKeepOut/M2: 3 ... eco_seen_or_45 and u_arbiter._01539_
            fail rules/Lef58SpacingEndOfLine/M2: 1 ... eco_seen_or_45 and u_arbiter._01539_
    FAIL  goals        7 of 9 items passed, 0 s
            fail cells_added: 8 (at most 0)
            fail cells_removed: 8 (at most 0)
    SIGNOFF FAIL sequencer_eco1 (not signed off): 27 passed; failed: routing, goals

Its other figures: power 91.2 mW at TT (estimate), drop 1.44% (estimate),
clock skew 37.4 ps, port skew 18.4 ps, mutants 100% and 90%, bench 4, 4 and
15 cycles. The project's checks after it passed but check-cells (108,049,
pending), check-reset-x (a quoting fault in the make rule, since mended; the
patched RTL then passed by hand) and check-bus-plan (it refused a report
with two DEFs among its inputs, since mended).

8. Failed or not checked
========================

* The routing fix (``eco-build-3``) was judged by the router's own markers
  before the release run, not by a whole record run.
* The new paths at TT were not reported apart.
* check-bus-plan and check-reset-x on the RTL did not run to a verdict in
  ``record-6``. No release run of the ECO layout was made, because release
  1.4 lays out the mended RTL anew (``runs/release_1.4.rst``).
* The frozen check was run again with sign-off 1.6d (run ``frozen-retry-1``,
  ``--only frozen`` on the ECO layout rebuilt at commit b7f75c1, base DEF
  354338305a36aa28 and ECO DEF 2896b0a7ef4f57f1 as before). It passed its 16
  items and still counted 8 cells added and 8 removed, the renamed spare
  flops, so the two goals stay unmet for this layout.
* The two hand-made mutants of the new logic that survive are argued in the
  design review, section 7.1, and have no test.
