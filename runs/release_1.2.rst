.. -----------------------------------------------------------------------------
.. release_1.2.rst: release run of sequencer 1.2
.. -----------------------------------------------------------------------------

=========================
Run record: release 1.2
=========================

1. Run
======

Release 1.2 of ``sequencer`` is commit 261384c. The run ``release-1.2`` was
``make signoff THREADS=8 SIGNOFF_THREADS=6 SIGNOFF_MODE=--release`` on a clean
clone of that commit, with an empty ``build/``. It rebuilt synthesis, every
layout stage, the GDS and the hand-off views, ran
``signoff run signoff/sequencer.toml -j 6 --release --out build/signoff/full``
and then the project's own checks, in 78.6 minutes. The rebuilt final DEF
equals the layout that run ``record-5`` judged (SHA-256 beginning
354338305a36aa28). A first attempt (``release-1.2a``) stopped at the sign-off
step when the disk filled with scratch builds, and gave no verdict.

No layout stage ran after the final stage: the log holds no synthesis or
layout command after the line that starts the sign-off step, and the sub-make
of ``check-cts-case`` ran its case script alone.

2. Verdict
==========

The command's last line was:

.. code-block:: text

   SIGNOFF PASS sequencer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, the record check among them (20 of
20 figures within their bounds of ``runs/signoff.csv``). The lock check does
not apply in a clone, which has no locked limits beside it. Release 1.2 is
signed off by the command.

The project's checks after the command gave:

.. code-block:: text

   check-slvt: PASS: SLVT 1.2% of 109071 cells, limit 28%
   check-port-skew: PASS: every port register lies within its clock's limit of the mean
   check-scan-shift: PASS: 16 chains shift their patterns through
   check-reset-x: PASS (rtl)
   check-reset-x: PASS (netlist)
   check-bus-plan: PASS
   check-pin-order: PASS: 243 pins (178 on the south wall, 65 on the west wall, inner corner at 255.960, 108.000) match .../doc/integration.rst
   check-cells: FAIL: 108,041 placed cells without spares, taps, fill and macros, limit 108,000
   check-cts-case: a macro below a clock gate stops the clock tree stage's check
   check-macro-clock: PASS: every macro clock lies within 25 ps of its registers' mean

``check-cells`` fails on the row ``placed_cells`` of ``signoff/pending``, so
``make signoff`` exits with an error. ``signoff/pending`` is not empty: it
also holds the global route's overflow and ``make equiv-release``, which the
command does not judge (``runs/closure_1.2.rst``).

3. Figures
==========

The figures of the run against the targets of release 1.2 are given in the
following table.

=============================================  ======================  ==========================
Figure                                         Target                  Release 1.2
=============================================  ======================  ==========================
Synthesized cells (``synth_cells``)            at most 93,000          92,808
Placed cells without spares (``check-cells``)  at most 108,000         108,041 (open)
Spare cells                                    about 1%, on a grid     1,030 (0.94%), 103 groups
Workload power at TT (``power_mw``)            at most 100.0 mW        91.2 mW (estimate)
Global route overflow (run ``layout-12e``)     none                    4 full, 4 after repair
                                                                       (open)
Setup, ``func``, SS / TT / FF                  at least +0.040 at SS   +0.071 / +0.284 / +0.352 ns
Setup, ``shift``, SS / TT / FF                 at least 0              +4.858 / +4.889 / +4.907 ns
Hold, both modes, SS / TT / FF                 at least 0              +0.026 / +0.015 / +0.010 ns
Macro clock against its registers, SS          within 25 ps            -18.3 to -0.2 ps
Bus plan hops                                  within plan             pass, 150.0 um at most
``make equiv-release``                         every point proved      undecided (open)
Mutants 29 and 30                              caught by the bench     caught; 30 of 30 and 18
                                                                       of 20 in all
Bench: cycles a message, one session,          4.000, 4.000, at most   4.000, 4.000, 15
uncontended latency                            16
Static drop, VDD and VSS                       at most 3% each         1.44%, 1.26% (estimate)
Clock skew, port skew, clock slew              port skew at most       37.4 ps, 18.4 ps, 33.5 ps
                                               58.8 ps, slew 60 ps
=============================================  ======================  ==========================

The global route overflow is the flow's own figure of the rebuilt layout, which
equals that of ``layout-12e``. The power and drop rest on the macros'
typical-only views. Coverage is 99.8% of lines and branches.
