.. -----------------------------------------------------------------------------
.. release_1.1.rst: release run of sequencer 1.1
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.1
=========================

1. Run
======

Release 1.1 of ``sequencer`` is commit 488e11b. The run ``release-1.1`` was
``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_MODE=--release`` on a clean
clone of that commit, with an empty ``build/``. It rebuilt synthesis, every
layout stage, the GDS and the hand-off views, ran
``signoff run signoff/sequencer.toml -j 6 --release --out build/signoff/full``
and then the project's own checks, in about 85 minutes. The rebuilt final
DEF equals the layout that run ``record-4`` judged (SHA-256 beginning
989c26cc88b58b06).

2. Verdict
==========

The command's last line was:

.. code-block:: text

   SIGNOFF FAIL sequencer (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the goal ``synth_cells`` (92,808
against 80,000), which ``signoff/pending`` lists, fails the run. Every other
check passed, the record check among them (every figure within its bound of
``runs/signoff.csv``). The lock check does not apply in a clone, which has no
locked limits beside it; ``signoff run --only lock`` in the working checkout
passed 3 of 3 items (run ``lock-2``). Release 1.1 is not signed off.

The project's checks after the command gave:

.. code-block:: text

   check-slvt: PASS: SLVT 1.4% of 107849 cells, limit 28%
   check-port-skew: PASS: every port register lies within its clock's limit of the mean
   check-scan-shift: PASS: 16 chains shift their patterns through
   check-reset-x: PASS (rtl)
   check-reset-x: PASS (netlist)
   check-bus-plan: FAIL .../doc/bus_plan.rst:232: stage buffer_4 > bank_4 has a hop of 160.0 um, past the planned 150 um
   check-pin-order: PASS: 243 pins (178 on the south wall, 65 on the west wall, inner corner at 255.960, 108.000) match .../doc/integration.rst
   check-cells: FAIL: 107,849 placed cells without taps, fill and macros, limit 100,000
   check-cts-case: a macro below a clock gate stops the clock tree stage's check

Both failures are rows of ``signoff/pending`` (``bus_plan`` and
``placed_cells``).

3. Figures
==========

The figures of the run against the targets of release 1.1 are given in the
following table.

=============================================  ======================  ==========================
Figure                                         Target                  Release 1.1
=============================================  ======================  ==========================
Synthesized cells (``synth_cells``)            at most 80,000          92,808 (open)
Placed cells (``check-cells``)                 at most 100,000         107,849 (open)
Workload power at TT (``power_mw``)            at most 100.0 mW        91.3 mW (estimate)
Standard cells                                 at most 32.6 mW         23.9 mW
Global route overflow (run ``layout-11c``)     none                    1 full, 2 after repair
                                                                       (open)
Setup, ``func``, SS / TT / FF                  at least 0              +0.040 / +0.254 / +0.326 ns
Setup, ``shift``, SS / TT / FF                 at least 0              +4.853 / +4.885 / +4.902 ns
Hold, both modes, SS / TT / FF                 at least 0              +0.025 / +0.017 / +0.010 ns
Static drop, worst rail                        at most 3%              1.44% (estimate)
Bench: cycles a message, one session,          4.000, 4.000, at most   4.000, 4.000, 15
uncontended latency                            16
Clock skew, port skew, clock slew              port skew at most       46.7 ps, 28.4 ps, 37.7 ps
                                               58.8 ps, slew 60 ps
Mutants, all and control                       85% and 70%             93.3% and 90%
=============================================  ======================  ==========================

The global route overflow is the flow's own figure of the rebuilt layout,
whose stages equal those of ``layout-11c``. Power and the drop rest on the
macros' typical-only views.

4. Noticed
==========

``check-cts-case`` rebuilt the placement and tree databases after the final
stage, because the placed stage's input digest differed from the one written
while the layout was built, which was not traced; the final DEF, GDS and views
were built before and are unchanged by it.
