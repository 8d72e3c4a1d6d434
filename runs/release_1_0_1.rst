Release 1.0.1 run
=================

Release 1.0.1 is commit ``4f63b0b``. A clean checkout of it, with an empty
build folder, was built and judged with ``make signoff
SIGNOFF_FLAGS=--release`` in 58 min 53 s (3,533 s). Revision A's routed DEF
came out byte-identical to release 1.0's (sha256 ``f3a47268...``).

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - Scan shift through 8 chains
     - pass
     - pass
   * - Sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
   * - Own checks
     - reset simulations pass, ``metrics`` fails on two SRAMs
     - reset simulation, instance budget, macros, constraints and
       equivalence pass, ``metrics-revb`` fails on two SRAMs
   * - Own checks on bad inputs
     -
     - ``test-revb-checks`` passes
   * - Hand-off views, read back
     - pass, both modes' models at three corners
     - pass, both modes' models at three corners

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL metrics_sram_clock_advance_slow_coef_memory_1 u_coef_memory.gen_macro[1].u_sram.u_macro at 1.350 ns, 0.502 ns ahead of its 108 registers (0.3 to 0.5 ns)
  FAIL metrics_sram_clock_advance_slow_coef_memory_5 u_coef_memory.gen_macro[5].u_sram.u_macro at 1.343 ns, 0.504 ns ahead of its 108 registers (0.3 to 0.5 ns)
  error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129; see .../signoff_revb/frozen/start.log
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  FAIL: own-checks signoff-revb own-checks-revb

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, worst, slow corner
     - +1.5633 ns
     - +1.5633 ns
   * - Hold, worst, fast / slow corner
     - +0.0504 / +0.1966 ns
     - +0.0304 / +0.1766 ns
   * - Worst transition against its limit
     - within 1.2 ns
     - 0.8472 of 0.9 ns (``_32299_/A``)
   * - Sample, latency
     - 1,523 and 621 cycles
     - the same
   * - IR drop, power on the workload
     - 0.157%, 20.62 mW
     - the same
   * - Coverage, mutants
     - 99.05% lines, 99.48% branches; 29 of 30 and 19 of 20
     - the same
   * - ``clk`` skew over its 6,148 registers, slow / fast
     - 0.510 / 0.175 ns
     - the same
   * - ``clk`` insertion, slow / fast
     - 1.573 to 2.083 / 0.686 to 0.861 ns
     - the same
   * - SRAM clock advance, slow corner, average and range
     - 0.471 ns, 0.337 to 0.504 ns
     - the same
   * - Model read-back, largest difference from flat timing
     - 3.9 ps (shift, slow, ``bpm_valid`` setup)
     - 3.9 ps, the same port

Revision B's ECO round found nothing under 1 ps of hold or over 0.899 ns of
transition and touched no instance, as in release 1.0.

What is not signed off
----------------------

Revision B's ``frozen`` item cannot run: its start is revision A's routed
database, and the sign-off command's OpenROAD cannot read the router's
database schema. It stands in ``signoff/pending`` as a ``tool:`` row, and the
release bars fail on it. Coefficient SRAMs 1 and 5 miss the specification's
0.5 ns of clock advance by 2 and 4 ps in both revisions, and stand as the
project's own rows. So release 1.0.1 signs off revision A with the command,
with two listed misses of its own checks, and revision B with every check of
the command but ``frozen``.
