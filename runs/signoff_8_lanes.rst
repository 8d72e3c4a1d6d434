Revision A sign-off at 8 lanes
==============================

This run rebuilt revision A at 8 lanes from a clean checkout of commit
``87c2109`` with ``make signoff SIGNOFF_FLAGS=--record``: synthesis, every
layout stage to GDS, the scan shift simulation of the final netlist, the whole
sign-off command and the project's own checks. It gave SIGNOFF PASS, every
own check passed, and it wrote ``runs/signoff.csv``. The rebuild took about 35
minutes, most of it in the sign-off command's mutants, gate simulation and IR
drop checks.

It was the first whole run at 8 lanes. A physical run of the checks that do
not need the bench, on the layout of commit ``9b0fa30``, had failed only in
``electrical`` on constant nets, as the placement record at 8 lanes describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 lanes (``8a6a90f``)
     - 8 lanes (``87c2109``)
   * - Verdict
     - PASS
     - PASS
   * - Sample, tick to idle (cycles)
     - 1,077 (limit 1,280)
     - 1,523 (limit 1,550)
   * - Last BPM word to last setpoint (cycles)
     - 403 (limit 600)
     - 621 (limit 850)
   * - Worst setup slack over every mode and corner (ns)
     - 1.426
     - 1.563
   * - Worst hold slack (ns)
     - 0.062
     - 0.050
   * - Standard cells synthesized, routed
     - 35,509, 42,512
     - 29,129, 36,550
   * - Die area (um2)
     - 3,146,340
     - 3,021,537
   * - Static IR drop, VDD and VSS
     - 0.124%, 0.094%
     - 0.156%, 0.157%
   * - Power on the workload, typical corner (mW)
     - 21.36
     - 20.62
   * - Exceptions, endpoints they cover
     - 18, 342
     - 18, 342

Verdict lines::

  PASS  bench        16 of 16 items passed, 449 s
  PASS  coverage     3 of 3 items passed, 463 s
  PASS  drc          3 of 3 items passed, 957 s
  PASS  mutants      2 of 2 items passed, 1217 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_sample_cycles=1523 bench_latency_cycles=621 synth_cells=29129
  die_area_um2=3.0215e+06 core_area_um2=2.992e+06 cell_area_um2=6.784e+05
  power_mw=20.618 period_ns=9.708 setup_slack_ns=1.5633 hold_slack_ns=0.050378
  SIGNOFF PASS fofb_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Selected items::

  setup/func/slow_1p08V_125C pass 1.5633 ns, u_matrix_array.gen_row[0].operand[5]$_DFFE_PP_/Q
    to u_matrix_array.gen_lane[0].u_mac_lane.product[32]$_DFF_P_/D
  hold/func/fast_1p32V_m40C pass 0.050393 ns, u_state_arbiter.wdata[5]$_DFFE_PP_/Q
    to u_state_arbiter.u_sram.u_macro/A_DIN[5]
  output_setup/func/slow_1p08V_125C pass 1.7449 ns, u_core_reset_sync.sync_stage2$_DFF_P_/Q to bpm_ready
  port_skew/func/slow_1p08V_125C/clk pass 0.098104 ns (at most 0.5), 0 of 413 port registers over
  slew/func/slow_1p08V_125C pass 0 pins over
  drop/VDD pass 0.15558 % (at most 3), 1.87 mV
  drop/VSS pass 0.15667 % (at most 3), 1.88 mV

Own checks of the same run::

  PASS reset_sim_rtl every control output known after both resets
  PASS reset_sim_synth every control output known after both resets
  PASS reset_sim_final every control output known after both resets
  info metrics_utilization 57.2% of the core less the keep-out
  ok   metrics_hold_buffer_share 0.49% of standard-cell area in 353 hold cells, 3295 um2 (under 8%)
  info metrics_clock_clk_slow 6148 registers, insertion 1.465 to 1.954 ns, mean 1.585 ns, skew 0.489 ns
  info metrics_clock_clk_fast 6148 registers, insertion 0.655 to 0.843 ns, mean 0.700 ns, skew 0.189 ns
  ok   metrics_sram_clock_advance_slow SRAM clock pins 0.448 ns ahead of the registers around them on average (0.3 to 0.5 ns)
  info metrics_sram_clock_advance_fast SRAM clock pins 0.189 ns ahead of the registers around them on average
  PASS: scan shift through 8 chains of final.v

The die area goal (at most 3,021,537 um2, the outline frozen with the RTL) was
added to the configuration after this run. A run of ``--only placement,goals``
on the same build passed it, at 3,021,536.6 um2.

Repeat on a new machine
-----------------------

The machine was replaced after this run, and the build folder started empty.
A clean checkout of commit ``d491a1b``, which changes no RTL, constraint or
layout script since ``87c2109`` and adds the die area goal, was rebuilt with
``make signoff SIGNOFF_FLAGS=--record``. It gave SIGNOFF PASS with every own
check passing, in 43 minutes. The routed ``final.def`` and the synthesized
netlist were equal byte for byte to those of a second build in another
folder, and ``runs/signoff.csv`` came out unchanged. Every figure above was
the same. The lock check printed N/A here, since that checkout had no
specification lock beside it. It passed in a run from the working tree on
the same day.

The mutation check drew the same mutants but decided one of them differently.
Survivor 100 (the state arbiter's host grant inverted in the load of
``host_read_half``) was left undecided by the command's own equivalence proof,
so the control draw gave 18 of 20 against 19 of 20. Both are within the bar
of 70%. The three survivors are proved to change no output in the run
record "Proofs of the surviving mutants".

::

  PASS  mutants      2 of 2 items passed, 2443 s
        note: survivor 23 (all): rtl/fofb_sequencer.sv:286: u_corrector_unit.sample_start stuck at 0 ...
        note: survivor 95 (control): rtl/fofb_state_arbiter.sv:53: 'enable & ~write' stuck at 1 ...
        note: survivor 100 (control): rtl/fofb_state_arbiter.sv:103: u_state_arbiter.host_grant inverted ...
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS fofb_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Not checked
-----------

The kit's extra DRC rules are left out of this run, as the configuration
allows for a block of over 10,000 cells, and density rules were not run. A run
of the extra rules on this layout had not finished after 86 minutes (run
record "Revision A extra DRC rules"). The SRAMs are the kit's black boxes. Current
density in the supply grid, scan capture and fault coverage are judged by no
check here. The clock skew figures of the own checks use nominal extraction
and are estimates.
