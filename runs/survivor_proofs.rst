Proofs of the surviving mutants
===============================

The mutation check of sign-off (``make mutants``) leaves three mutants of
``fofb_engine`` alive. Its own proof runs for about a minute with the SRAMs cut
out, and decides none of them. Each of the three is now proved harmless by an
unbounded proof on the original RTL, and you can repeat all of them with::

  make prove-survivors          # six proofs, about 90 s
  make test-prove-survivors     # each proof on a bad mutant, about 45 s

The targets come from ``tests/survivors/survivors.mk``, and the work lands in
``build/survivors``. ``tests/survivors/prove.tcl`` runs Yosys and SymbiYosys
with one solver process for PDR and two for k-induction, and prints a
``PASS`` or ``FAIL`` line for each proof. CI runs both targets, and
``prove-survivors-revc`` and ``test-prove-survivors-revc`` run the same
proofs and bad mutants on revision C's patched RTL.

The mutation check's own verdicts on these mutants vary with the load of the
machine, so its counts can differ between runs of the same commit.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What was proved
     - Method
     - Result
     - Time
   * - 23
     - ``model_read = model_issue`` (``fofb_sequencer.sv:286``)
     - ``sample_start`` and ``model_issue`` are never high together
     - k-induction, depth 3
     - pass from both starts
     - 13 s, 15 s
   * - 95
     - ``read_done <= 1'b1`` (``fofb_state_arbiter.sv:53``)
     - the mutant's read data equals the engine's at every load
     - k-induction, depth 2
     - pass from both starts
     - 18 s, 15 s
   * - 100
     - ``host_read_half`` loads without a grant (``fofb_state_arbiter.sv:103``)
     - the mutant's half equals the engine's where the access port takes the read
     - PDR
     - pass from both starts
     - 12 s, 13 s

The times are wall time for the whole proof, from reading the RTL to the
verdict. The solvers themselves took 2 to 4 s of each, for example::

  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.
  engine_0: Property proved.  Time =     0.06 sec

What was proved
---------------

These are safety proofs on the original design, not miters of the mutant
against the original. Each one carries, beside the engine, a copy of the
register or logic that the mutant changes (``check_*.sv``), and asserts that
the copy agrees with the engine wherever the engine uses that value. Because
the mutant differs from the original only in that logic, the mutant's every
other register then follows the original's cycle by cycle, and its ports do
too.

Mutant 23 changes ``model_read`` only in a cycle where ``sample_start`` and
``model_issue`` are both high. The proof shows that this never happens,
together with the steps that make the claim inductive (``sequence_facts.sv``):
input stops before the first y pass can start, the model sweep starts only
after every corrector is written back, and initialization and samples take
turns. The reason given with the mutant holds.

Mutant 95 captures the state SRAM's output in every cycle. The reason given
with it does not hold as stated. A core reset that falls between a read and
its capture leaves ``read_done`` low with the macro output different from
``read_data``, and PDR found such a trace of 6 cycles from the zero start.
The two designs then hold different ``read_data`` until the next read, but no
consumer loads it in that time. ``read_data`` has three readers: the corrector
unit, which takes it into its pipeline in every cycle, the operand register
of the matrix array, which takes it only on ``take_valid`` with
``take_from_state``, and the host read data, which the access port takes only
on ``memory_read_done`` with ``state_done``. The proof therefore runs a second
corrector unit on the mutant's data and compares the setpoint word at each
push, the state write data wherever a write follows, the unit's control in
every cycle, the operand and the host read data. The mutant's ``wdata``
register can then differ from the original's only after a read request, while
the macro ignores ``A_DIN``.

Mutant 100 changes only ``host_read_half``, which feeds only the host read
data. The proof compares it where the access port loads ``held_rdata`` from
the state arbiter, and the claim given with the mutant holds there.

How the design is modelled
--------------------------

* The fabric side is cut at the crossing. ``req``, ``held_addr``,
  ``held_wdata`` and ``held_write`` take any value in every ``clk`` cycle, so
  the proofs hold for any ``hclk``. The AHB slave itself is unchanged by all
  three mutants.
* Each ``sg13g2_slgcp_1`` is replaced by an enable on the registers behind it
  (``ungate.py``), which is what a latch-based gate does at a rising edge. The
  script stops if any register is then left on another clock than ``clk``.
* Each SRAM is an output register that loads a free value at every clock edge
  with ``A_MEN`` and ``A_REN`` high and holds it otherwise
  (``sram_abstract.sv``). The kit's model changes ``A_DOUT`` only at such
  edges, so this covers all of its contents, including unwritten words.
* In the second corrector unit of mutant 95, each product follows the engine's
  unit wherever both take the same operands and is free elsewhere
  (``share_products.py``). That covers any multiplier. Without it the
  induction step did not finish in 240 s.
* Asynchronous resets are taken at the clock edge (SymbiYosys's usual
  model). With ``test_mode`` low the core reset is synchronous anyway.
  ``rst_n``, ``test_mode``, ``scan_en`` and every other input are free.
* Each proof runs from two starts: every register at zero, as in the
  mutation check, and a core reset in the first cycle with every register
  that the reset leaves alone free.

Bad inputs
----------

``make test-prove-survivors`` runs each proof from the zero start on a copy of
the RTL with one line changed, under ``build/survivors/bad_*``, and fails
unless the proof fails with an assertion. The bad mutants of 23 and 100 sit
in files that revision C's patch changes, so on the patched copies the line
to change is found by its text, not by its line number.

.. list-table::
   :header-rows: 1

   * - Proof
     - Bad mutant
     - Result
     - Time
   * - 23
     - ``taking_input <= 1'b1`` in ``fofb_orbit_input.sv:62``
     - induction step fails at two facts of the sequence
     - 15 s
   * - 95
     - ``read_done <= write`` in ``fofb_state_arbiter.sv:53``
     - induction step fails at the host read capture
     - 16 s
   * - 100
     - no ``state == IDLE`` on the address load in ``fofb_access_port.sv:77``
     - PDR trace of 5 cycles
     - 13 s

::

  engine_0.induction: ##   0:00:01  Assert failed in fofb_engine: tests/survivors/sequence_facts.sv:42.5-42.51
  engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 5.  Time =     0.04 sec

For 23 and 95 only the induction step fails, which gives no trace from the
start state. A bounded run by hand found a 6-cycle trace for the bad mutant of
95 and none in 40 cycles for that of 23, whose first model sweep lies far
deeper. From the reset start the bad mutant of 100 needs a trace of 82
cycles. PDR took 138 s to find it in one run and ran out of its 300 s in
another, so the test takes the zero start only.

What did not close
------------------

Miters of the whole engine were tried first for 95 and 100: both copies with
the SRAMs abstracted as above and the read values shared, 12,410 register
bits. PDR, and PDR after signal correspondence, gave no answer in 300 to
400 s. Signal correspondence merged about 4,400 of the 6,200 register pairs of
95, since after a core reset the two copies' ``read_data`` and corrector
pipelines differ as described above. The team's equivalence checker was run
once on 95 (``tools/survivors_equiv.sh``), with the original RTL as
reference and the mutant synthesized by ``tools/synth.tcl``. It gave no answer
within 600 s and found no relation between the registers, as expected of a
check that pairs registers and does not prove an invariant like these.

Not checked
-----------

* The lists of readers of ``read_data`` and ``host_read_half`` above, and the
  step from "agrees at every load" to "equal at the ports", were read from
  the RTL. The proofs do not check them.
* The fabric side, the crossings and metastability are not in the proofs.
  The core's outputs to the fabric side (``ack`` and ``held_rdata``) follow
  from the loads that are checked.
* A reset that rises or falls between two ``clk`` edges in test mode.
