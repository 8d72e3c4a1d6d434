Release 1.1 run
===============

Release 1.1 is commit ``8c5db53``. A clean checkout of it, with an empty
build folder, was built and judged with ``make signoff
SIGNOFF_FLAGS=--release`` in 86 min 4 s (5,164 s). Revision A's synthesized
netlist and routed DEF came out byte-identical to release 1.0.1's (sha256
``38c540ca...`` and ``f3a47268...``), and so did revision B's routed DEF.

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
     - Speed grade
   * - Scan shift through 8 chains
     - pass
     - pass
     - pass
   * - Sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
     - SIGNOFF PASS, 31 passed
   * - Own checks
     - reset simulations pass, ``metrics`` fails on two SRAMs
     - reset simulation, instance budget, macros, constraints and
       equivalence pass, ``metrics-revb`` fails on two SRAMs
     - reset simulations, floorplan, scan shift and equivalence pass,
       ``metrics-125`` fails on the skew and one SRAM
   * - Own checks on bad inputs
     -
     - ``test-revb-checks`` passes
     -
   * - Hand-off views, read back
     - pass
     - pass
     - pass, footprint equal to revision A's

An earlier start of the same run with ``SIGNOFF_FLAGS="--release --record"``
stopped at each sign-off with "CI and releases compare figures with the
record; write it in a run of your own", and was restarted with
``--release`` alone. The grade's ``record`` check passed its 18 items
against the rows that its run on ``fb5a4a1`` had written.

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125: 31 passed; not applicable: rebuilt, levels, faults
  FAIL metrics_125_clock_clk_slow 6645 registers, insertion 1.492 to 1.816 ns, mean 1.619 ns, skew 0.324 ns (at most 0.30 ns)
  FAIL metrics_125_sram_clock_advance_slow_coef_memory_2 u_coef_memory.gen_macro[2].u_sram.u_macro at 1.066 ns, 0.576 ns ahead of its 108 registers (0.60 to 0.90 ns for RM_IHPSG13_1P_1024x32_c2_bm_bist)
  PASS handoff_125_footprint_pins 190 pins and 386 shapes, each on the layer and in the place of build/handoff/revision_a/fofb_engine.lef
  FAIL: own-checks signoff-revb own-checks-revb grade_125

Figures of the grade
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade
   * - Setup, worst, slow corner
     - +0.1408 ns, coefficient SRAM 2's read into its capture register
   * - Hold, worst, fast corner
     - +0.0325 ns, ``scan_in[6]`` into the scan input of
       ``u_corrector_unit.push_index[6]``
   * - Worst transition against its limit
     - 0.753 of 0.9 ns
   * - Sample, latency
     - 1,527 cycles (12,216 ns) and 623 cycles
   * - IR drop, power on the workload
     - 0.151% on VDD, 0.178% on VSS; 28.74 mW
   * - Coverage, mutants
     - 99.11% lines, 99.50% branches; 28 of 30 and 19 of 20
   * - ``clk`` skew, slow / fast
     - 0.324 / 0.164 ns
   * - SRAM clock advance, slow corner
     - coefficient SRAMs 0.576 to 0.693 ns (SRAM 2 misses 0.60 ns), orbit
       0.505 ns, state 0.572 ns
   * - Cells
     - 30,791 synthesized (29,887 without buffers and ties), 38,277 routed
   * - Model read-back, largest difference from flat timing
     - 3.2 ps (``hready`` setup, typical corner)

Revisions A and B gave the figures of release 1.0.1 (run record "Release
1.0.1 run"): setup +1.5633 ns, hold +0.0504 ns (A) and +0.0304 ns (B), 1,523
and 621 cycles, 20.62 mW.
