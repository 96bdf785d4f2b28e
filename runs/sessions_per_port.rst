.. -----------------------------------------------------------------------------
.. sessions_per_port.rst: first synthesis and the choice of sessions per port
.. -----------------------------------------------------------------------------

=====================================
Run record: sessions per port
=====================================

1. Runs
=======

The first synthesis of the complete RTL ran with ``SESSIONS_PER_PORT`` = 8 at
the slow corner, LVT first, with registers kept. A trial with 6 sessions per
port followed on the same RTL. The results are given in the following table
(``runs/runs.csv``, runs ``synth-s8`` and ``synth-s6``).

=================  =========  =========  ===========  =====================
Sessions per port  Cells      Registers  Area (um2)   Slack before repair
=================  =========  =========  ===========  =====================
8                  114,148    25,602     28,281       -170 ps
6                  100,043    22,845     26,227       -153 ps
=================  =========  =========  ===========  =====================

2. Cause
========

The cell count lies at twice the planned 50,000 for every allowed value. The
sorter, the session table and the configuration registers scale with the
number of sessions; the ingress ports, banks, meta stores and egress do not,
and they hold 48% of the cells. Two properties of the ASAP7 library drive the
count rather than the function:

* the only flops with a scan twin have an inverted output, and registers keep
  their polarity for the equivalence and sign-off checks, so about 19,000
  inverters stand behind flops;
* no flop has an enable pin, so about 16,000 AO32 cells hold the registers
  that load only on an enable.

3. Decision
===========

``SESSIONS_PER_PORT`` is 6, the allowed value nearest to 50,000 cells. Each
session then owns 10 of its port's 64 slots, and 4 slots of each port are
unused. The sign-off size check allows 150,000 cells and passes at either
value. The planned cell count is not met; inferred clock gating would remove
most of the hold multiplexers but adds gated branches to a clock tree that
must hold the port registers within 58 ps, and it was not tried.
