Release 1.0 run
===============

A clean checkout of commit ``36000ce`` was built and signed off with ``make
signoff SIGNOFF_FLAGS=--release``, with an empty home folder, in one run of
3,235 s: revision A to GDS, its scan shift simulation, the sign-off command
with the release bars and the own checks, then revision B's ECO, scan shift,
sign-off with the release bars, own checks and the checks' bad-input tests,
and the hand-off views of both revisions with their read-back.

::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS: own checks reset-sim-rtl reset-sim-synth reset-sim-final metrics
  revb: round 1 finds nothing to repair
  ERROR frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  PASS: own checks reset-sim-revb metrics-revb check-revb-budget check-revb-macros check-revb-sdc equiv-revb
  PASS: the revision B checks reject every bad input
  PASS: hand-off views of revision a in build/handoff/revision_a
  PASS: hand-off views of revision b in build/handoff/revision_b
  FAIL: signoff-revb

Revision A passed the release bars. Revision B passed every check but
``frozen``, which the release bars fail because its ``tool:`` row may not
stand in a release (run record "Revision B sign-off"). Every figure equals
that of the earlier runs of the same layout, and the ``record`` check passed
on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict with ``--release``
     - PASS, 30 passed
     - FAIL on ``frozen`` alone, 30 passed
   * - Setup, worst
     - +1.563 ns
     - +1.563 ns
   * - Hold, worst
     - +0.050 ns
     - +0.030 ns
   * - Sample, latency
     - 1,523 and 621 cycles
     - 1,523 and 621 cycles
   * - IR drop
     - 0.157%
     - 0.157%
   * - Power
     - 20.62 mW
     - 20.62 mW
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.05%, 99.48%
     - 99.05%, 99.48%
   * - ECO instances touched
     -
     - 0 of 1,096
   * - Hand-off read-back
     - PASS, setup and hold within 0.8 ps of sign-off
     - PASS

The FAIL lines of the bad-input tests in the same log are the expected ones
(a moved SRAM, 1,200 added buffers, a resized clock buffer, 0.04 ns of hold
uncertainty and a drifted setup line).
