Release 1.4 run
===============

Release 1.4 is commit ``5c5b5f2``. It supersedes the 125 MHz grade's
netlist, layout and hand-off views of release 1.3 under the same name and
footprint: the grade's base layers gain 57 clusters of spare cells and four
metal-programmable revision bits, and metal revision 1
(``fofb_engine_125_m1``) is made on the grade's routed database with the
metal and via masks alone. Revisions A, B and C are unchanged. A clean
checkout of it, beside the locked limits so that sign-off's ``lock`` check
compares them, with its build folder linked to an empty folder, was built and
judged with ``make signoff SIGNOFF_FLAGS=--release``. The command ran for
10,668 s (2 h 57 min 48 s) and ended with exit 2::

  FAIL: own-checks signoff-revb own-checks-revb own-checks-revc m1 handoff

The own checks of revisions A, B and C fail on their listed misses and
revision B's sign-off fails on ``frozen``, as in release 1.3. The other two
failures came from a full disk. The machine's disk filled while metal
revision 1's mask test wrote its bad GDS, after its sign-off and own checks
had passed::

  ERROR: RuntimeError: Write error on file: .../m1/tests//moved.gds (errno=28), writing layer 8/0, writing cell 'fofb_engine' in Layout.write
  mkdir: cannot create directory 'build/handoff_work/revision_a': No space left on device

Old build folders outside the release were removed, and the two steps were
run again in the same checkout and build. ``make VARIANT=m1 test-m1-checks``
passed in 188 s. ``make handoff`` read back revisions A and B and then failed
on the grade::

  FAIL handoff_125_spef_annotation_slow_1p08V_125C 916 drivers have no parasitics in fofb_engine_slow_1p08V_125C.spef: spare_0_0_a21oi0/Y spare_0_0_a22oi0/Y ...

These are the open outputs of the spare cells and of the revision bits' open
tie cells, which have no wire and so no parasitics. The read-back passed over
unread inputs only. It now passes over any cell output that drives nothing,
as the layout metrics do (``37fb5e1``, a change of the check alone), and with
that check ``make handoff-125 handoff-c handoff-m1`` read the other three
parts back in the release build::

  PASS: hand-off views of revision a in build/handoff/revision_a
  PASS: hand-off views of revision b in build/handoff/revision_b
  PASS: hand-off views of revision 125 in build/handoff/revision_125
  PASS: hand-off views of revision c in build/handoff/revision_c
  PASS: hand-off views of revision m1 in build/handoff/revision_m1

The views were written by ``5c5b5f2``'s scripts, and no view changed with
the check.

Byte comparisons
----------------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against
   * - Revision A, synthesized netlist ``build/synth/fofb_engine.v``
     - ``38c540ca...``
     - equal to releases 1.0.1 to 1.3
   * - Revision A, routed ``build/pnr/final.def``
     - ``f3a47268...``
     - equal to releases 1.0.1 to 1.3
   * - Revision B, routed ``build/revb/final.def``
     - ``f3a47268...``
     - equal to revision A's and to releases 1.2 and 1.3
   * - Revision C, routed ``build/revc/final.def``
     - ``f92e8d9b...``
     - equal to releases 1.2 and 1.3
   * - Grade, routed ``build/grade_125/pnr/final.def``
     - ``ab1d5356...``
     - equal to the build of ``eb63edf`` whose ``--record`` run wrote the
       grade's rows; new against release 1.3's ``05ce0239...``
   * - Metal revision 1, routed ``build/m1/final.def``
     - ``c8259a60...``
     - equal to the build whose ``--record`` run wrote its rows

The GDS files hold the time of their writing, so they are compared through
their DEFs and by metal revision 1's mask check.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
     - Revision C
     - Grade
     - Metal revision 1
   * - Scan shift through 8 chains
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Sign-off command, release bars
     - SIGNOFF PASS, 30 passed (``record`` 17 of 17)
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed (``record`` 18 of 18)
     - SIGNOFF PASS, 31 passed (``record`` 18 of 18), ``frozen`` 6 of 6
   * - Own checks
     - ``metrics`` fails on two SRAMs, the rest pass
     - ``metrics-revb`` fails on two SRAMs, the rest pass
     - ``metrics-revc`` fails on two SRAMs, the rest pass
     - every one passes, ``check-spares`` and ``check-revision-bits`` among
       them
     - every one passes: patched bench on both netlists, masks, spares,
       revision bits, scan shift, metrics
   * - Own checks on bad inputs
     - pass
     - ``test-revb-checks`` passes
     - ``test-revc-checks`` and ``test-equiv-revc`` pass
     - ``test-grade-checks`` passes
     - ``test-m1-checks`` passes
   * - Hand-off views, read back
     - pass
     - pass
     - pass, with the check of ``37fb5e1``
     - pass, with the check of ``37fb5e1``
     - pass, with the check of ``37fb5e1``

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_revc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125_m1: 31 passed; not applicable: rebuilt, levels, faults
  PASS power_trace_125 80 kHz: typ_1p20V_25C 80.82 mW, fast_1p32V_m40C 99.97 mW; IR drop typ_1p20V_25C VDD 0.254% VSS 0.243%, fast_1p32V_m40C VDD 0.250% VSS 0.239% (limit 3%)
  PASS check_spares on build/grade_125/pnr/spares.def and build/grade_125/pnr/final.def
  PASS check_revision_bits 4 bits read 0x1 from tie cells in build/grade_125/pnr/final.v

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, release 1.3
     - Grade, release 1.4
     - Metal revision 1
   * - Setup, worst, slow corner
     - +0.3745 ns
     - +0.3912 ns
     - +0.3912 ns
   * - Hold, worst, fast corner, 60 ps uncertainty
     - +0.0319 ns
     - +0.0558 ns
     - +0.0558 ns
   * - Worst transition
     - 0.842 ns
     - 0.891 ns
     - 0.875 ns
   * - ``clk`` skew, slow corner (sign-off ``clocks``)
     - 0.211 ns
     - 0.235 ns
     - 0.234 ns
   * - Cells, synthesized / placed
     - 30,885 / 38,568
     - 30,792 / 39,709
     - 30,860 / 39,709
   * - Power on the workload, typical corner
     - 29.64 mW
     - 30.04 mW
     - 30.05 mW
   * - Power at 80 kHz, typical / fast
     - 80.3 / 99.4 mW
     - 80.8 / 100.0 mW
     - not traced (the grade's cells and activity)
   * - IR drop on the workload, VDD / VSS
     - 0.183% / 0.157%
     - 0.161% / 0.191%
     - 0.161% / 0.191%
   * - Coverage, mutants at the release bars
     - 99.10% / 99.50%, 28 of 30 and 19 of 20
     - 99.10% / 99.51%, 28 of 30 and 18 of 20
     - 99.11% / 99.51%, 28 of 30 and 19 of 20

At the release bars the extra benches are left out, so mutant 4 (the
sequencer's ``abandon_event`` without reset) survives on the grade and on
metal revision 1, as in release 1.3. The grade's read queue bench kills it
(``test-survivor-4-125`` in CI). The other survivors are revision A's 23,
95 and 100, whose proofs pass on the grade's and metal revision 1's RTL
(``prove-survivors-125`` and ``prove-survivors-m1`` in CI).

What is not signed off
----------------------

Revision B's ``frozen`` item still cannot run (``tool:`` row). Coefficient
SRAMs 1 and 5 miss the specification's 0.5 ns of clock advance in revisions
A, B and C, as before. Sign-off's power check gives the SRAMs about a tenth
of their energy (``tool:`` row ``signoff_power_macros``), and the own power
traces stand in. Both ``tool:`` rows were tried again in this issue with the
same results. Sign-off's ``frozen`` figures count one cell removed for metal
revision 1, while its ``base_layers`` item finds no change, and this was not
traced.
