Power of the 125 MHz grade at 80 kHz
====================================

The grade ``fofb_engine_125`` takes one sample of both planes every 12.5 us
(80 kHz). Its sign-off power figure, 28.74 mW at the typical corner, is the
average over the bench's workload (``+test=workload``). This record traces
the eight SRAM macros' share of that figure against their counted reads and
writes, macro by macro, for revision A and for the grade. It then gives the
grade's power and static IR drop at 80 kHz.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Layout
   * - Revision A, sign-off
     - the whole sign-off run in ``build/signoff_full`` (sign-off 1.6d,
       SIGNOFF PASS)
     - ``build/pnr/final.def``, sha256 ``f3a47268...``
   * - Grade, sign-off
     - ``signoff run -j 4 signoff/fofb_engine_125.toml --only
       parasitics,power,ir -D layout_dir=build/grade_125/power/copy -D
       synth_dir=build/grade_125/power/copy/synth --out
       build/grade_125/power/signoff``
     - a copy of ``build/grade_125/pnr/final.def``, sha256
       ``70ac8d31...``, the layout of releases 1.1 and 1.2
   * - Revision A, trace
     - ``make -f scripts/power.mk power-trace``
     - from the run's ``layout/``
   * - Grade, trace
     - ``make -f scripts/power.mk power-trace-125
       POWER_SIGNOFF_125=build/grade_125/power/signoff``
     - from the run's ``layout/``

The traces ran on the working tree of ``2211c6a`` with the trace's files
added, before the targets joined the own checks. They are now run as ``make
power-trace`` and ``make VARIANT=125 power-trace-125``, each on its part's
own sign-off run. The grade's last sign-off run in ``build/grade_125/signoff_full`` was
partial (lock, design, parasitics and slack only), so it had no power
section, and the grade's power and IR checks were run on their own into
``build/grade_125/power/signoff``. Its 28.74 mW and its drops (0.151% on VDD,
0.178% on VSS) equal the release figures. The grade's layout was being
rebuilt during this work, so the trace copies the run's ``layout/final.def``
and ``layout/final.v`` into its own folder and checks the DEF against the
sha256 that the run's ``report.json`` names.

What the check reads
--------------------

Sign-off's power check runs at the typical corner ``typ_1p20V_25C``
(``corner typ_1p20V_25C`` in the report). Its ``power/power.tcl`` reads the
platform's ``sg13g2_stdcell_typ_1p20V_25C.lib`` and three SRAM views that it
copies into ``power/macro0.lib`` to ``macro2.lib``: the kit's typical views of
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and ``_512x32_`` and sign-off's own copy
of the platform's ``_256x64_``. The copies differ from the kit's files only
in the read data's timing type. Activity is annotated on every pin from
``activity/activity.tcl``, which sign-off's own simulation of the workload
wrote.

The SRAM energy is on the ``A_CLK`` pin, one table for each state of
``A_MEN``, ``A_WEN`` and ``A_REN``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Read, pJ (slow / typical / fast)
     - Write, pJ (slow / typical / fast)
     - Leakage, uW, typical
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 36.08 / 48.27 / 61.97
     - 46.03 / 58.92 / 73.74
     - 0.396
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 29.17 / 36.01 / 45.36
     - 35.05 / 42.32 / 54.86
     - 0.198
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 42.14 / 49.63 / 65.45
     - 53.29 / 63.44 / 78.38
     - 0.198

The typical column is that of the files the check read. The fast column
comes from the SRAMs' ``fast_1p32V_m55C`` views, which stand in at
``fast_1p32V_m40C``.

Counts
------

The trace simulates the workload on the run's routed netlist with the team's
simulator, the kit's cell models and a wrapper (``scripts/power_trace.sv``)
that counts, at every clock edge of each macro, the state of its three
enables at its own pins. Every macro counted the same in both runs:

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
   * - ``u_coef_memory.gen_macro[0..5]``, each
     - 11,520
     - 960
   * - ``u_orbit_arbiter``
     - 3,744
     - 4,032
   * - ``u_state_arbiter``
     - 10,560
     - 1,200

Each count equals the duty of ``A_REN`` or ``A_WEN`` in sign-off's activity
file times its ``A_CLK`` edges, to the cycle. The trace fails when they
differ by more than two cycles.

Trace
-----

Own figure = counted cycles of each state times that state's ``A_CLK``
energy, over the check's window, plus the other pins' internal power, the
switching power and the leakage as sign-off computed them. All figures are at
the typical corner, mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Revision A, own
     - Revision A, sign-off
     - Grade, own
     - Grade, sign-off
   * - each coefficient SRAM
     - 0.490
     - 0.057
     - 0.549
     - 0.060
   * - orbit SRAM
     - 0.245
     - 0.021
     - 0.274
     - 0.022
   * - state SRAM
     - 0.481
     - 0.054
     - 0.539
     - 0.057
   * - all eight
     - 3.664
     - 0.418
     - 4.104
     - 0.439
   * - check's total with the own macros
     - 23.86
     - 20.62
     - 32.41
     - 28.74

The windows are 1,272,287 ns (revision A) and 1,135,452 ns (grade). The
coefficient reads alone of revision A's window come to 2.6 mW, as the
specification estimates.

The cause is the weighting of the clock pin's tables. OpenSTA weights each
``when`` table by the probability of its condition, and takes the enables as
independent, so the read table (``A_MEN & !A_WEN & A_REN``) gets
0.0952 x 0.9927 x 0.0879 = 0.0083 of the cycles on coefficient SRAM 0 of
revision A. The wrappers drive ``A_REN`` as ``enable & ~write``, so a read
takes the whole duty of ``A_REN``, 0.0879, ten times more. The trace
reproduces sign-off's internal power of each macro with that model to within
0.0004%, and the check fails beyond 1%. The standard cells have ``when``
conditions only on leakage, so the logic is not affected.

The check's figure therefore leaves out about 90% of the macros' internal
energy, 3.25 mW on revision A's workload and 3.67 mW on the grade's.

Power at 80 kHz
---------------

The workload is not a steady 9.4 kHz. Of the grade's 1,135 us, the bench
loads references, parameters and coefficients over the bus until 980.4 us,
and the twelve samples follow. The first eight run back to back, one every
12,975 ns (77.07 kHz), so the workload's average mostly measures the bring-up
and cannot be scaled by 80/9.4.

The trace therefore dumps the block's nets over those eight samples (980,957
to 1,084,757 ns) on the routed netlist, turns the dump into the activity of
every net and computes each instance's power in OpenROAD with the run's
parasitics. The macros take their counts in the window and the Liberty of
the corner. The dynamic power is scaled by 12,975 / 12,500 = 1.038 to 80 kHz
and the leakage is kept. The window's sample period holds 0.5 us more idle
cycles than the rate's, so the figures are upper bounds, at most 4% over.
The same session with sign-off's activity gives sign-off's 28.743 mW in
every group (clock 7.356, sequential 19.162, combinational 1.786, macros
0.439 mW).

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Typical, 1.20 V
     - Fast, 1.32 V
   * - clock tree and gates
     - 9.34
     - 11.50
   * - registers
     - 30.65
     - 36.44
   * - other logic
     - 11.24
     - 13.67
   * - macros (own, from counts)
     - 28.12
     - 36.61
   * - total
     - 79.35
     - 98.22
   * - supply current
     - 66.1 mA
     - 74.4 mA

The six coefficient SRAMs read 960 rows each a sample and take 22.3 mW at
the typical corner and 29.1 mW at the fast one, as the specification
estimates. The timer's duty model gives 16.25 mW (typical) for all eight
macros in the window, so with the model the total would read about 12 mW low.

IR drop at 80 kHz
-----------------

``scripts/power_trace.tcl`` solves the static drop with OpenROAD's
``analyze_power_grid`` on the routed DEF, as sign-off's ``ir`` check does:
each instance's power set from a table, the kit's layer resistances from the
run's ``ir`` script, and every pin shape of a net held at the supply. With
sign-off's instance powers it gives sign-off's drops, 1.81 and 2.14 mV.

.. list-table::
   :header-rows: 1

   * - Power
     - VDD
     - VSS
   * - workload, typical (sign-off's)
     - 1.81 mV, 0.151%
     - 2.14 mV, 0.178%
   * - 80 kHz, typical
     - 2.96 mV, 0.247%
     - 3.45 mV, 0.287%
   * - 80 kHz, fast
     - 3.22 mV, 0.244%
     - 3.75 mV, 0.284%

The limit is 3% on each rail. Sign-off's drops scaled linearly with the total
would give 0.42% and 0.49% at the typical power. The own figures are lower,
since much of the added power is in the SRAMs along the core's edges, while
the worst nodes are clock-tree leaves in the middle of the core.

The solver adds the timer's own estimate of each cell's power to the set
power whenever a Liberty is loaded. With the standard cells' Liberty loaded
and every set power at zero, it still gave 0.59% on VDD. The drop sessions
therefore read no Liberty, as sign-off's do.

Checks
------

``make -f scripts/power.mk power-trace-125`` writes
``build/grade_125/power/power_trace.rpt`` and prints ``PASS
power_trace_125`` or ``FAIL power_trace_125 ...``. It reads the run folder in
``POWER_SIGNOFF_125`` (default ``build/grade_125/signoff_full``). It fails on a
missing report section, Liberty table, instance row or count, on counts that
disagree with sign-off's activity, on a session that does not reproduce
sign-off's figures, and on an 80 kHz drop over the limit. ``power-trace``
does the macro trace alone for revision A into ``build/power``.

``make -f scripts/power.mk test-power-trace-125`` spoils three copies of the
run (``tests/cases/power_trace/spoil.py``) and passes only if the trace
fails on each for its reason:

.. code-block:: text

   FAIL power_trace_125 build/grade_125/power/tests/no_power_section/report.json has no power section, listed as not run
   FAIL power_trace_125 sign-off's instances.tsv has no macro rows
   FAIL power_trace_125 .../no_read_energy/power/macro0.lib: RM_IHPSG13_1P_1024x32_c2_bm_bist has no read energy on A_CLK (A_MEN & !A_WEN & A_REN)
   PASS: the power trace rejects a run without its power section, macro rows or read energy

The grade's trace took 10.5 minutes, most of it the simulation with the
dump (279 s), reading the dump and the six OpenROAD sessions, two at a time.
Revision A's took 10 s.

Not checked
-----------

- The trace was not run on the default folder ``build/grade_125/signoff_full``,
  which a whole sign-off run of a rebuilt layout was rewriting at the time.
- The drop over the limit was not provoked, so the test covers the missing
  inputs only.
- The activity comes from a simulation without cell delays, as sign-off's
  does, so glitch power is left out. The slow corner was not run.
- The 80 kHz figures rest on the bench's sample data and on the back-to-back
  window. The exact figure needs the idle cycles of a 12.5 us period, which
  the locked bench cannot make.
