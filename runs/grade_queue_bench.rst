Read queue bench of the 125 MHz grade
=====================================

In the 125 MHz grade the BPM word, its valid bit and ``sample_tick`` are
registered at the pins. The target read of an expected word waits in a
two-entry queue while the host holds the orbit SRAM, and ``bpm_ready``, now a
register, is low in a cycle only if a word offered then could find two reads
waiting (specification, section "Memory arbitration in the grade"). The locked
testbench fills this queue in its backpressure run alone, and all of its runs
also pass with ``bpm_ready`` held high. The grade therefore has a bench of its
own, ``tb/fofb_engine_125_queue_tb.sv``. It was written from the
specification and the interface description, reaches only the ports, and
uses the locked model for every setpoint and every read.

What the bench checks
---------------------

The bench loads a controller matrix in which corrector ``j`` of each plane
takes BPM ``j`` with weight 1 and BPM ``j + 40`` with weight 256, a model
matrix of zeros, and parameters that make each setpoint equal to its kick
(pole 0, gain 1.0, clamp and rate limit 65,535, both shifts 0). Each word's
position is its target plus a tag of 8 bits that no other word of the sample
has (x tags below 128, y tags from 128). Each setpoint then carries two
residuals. Besides comparing every setpoint with the model, the bench reads
each residual back and names the words that were lost, repeated or moved.

The stream sends one word a cycle. After a sample's first word the bench
starts host accesses one at a time, and only while fewer than 96 words are
taken, so that each one is granted while the words still stream in. With the
stream unbroken and the queue empty at the tick, the first host cycle on the
orbit SRAM queues one read and every later one finds a read waiting. A read or
an ordinary write holds the SRAM for one cycle and a reference write for
three, so for H host cycles ``bpm_ready`` must be low in exactly H - 1 cycles
of the input. The bench counts these cycles and compares them with H, and it
fails if a filling sample's accesses give fewer than two host cycles or run
past the input.

.. list-table::
   :header-rows: 1

   * - Case
     - Host accesses during the input
     - Expected
   * - No host access
     - none
     - ``bpm_ready`` never low
   * - One read
     - one orbit read
     - never low, one read queued
   * - One reference write
     - a reference rewritten with its own value
     - low in exactly 2 cycles
   * - Reads, three samples
     - reads of references and targets
     - low in H - 1 cycles
   * - Mixed, three samples
     - reads, reference writes and scratch writes, with ID, coefficient and
       parameter reads between them, then 0, 10 or 20 discarded words with
       reads
     - low in H - 1 cycles, high while words are discarded
   * - Gaps, two samples
     - reads, with 8% of the words after 1 to 3 idle cycles
     - low in at most H cycles
   * - Idle engine
     - 12 orbit reads while 30 words arrive
     - never low, words counted in ``DISCARDED_WORDS``
   * - Tick during the input
     - reads while a tick abandons a sample after 60 words and the next
       sample follows at once
     - the new sample's words in place, ``ABANDONED`` one more
   * - Core reset in test mode with ``clk`` stopped, 1, 2 and 3 edges after
       an abandoning tick
     - none
     - every register at its reset value, ``ABANDONED`` 0
   * - Mixed, after the resets
     - as above
     - low in H - 1 cycles

In every cycle the bench also checks that ``bpm_ready`` is low only while an
orbit access is open (or within 3 cycles of its response), is never low two
cycles in a row, is high while no sample takes input (from the fourth cycle
after a sample's last word), and is low in reset.

Runs
----

All runs were made on the working tree that adds this bench, on the grade's
build of release 1.2 (synthesized netlist sha256 ``4c6c7e1c...``, final
netlist ``4fa654c4...``, routed DEF ``70ac8d31...``), with ``+seed=1``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - RTL, synthesized and final netlists, four-state
     - ``make VARIANT=125 bench-queue-125``
     - BENCH PASS in 2, 5 and 7 s
   * - Extra bench under sign-off
     - ``signoff run signoff/fofb_engine_125.toml --only coverage``
       ``--out build/grade_125/bench_queue_coverage``
     - BENCH PASS in 0.8 s; lines 99.103%, branches 99.504%, as without it
   * - Design checks
     - ``... --only lock,design --out build/grade_125/bench_queue_design``
     - lock 3 of 3, design 14 of 14
   * - Bench check
     - ``... --only bench --out build/grade_125/bench_queue_try``
     - 16 of 16 items, the twelve released runs only
   * - Mutants without the extra bench
     - ``... --only mutants --out build/grade_125/mutants_try``
     - 28 of 30 and 19 of 20, survivors 4, 24 and 95
   * - Mutants with the extra bench
     - ``... --only mutants --out build/grade_125/bench_queue_mutants``
     - 29 of 30 and 19 of 20, survivors 24 and 95

The bench's count of ``bpm_ready``'s low cycles on the RTL::

  one reference write: 144 words, bpm_ready low in 2 cycles of the input, SAMPLE_CYCLES 1529
  reads 0: 144 words, bpm_ready low in 3 cycles of the input, SAMPLE_CYCLES 1530
  mixed 2: 144 words, bpm_ready low in 4 cycles of the input, SAMPLE_CYCLES 1529

On the RTL and on both netlists the count of each sample with an unbroken
stream equalled H - 1. Seeds 2 to 6 also passed on the RTL. The sign-off
command does not judge an extra bench at a release, and its ``bench`` and
``gatesim`` checks list the twelve released runs only, so the own check
``bench-queue-125`` runs the bench on both netlists.

Bad input
---------

``make VARIANT=125 test-bench-queue-125`` copies the grade's RTL to
``build/grade_125/bench_queue/tests/full_removed`` with both assignments of
the orbit input's ``ready_next`` tied to 1, so that ``bpm_ready`` never drops
for a full queue (``tests/cases/bench_queue_125/patch_rtl.py``). The bench
failed at the first sample whose host access filled the queue, and the RTL's
``queue_bound`` assertion fired as well::

  ERROR one reference write: bpm_ready low in 0 cycles of the input, expected 2 for 3 host cycles on the orbit SRAM
  ERROR one reference write: x words lost 16 17 18 19 20 21 22 23 24 25 40 41 58 59 60 61 62 63 64 65, repeated 14, ...
  PASS: the read queue bench rejects the RTL without the queue's full condition

In a trial by hand, not kept as a test, only the look-ahead term of the
high-ready branch was removed, and the bench failed on ``bpm_ready`` low two
cycles in a row.

Mutant 4
--------

Sign-off draws mutant 4 in ``rtl/fofb_sequencer.sv`` line 211 as
``u_sequencer.abandon_event is never reset``. In the mutated netlist the flop's
reset pin is held inactive, so it loads ``abandon`` at every ``clk`` edge. A
reset that spans an edge loads 0 there, since the core reset clears
``ENABLE`` and the input, so the two designs differ only after a reset with
no ``clk`` edge. In that case the flop still holds the abandoning tick after
the release, and ``ABANDONED`` counts it. The locked testbench's
``core_reset`` run stops ``clk`` one edge after the tick at the pin, which in
revision A is the edge that sets ``abandon_event``. In the grade the tick
spends that edge in its pin register, so the run does not catch the mutant.

The new bench stops ``clk`` 1, 2 and 3 edges after the tick and resets the
core in test mode. At 2 edges the mutant fails::

  ERROR core reset with clk stopped 2 edges after an abandoning tick: ABANDONED reads 1 after the reset
  ERROR read of 0018 gave 00000001, expected 00000000

Sign-off's mutation check with the extra bench marks mutant 4 caught by
``fofb_engine_125_queue_tb.seed=1``. Its verdicts can vary with the machine's
load, so ``make VARIANT=125 test-survivor-4-125`` builds the mutant as an RTL
copy (``abandon_event`` moved to a flop without reset) under
``build/grade_125/bench_queue/tests`` and passes only if the bench fails with
the error above. It passed in 3 s. Survivors 24 and 95 are revision A's 23 and
95, whose proofs were not run on the grade's RTL here. ``make prove-survivors
test-prove-survivors`` on revision A still passes all 6 proofs and rejects all
3 bad mutants (52 s).

Not checked
-----------

* Host accesses are started one at a time, so a sample sees about four of
  them, and these runs had at most 5 host cycles on the orbit SRAM in one
  sample.
* The exact count holds only for an unbroken stream. With gaps only the upper
  bound is checked.
* No word is sent in a tick's cycle, ``setpoint_ready`` stays high, and no
  core reset in normal mode falls on a filled queue.
* The sparse controller matrix and the zero model matrix leave the
  arithmetic, the model sweep and the write-back of predictions to the locked
  testbench.
