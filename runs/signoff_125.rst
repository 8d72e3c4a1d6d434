Sign-off of the 125 MHz grade
=============================

The grade was signed off twice on quiet builds, each with
``make VARIANT=125 signoff-grade SIGNOFF_FLAGS=--record``: the scan shift
through its chains, the sign-off command on ``signoff/fofb_engine_125.toml``,
and the grade's own checks. Both runs gave SIGNOFF PASS with 30 checks
passed, and each rewrote the grade's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run, ``d7620cd``
     - Second run, ``fb5a4a1``
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, worst
     - +0.265 ns
     - +0.134 ns, coefficient SRAM 2's read into its capture register
   * - Hold, worst
     - +0.067 ns
     - +0.028 ns, ``scan_in[6]`` into the scan input of
       ``u_corrector_unit.push_index[6]`` at the fast corner
   * - Sample and latency
     - 1,526 and 623 cycles
     - 1,527 and 623 cycles (12,216 ns a sample)
   * - Power on the workload, typical corner
     - 28.89 mW
     - 28.78 mW
   * - Own checks
     - pass
     - ``metrics-125`` fails on the skew and two SRAMs

The first run was made before ``SAMPLE_CYCLES`` counted the tick's pin
register, so its sample figure is one cycle short of the time from the tick
at the pin. The second run is the grade of the release candidate. Its
layout differs from the first because the RTL change moved the placement,
and with it the clock tree (run record "Clock tree of the 125 MHz grade").

Lines from the second run's report::

  PASS  frozen       4 of 4 items passed, 217 s
  goals bench_sample_cycles 1527 (at most 1550)
  goals sample_time_ns 12216 (at most 12500)
  size cells 29887 cells (at most 62000), buffers and ties aside
  slack setup/func/slow_1p08V_125C 0.13357 ns (at least 0), u_coef_memory.gen_macro[2].u_sram.u_macro/A_DOUT[15] to u_coef_memory.gen_macro[2].captured[15]$_DFF_P_/D
  slack hold/func/fast_1p32V_m40C 0.027653 ns (at least 0), scan_in[6] to u_corrector_unit.push_index[6]$_DFFE_PP0P_/SCD
  electrical slew/func/slow_1p08V_125C 0 pins over; worst rebuffer3156/A 0.7145 ns (at most 0.9)
  ir drop/VSS 0.17517 % (at most 3), 2.1 mV at _47307_ (966.24, 956.046)
  mutants all 93.333 % (at least 85), 28 of 30 caught
  mutants control 95 % (at least 70), 19 of 20 caught
  coverage lines 99.105 % (at least 90), 886 of 894 covered
  SIGNOFF PASS fofb_engine_125: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` check compared the grade's routed DEF with revision A's and
found no change in ports, pins, pin order or outline. The ``rtl`` check
proved 6,402 of the 6,738 registers' next states and left 335 compare points,
among them the corrector unit's split products (``filter_high_2b``), to
20,000 random cycles, in which it found no difference. The project's own
equivalence check (``equiv-125``) proved the stitched netlist equal to the
RTL in full.

Three mutants survived the second run. Mutant 24 (``~sample_start`` in the
sequencer's model read) and mutant 95 (the state arbiter's ``read_done``
enable stuck at 1) are revision A's survivors 23 and 95 in the grade's
numbering, which the project's proofs show to change no output on revision
A's RTL. Those proofs were not run on the grade's RTL. Mutant 4 (the
sequencer's ``abandon_event`` without its reset) is in revision A's logic
too. It did not survive revision A's draws, it was not proved, and why no
testbench run catches it was not analysed. It stays listed. No mutant survived in the
grade's new logic. The one drawn there that did not fail a run (mutant 98,
the queue's full test in ``ready_next`` stuck at 1) was proved equivalent by
the command.

The flow's ECO read +0.066 ns of hold on the same layout with sign-off's
extraction, against sign-off's +0.028 ns on a scan input port. The flow
times port hold paths from its own view of the port budgets, and this gap
was not traced further.

The grade's power, 28.74 mW on the workload at the typical corner in the
release 1.1 and 1.2 runs, is sign-off's figure. Revision A's sign-off run
gave 0.42 mW for its eight SRAMs, while the coefficient reads of its
workload at the Liberty's read energy come to about 2.6 mW (specification,
section "125 MHz speed grade"). The cause of that difference was not found.

The testbench covers the grade's ``bpm_ready`` rule only lightly. Only the
backpressure run fills the read queue, and the twelve runs also pass with
``bpm_ready`` held high. The testbench is locked, so the rule rests on the RTL
assertion ``queue_bound`` and on the bounded model check made outside the
project (run record "RTL stages of the 125 MHz grade"). The grade's own read
queue bench now covers it, and kills mutant 4 as well (run record "Read
queue bench of the 125 MHz grade").
