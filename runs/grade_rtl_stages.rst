RTL stages of the 125 MHz grade
===============================

The grade ``fofb_engine_125`` runs the engine at 8.0 ns. Its RTL differs from
revision A only inside ``ifdef FOFB_GRADE_125`` blocks, and only
``design_125.json`` sets that define. Four stages were added one at a time,
and after each one the grade's testbench and a placement were run. Every run
below is on commit ``06fbe54`` with the stages named in its row added as
uncommitted changes to ``rtl/``. The tree also held uncommitted changes
outside ``rtl/`` that are not part of this work, some made during these runs
(make files, and the clock tree and routing entries of the grade's layout
settings). The synthesis script, flow scripts, constraints and design file
that these runs read did not change during them. The baseline is the existing
placement in ``build/grade_125``. You can repeat the runs with::

  signoff run -j 4 signoff/fofb_engine_125.toml --only lock,design,bench --out DIR
  make VARIANT=125 BUILD=DIR place

Placed timing is at the slow corner with scan flops, clock gates, OCV
derates, 0.29 ns of setup uncertainty and ideal clocks. The slack of a unit
is its worst path in ``pnr/reports/place_units.rpt``.

Baseline
--------

Revision A's RTL with the grade's constraints (``build/grade_125``) placed at
-0.302 ns worst and -102.8 ns TNS. Four units missed::

  u_orbit_input             -0.302  bpm_data[31] -> u_orbit_input.expected_index[6]$_DFFE_PP0P_/D
  u_coef_memory             -0.292  u_coef_memory.gen_macro[2].u_sram.u_macro/A_DOUT[15] -> u_coef_memory.gen_macro[2].captured[15]$_DFF_P_/D
  u_matrix_array            -0.256  u_matrix_array.gen_row[1].operand[10]$_DFFE_PP_/Q -> u_matrix_array.gen_lane[4].u_mac_lane.product[32]$_DFF_P_/D
  u_sequencer               -0.076  bpm_data[31] -> u_sequencer.input_done$_DFFE_PP0P_/D

The BPM pins have 4.9 ns of input delay, so any logic behind them misses. The
row copy of the operand drove four lanes across a macro row, and 1.8 ns of its
path to lane 4's product was the buffering of that fan-out. The coefficient
SRAM read is left to the clock tree, which clocks those macros ahead of their
capture registers. On the same RTL the testbench gave 1,523 cycles a sample
and 621 cycles of latency.

Stage 1: pin registers and read queue
-------------------------------------

``bpm_valid``, ``bpm_data`` and ``sample_tick`` are registered at the pins,
and ``bpm_ready`` is a register of the orbit input. A word is judged (plane
and index, bad or discarded) as it leaves the pin register, in the same cycle
as a tick taken with it, so ticks and words keep the order in which they were
taken. Only its target read can wait. While the host holds the orbit SRAM, the
read goes into a two-entry queue. ``bpm_ready`` drops only when a word offered
now could find the queue full two cycles later, which the orbit arbiter tells
one cycle ahead. The queue then keeps one word a cycle, and a queue overflow
is asserted against (``queue_bound``).

The locked testbench puts reads into the queue in its ``backpressure`` run
only. The queue fills there, but that run also passes with ``bpm_ready`` tied
high, so the testbench does not test the rule that drops it. The queue was
therefore also checked alone by a bounded model check of 30 cycles
(SymbiYosys, outside the project) with any pattern of words, ticks and host
cycles. It never overflows, and with the grade's host cycles, which never hold
the SRAM two cycles in a row, ``bpm_ready`` is never low two cycles in a row.
The same check with ``bpm_ready`` tied high failed at cycle 6.

The stage adds 122 registers and one cycle of latency. ``SAMPLE_CYCLES``
counted from the registered tick in these runs, so a sample kept its count.
The tick's cycle in its pin register was added to the count afterwards (see
below).

Stage 2: operand copy in each lane
----------------------------------

The two row copies of the operand are replaced by one copy in each lane,
loaded in the same cycle from the operand register between the rows. Each
copy falls in its lane's placement band (lane 4's band grew from 1,642 to
1,723 cells), so every multiplier starts from a register beside it. The
stage adds 108 registers and no cycle. The lanes' worst path now starts at
the coefficient register, at +0.752 ns, so the product was not split.

Stage 3: corrector unit
-----------------------

The filter's multiply by the inverse gain and the state update's multiply by
the weight are each split at bit 9 of their signed operand into two partial
products, which the next stage adds to the width of the full product. The
new state word is registered before its write. The pipeline grows from 11
to 14 stages:

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Grade
   * - parameter read, state read
     - start, stage 0
     - start, stage 0
   * - kick taken
     - stage 3
     - stage 3
   * - setpoint pushed
     - stage 8
     - stage 9
   * - state written
     - stage 10
     - stage 13

The added depth must be a multiple of three, so that the state write keeps the
third slot of each three-cycle start. Only one of the three stages goes before
the push, because a corrector reserves its setpoint entry at its start, and
with four entries a push at stage 10 would hold each reservation long enough
to delay every fourth start by one slot. The unit still owns the state SRAM
from each state read to its write. The stage adds 243 registers, three sample
cycles and one cycle of latency.

Stage 4: reference write
------------------------

A reference write now registers ``sat24(reference + prediction)`` in a new
step between the reference write and the target write, and writes the target
from that register. It takes five cycles from grant to done instead of four,
and holds the SRAM in the first, third and fifth. No write-back or
initialization item is taken in any host step, as in revision A, and the
assertion ``reference_write_alone`` in ``rtl/fofb_orbit_arbiter.sv`` checks
that no item is taken and none is in flight while a reference write runs
(finding R15 of the design review). In a copy of the RTL in which a host
access could start with write-back items in flight, the assertion failed in
``test=races`` and ``test=random +seed=1``.

Note that in revision A the prediction already lands in the orbit
arbiter's capture register ``read_data`` at the pin edge, and the target
adder starts from that register, not from ``A_DOUT``. The grade's worst
orbit path is ``A_DOUT`` into ``read_data`` (+0.648 ns in the last run), which
has no logic, so this step buys no slack. It adds 24 registers and no cycle
to a sample.

Results
-------

.. list-table:: Worst placed slack by unit (ns)
   :header-rows: 1

   * - Unit
     - Baseline
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Final
   * - ``u_coef_memory``
     - -0.292
     - -0.289
     - -0.290
     - -0.290
     - -0.291
     - -0.289
   * - ``u_orbit_arbiter``
     - 0.206
     - 0.563
     - 0.557
     - 0.557
     - 0.554
     - 0.648
   * - ``u_matrix_array``
     - -0.256
     - 0.154
     - 0.752
     - 0.713
     - 0.809
     - 0.758
   * - ``u_corrector_unit``
     - 0.481
     - 0.823
     - 0.710
     - 0.686
     - 0.609
     - 0.843
   * - ``u_setpoint_output``
     - 0.409
     - 0.761
     - 0.780
     - 0.724
     - 0.750
     - 0.906
   * - ``u_sequencer``
     - -0.076
     - 0.698
     - 1.181
     - 1.189
     - 0.997
     - 0.991
   * - ``u_orbit_input``
     - -0.302
     - 0.802
     - 0.787
     - 0.926
     - 0.833
     - 1.179
   * - ``u_state_arbiter``
     - 0.625
     - 1.366
     - 1.336
     - 1.286
     - 1.281
     - 1.401
   * - ``top``
     - 0.062
     - 1.953
     - 1.906
     - 1.907
     - 1.937
     - 1.978
   * - worst, after placement
     - -0.302
     - -0.289
     - -0.290
     - -0.290
     - -0.291
     - -0.289
   * - TNS, after placement
     - -102.8
     - -100.6
     - -100.7
     - -100.7
     - -100.7
     - -100.6

"Final" is stage 4 after its comments were settled and the queue's write
index was simplified, which took 25 cells off. Units outside the table had
at least 0.99 ns in every run. Units that a stage did not touch still moved
from run to run, the lanes by 0.41 ns from the baseline to stage 1 and the
corrector unit by 0.23 ns from stage 4 to the final run, so a single run's
figure is good to a few tenths of a nanosecond.

.. list-table:: Synthesis and testbench
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Cycles a sample
     - Latency, cycles
   * - baseline
     - 29,614
     - 6,241
     - 1,523
     - 621
   * - stage 1
     - 30,140
     - 6,363
     - 1,523
     - 622
   * - stage 2
     - 30,240
     - 6,471
     - 1,523
     - 622
   * - stage 3
     - 30,665
     - 6,714
     - 1,526
     - 623
   * - stage 4
     - 30,822
     - 6,738
     - 1,526
     - 623
   * - final
     - 30,797
     - 6,738
     - 1,526
     - 623

The limits are 1,550 cycles and 850 cycles. Every run passed all twelve
testbench runs. On the final RTL the grade's coverage run reached 99.1% of
lines and 99.5% of branches, and revision A's testbench passed with 1,523 and
621 cycles. Revision A synthesized without the define gives a netlist with
sha256 ``38c540ca4755c1a4704a6df0eb6acb2187382f2734cad8b70d1ec3edebfc2761``,
the same as ``build/synth/fofb_engine.v``. The grade's mutant run on the
final RTL caught 28 of 30 mutants over all modules and 18 of 20 in control
logic, and its four survivors lie in revision A's logic.

Two changes followed these runs. The assertions now wait for a known core
reset (``disable iff (rst_n !== 1'b1)``), because the four-state reset
simulation fired ``queue_bound`` at the first clock edge, before the core
reset synchronizer had settled (commit ``3c25f09``). The sequencer then starts
``SAMPLE_CYCLES`` at 2 instead of 1 in the grade, so that the figure counts the
tick's cycle in its pin register and still runs from the tick at the pin.
The workload run gave 1,527 cycles a sample and 623 of latency after it.

What is open
------------

The whole TNS at placement is the coefficient SRAM reads, which wait for the
clock tree's SRAM advance (run record "Clock tree of the 125 MHz grade").
Synthesis of the grade prints the note FLOW-051 (no reset named, ``hresetn``
and ``rst_n`` taken as resets), which it did not print for revision A's RTL.
