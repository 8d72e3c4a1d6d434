Release 1.3 run
===============

A release 1.3 was attempted on commit ``b457960``. It would supersede the
125 MHz grade's netlist, layout and hand-off views of release 1.1 under the
same name and footprint: the grade's clone gates and rebuilt clock tree, its
read queue bench, the power trace at 80 kHz and the layout scripts kept to
OpenROAD's commands. Revisions A, B and C are unchanged. A clean checkout of
it, beside the locked limits so that sign-off's ``lock`` check compares them,
with its build folder linked to an empty folder, was built and judged with
``make signoff SIGNOFF_FLAGS=--release`` in 2 h 28 min 3 s (8,883 s). The
command ended with exit 2::

  FAIL: own-checks signoff-revb own-checks-revb own-checks-revc handoff

Every part's sign-off and own checks came out as below, but the read-back of
the grade's hand-off views failed, so ``b457960`` is not released. The
grade's slow-corner SPEF has no parasitics for two drivers::

  FAIL handoff_125_spef_annotation_slow_1p08V_125C 2 drivers have no parasitics in fofb_engine_slow_1p08V_125C.spef: rebuffer5680/Y rebuffer6453/Y

These are two repair buffers of the flow's repair stages whose outputs, by
the look of the report, drive no load, as two tree buffers did on the
layout of ``fb5a4a1``. Their cause was not traced in this session. The
read-back stopped there, so revision C's views were not written in this run,
and revisions A and B read back.

Byte comparisons
----------------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against
   * - Revision A, synthesized netlist ``build/synth/fofb_engine.v``
     - ``38c540ca...``
     - equal to releases 1.0.1, 1.1 and 1.2
   * - Revision A, routed ``build/pnr/final.def``
     - ``f3a47268...``
     - equal to releases 1.0.1, 1.1 and 1.2
   * - Revision B, routed ``build/revb/final.def``
     - ``f3a47268...``
     - equal to revision A's and to release 1.2's
   * - Revision C, routed ``build/revc/final.def``
     - ``f92e8d9b...``
     - equal to release 1.2's
   * - Grade, routed ``build/grade_125/pnr/final.def``
     - ``a69ea87a...``
     - equal to the build of ``b457960`` whose ``--record`` run wrote the
       grade's rows; new against release 1.1's ``70ac8d31...``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
     - Revision C
     - Speed grade
   * - Scan shift through 8 chains
     - pass
     - pass
     - pass
     - pass
   * - Sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed (``record`` 18 of 18 against the rows of
       ``b457960``)
   * - Own checks
     - reset simulations and ``power-trace`` pass, ``metrics`` fails on two
       SRAMs
     - reset simulation, instance budget, macros, constraints and
       equivalence pass, ``metrics-revb`` fails on two SRAMs
     - budget, macros and straps, chains, scan shift, reset simulations,
       mask bench and equivalence pass, ``metrics-revc`` fails on two SRAMs
     - every one passes: reset simulations, ``metrics-125``, floorplan,
       scan shift, equivalence, ``bench-queue-125``,
       ``tree-second-placement-125`` and ``power-trace-125``
   * - Own checks on bad inputs
     -
     - ``test-revb-checks`` passes
     - ``test-revc-checks`` and ``test-equiv-revc`` pass
     - ``test-grade-checks`` passes, ``test-power-trace-125`` and
       ``test-tree-stop-125`` among them
   * - Hand-off views, read back
     - pass
     - pass
     - not run (the read-back stopped at the grade)
     - fail: 2 drivers without parasitics in the slow SPEF; the setup and hold of the slow functional corner agreed within 1.2 ps

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_revc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125: 31 passed; not applicable: rebuilt, levels, faults
  PASS metrics_125 with every limit met in 41 s
  PASS tree_second_placement_125
  PASS power_trace_125 80 kHz: typ_1p20V_25C 80.33 mW, fast_1p32V_m40C 99.38 mW; IR drop typ_1p20V_25C VDD 0.283% VSS 0.273%, fast_1p32V_m40C VDD 0.278% VSS 0.267% (limit 3%)

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``8c5db53``)
     - Release 1.3
   * - Setup, worst, slow corner
     - +0.1408 ns
     - +0.3907 ns
   * - Hold, worst, fast corner, 60 ps uncertainty
     - +0.0325 ns
     - +0.0322 ns
   * - Worst transition
     - 0.753 of 0.9 ns
     - 0.840 of 0.9 ns
   * - ``clk`` skew over insertion, slow corner
     - 0.324 ns over 1.492 to 1.816 ns (miss)
     - 0.206 ns over 1.756 to 1.962 ns
   * - ``clk`` skew over insertion, fast corner
     - 0.164 ns over 0.624 to 0.788 ns
     - 0.094 ns over 0.731 to 0.825 ns
   * - SRAM clock advance, slow corner, coefficient 0 to 5
     - 0.623 to 0.693 ns, SRAM 2 0.576 ns (miss)
     - 0.722, 0.717, 0.784, 0.753, 0.750, 0.752 ns
   * - SRAM clock advance, orbit and state
     - 0.505 and 0.572 ns
     - 0.518 and 0.495 ns
   * - Hold cells, share of cell area
     - 323, 0.47%
     - 277, 0.47%
   * - Cells, synthesized / placed
     - 30,791 / 38,277
     - 30,885 / 38,570
   * - Power on the workload, typical corner
     - 28.74 mW
     - 29.63 mW
   * - Power at 80 kHz, typical / fast (own ``power-trace-125``)
     - not given
     - 80.3 mW (66.9 mA) / 99.4 mW (75.3 mA)
   * - IR drop at the workload, VDD / VSS (sign-off ``ir``)
     - 0.151% / 0.178%
     - 0.183% / 0.157%; at 80 kHz 0.283% / 0.273% (typical), 0.278% / 0.267% (fast)
   * - Coverage, mutants
     - 99.11% / 99.50%, 28 of 30 and 19 of 20
     - 99.10% / 99.50%, 28 of 30 and 19 of 20 (survivors 4, 24 and 95)
   * - Footprint (``frozen``, own ``check-floorplan-125``)
     - equal to revision A's
     - ``frozen`` 4 of 4, macros at revision A's places

What is not signed off
----------------------

The grade's hand-off read-back fails, as above, and release 1.3 waits on
its cause. Revision B's ``frozen`` item still cannot run: its start is revision A's
routed database, which the command's OpenROAD cannot read (schema 0.139
against 0.129). It stands in ``signoff/pending`` as a ``tool:`` row, and the
release bars fail on it. Coefficient SRAMs 1 and 5 miss the specification's
0.5 ns of clock advance in revisions A and B (0.502 and 0.504 ns) and C
(0.511 and 0.513 ns). Sign-off's power check gives the SRAMs about a tenth of
their energy, which the own power traces stand in for (``tool:`` row
``signoff_power_macros``). The grade's own rows of release 1.2, its skew and
coefficient SRAM 2, left the list, since both now meet.

Mutant 4 survived the release bars, which leave the grade's read queue bench
out as an extra bench. That bench kills it (``test-survivor-4-125`` in CI,
and the grade's ``--record`` run on ``b457960``, which counts the extra
bench, caught 29 of 30). Mutants 24 and 95 are revision A's survivors 23 and
95, which the project's proofs show to change no output on revision A's RTL.
