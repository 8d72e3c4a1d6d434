Release 1.3 run
===============

Release 1.3 is commit ``8de64fc``. It supersedes the 125 MHz grade's
netlist, layout and hand-off views of release 1.1 under the same name and
footprint: the grade's clone gates and rebuilt clock tree, its read queue
bench, the power trace at 80 kHz and the layout scripts kept to OpenROAD's
commands. Revisions A, B and C are unchanged. A clean checkout of it, beside
the locked limits so that sign-off's ``lock`` check compares them, with its
build folder linked to an empty folder, was built and judged with ``make
signoff SIGNOFF_FLAGS=--release`` in 2 h 21 min 47 s (8,507 s). The command
ended with exit 2, because the own checks of revisions A, B and C fail on
their listed misses and revision B's sign-off fails on ``frozen``, as in
release 1.2::

  FAIL: own-checks signoff-revb own-checks-revb own-checks-revc

The grade passed everything: its release bars, every own check and every
test of its checks on bad inputs. Every part's hand-off views read back::

  PASS: hand-off views of revision a in build/handoff/revision_a
  PASS: hand-off views of revision b in build/handoff/revision_b
  PASS: hand-off views of revision 125 in build/handoff/revision_125
  PASS: hand-off views of revision c in build/handoff/revision_c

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
     - ``05ce0239...``
     - equal to the build of ``5740a21`` whose ``--record`` run wrote the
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
     - SIGNOFF PASS, 30 passed (``record`` 17 of 17)
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed (``record`` 18 of 18 against the rows of
       ``8de64fc``)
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
     - pass
     - pass

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_revc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125: 31 passed; not applicable: rebuilt, levels, faults
  PASS metrics_125 with every limit met in 33 s
  PASS bench_queue_125 the read queue bench passes on the RTL and on both netlists
  PASS tree_second_placement_125
  PASS power_trace 8 macros traced at typ_1p20V_25C: own 3.664 mW, sign-off 0.418 mW
  PASS power_trace_125 80 kHz: typ_1p20V_25C 80.34 mW, fast_1p32V_m40C 99.39 mW; IR drop typ_1p20V_25C VDD 0.286% VSS 0.270%, fast_1p32V_m40C VDD 0.281% VSS 0.265% (limit 3%)

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``8c5db53``)
     - Release 1.3
   * - Setup, worst, slow corner
     - +0.1408 ns
     - +0.3745 ns
   * - Hold, worst, fast corner, 60 ps uncertainty
     - +0.0325 ns
     - +0.0319 ns
   * - Worst transition
     - 0.753 of 0.9 ns
     - 0.842 of 0.9 ns
   * - ``clk`` skew over insertion, slow corner
     - 0.324 ns over 1.492 to 1.816 ns (miss)
     - 0.211 ns over 1.758 to 1.969 ns
   * - ``clk`` skew over insertion, fast corner
     - 0.164 ns over 0.624 to 0.788 ns
     - 0.096 ns over 0.731 to 0.827 ns
   * - SRAM clock advance, slow corner, coefficient 0 to 5
     - 0.623 to 0.693 ns, SRAM 2 0.576 ns (miss)
     - 0.726, 0.718, 0.784, 0.749, 0.748, 0.757 ns
   * - SRAM clock advance, orbit and state
     - 0.505 and 0.572 ns
     - 0.514 and 0.496 ns
   * - Hold cells, share of cell area
     - 323, 0.47%
     - 277, 0.47%
   * - Cells, synthesized / placed
     - 30,791 / 38,277
     - 30,885 / 38,568
   * - Power on the workload, typical corner
     - 28.74 mW
     - 29.64 mW
   * - Power at 80 kHz, typical / fast (own ``power-trace-125``)
     - not given
     - 80.3 mW (66.9 mA) / 99.4 mW (75.3 mA)
   * - IR drop at the workload, VDD / VSS (sign-off ``ir``)
     - 0.151% / 0.178%
     - 0.183% / 0.157%; at 80 kHz 0.286% / 0.270% (typical), 0.281% / 0.265% (fast)
   * - Coverage, mutants at the release bars
     - 99.11% / 99.50%, 28 of 30 and 19 of 20
     - 99.10% / 99.50%, 28 of 30 and 19 of 20 (survivors 4, 24 and 95)
   * - Footprint (``frozen``, own ``check-floorplan-125``)
     - equal to revision A's
     - ``frozen`` 4 of 4, macros at revision A's places

The grade's power trace by macro on the bench's workload, typical corner,
against sign-off's power check (mW over its 1,135,452 ns window):

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads, writes
     - Own
     - Sign-off
   * - Coefficient SRAMs 0 to 5, each
     - 11,520, 960
     - 0.5485 to 0.5486
     - 0.0600
   * - Orbit SRAM
     - 3,744, 4,032
     - 0.2739
     - 0.0223
   * - State SRAM
     - 10,560, 1,200
     - 0.5385
     - 0.0566
   * - All eight
     -
     - 4.1038
     - 0.4389

What is not signed off
----------------------

Revision B's ``frozen`` item still cannot run: its start is revision A's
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
and the grade's ``--record`` runs, which count the extra bench, caught 29 of
30). Mutants 24 and 95 are revision A's survivors 23 and 95, which the
project's proofs show to change no output on revision A's RTL; those proofs
were not run on the grade's RTL.

First attempt, on ``b457960``
-----------------------------

A first run of the same command on a clean checkout of ``b457960`` took
8,883 s. It gave the same verdicts for every part's release bars and own
checks as above, with revisions A, B and C byte for byte as here and the
grade's DEF ``a69ea87a...``, but the read-back of the grade's hand-off views
failed::

  FAIL handoff_125_spef_annotation_slow_1p08V_125C 2 drivers have no parasitics in fofb_engine_slow_1p08V_125C.spef: rebuffer5680/Y rebuffer6453/Y

The read-back stopped there, so revision C's views were not written in that
run. The cause, traced on the grade's stage databases: before the scan
stitching, each scan flop's scan input sits on its own output net. The
placement stage's timing repair put inverters on the output nets of
``u_state_arbiter.wdata[30]`` and ``[31]``, and ``rebuffer5680`` and
``rebuffer6453`` ended up driving only those flops' scan inputs. The
stitching stage moved the scan inputs to the chain, which left the two
inverters without a load, and no later stage removed them. Revision A's
stitching left three such cells (``_30410_``, ``rebuffer5310``,
``rebuffer5311``), which its repair stage happened to remove, so its views
read back. Since ``5740a21`` the global routing stage removes every buffer
and inverter that drives nothing before it routes. On revision A it removes
none, and revision A's routed DEF stays ``f3a47268...``; on the grade it
removes the two inverters, and the grade's SPEF then annotates every driver
(``handoff_125_spef_annotation_slow_1p08V_125C`` passes). The grade's
figures moved by routing alone: setup +0.3907 to +0.3745 ns, hold +0.0322 to
+0.0319 ns, skew 0.206 to 0.211 ns at the slow corner, SRAM advance within
5 ps of the attempt's, power 29.63 to 29.64 mW and 80.33 to 80.34 mW at
80 kHz. The grade's rows of ``runs/signoff.csv`` were recorded again on
``5740a21`` with ``--record`` (SIGNOFF PASS, 30 passed, every own check and
test passing) and committed as ``8de64fc``.
