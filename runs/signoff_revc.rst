Sign-off of revision C
======================

Revision C was signed off on the build of ``187f0d7`` (``make revc``, with
the testbench and model patches of ``6321239``, which change no layout), in
``build/revc``, with ``signoff run -j 8 signoff/fofb_engine_revc.toml``.

First whole run
---------------

Every check but ``record`` passed. ``record`` had no row of revision C in
``runs/signoff.csv`` to compare with::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for fofb_engine_revc: run once with --record, and commit it
  SIGNOFF FAIL fofb_engine_revc (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
   * - Setup, slow corner (functional / shift)
     - +0.702 / +7.593 ns
   * - Hold, fast corner (functional / shift)
     - +0.030 / +0.030 ns
   * - Hold, slow corner
     - +0.177 ns
   * - Clock slew
     - 99.1 ps
   * - Sample and latency
     - 1,523 and 621 cycles
   * - Power on the workload
     - 20.76 mW
   * - Static IR drop
     - 0.157%
   * - Cells synthesized (patched RTL), placed
     - 29,600 (28,739 without buffers and ties), 37,208
   * - Utilization
     - 57.1%
   * - Frozen items against revision B's DEF
     - ports, pins, pin order and outline unchanged (4 of 4)
   * - Cells added, removed, resized, moved (sign-off's count)
     - 658, 0, 0, 0
   * - Mutants
     - 96.7% of 30 and 90.0% of 20; survivors 24 and 95 as in revision A,
       and 100 (``fofb_state_arbiter.sv:103``, revision A's logic)
   * - ``rtl``
     - 303 of 20,615 compare points rest on 20,000 random cycles
       (the corrector's split products); the project's ``equiv-revc``
       proves the final netlist equal to the patched RTL in full

Earlier runs on this build folder were stopped and do not count. A run with
``--only logic,timing,layout,decks`` on the first ECO build failed
``clocks`` with 398 ps of clock slew behind the mask's clock gates at the
typical corner (run record "Revision C ECO"), and a whole run on the second
build was stopped when the own metrics found the orbit SRAM out of its
window.

Recording run
-------------

A second whole run on the same build, ``signoff run -j 8
signoff/fofb_engine_revc.toml --record``, wrote revision C's 15 figures to
``runs/signoff.csv`` and gave the verdict::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fofb_engine_revc: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal those of the first run above. The run with the release
bars is the release 1.2 run (run record "Release 1.2 run"), on the same
layout: SIGNOFF PASS, 31 passed, its ``record`` check 17 of 17 against these
rows.

The build was not quiet during the recording run. ``make revc-picture`` at
15:44 found ``eco/revc.mk`` changed (its picture rule was added), so it ran
the ECO again and rewrote ``build/revc/final.def`` while the run was
reading the layout. The ECO repeats exactly: the DEF that it wrote has the
same sha256 (``f92e8d9b...``) as the one before, and the 32 inputs that the
two runs' reports list, DEF, GDS and netlists among them, are equal. A later
``make revc`` wrote the GDS again from the same DEF, and its sha256 differs
from the one that the runs read (``6302d72e...``). That GDS was not compared
further, and no sign-off run has read it.

Mask run on the netlists
------------------------

Sign-off's ``gatesim`` runs the twelve released runs on the resynthesized
netlist and on the final netlist, and its extra bench runs ``test=mask`` on
the patched RTL only, for ``coverage`` and ``mutants``; the ``bench`` and
``gatesim`` items list no mask run. The own check ``bench-mask-revc``
(``scripts/bench_run.tcl``, added in ``31cabee``) therefore runs the mask run
four-state in the simulator, with the kit's cell and SRAM models, on all
three. On the build of ``187f0d7`` (final DEF ``f92e8d9b...``), with the
scripts of ``c6357a7``::

  PASS bench_mask_revc_rtl BENCH PASS in 2 s
  PASS bench_mask_revc_synth BENCH PASS in 8 s
  PASS bench_mask_revc_final BENCH PASS in 10 s
  PASS bench_mask_revc the mask run passes on the patched RTL and on both netlists

On the final netlist the run reports the same samples as on the RTL: 1,522
or 1,523 cycles from tick to idle, the racing BPMs split 4 and 3 between the
old and the new bit, the misnumbered disabled word dropped and the sample
abandoned, and the access at the core reset's release answered with ERROR (``hresp`` 1), as on the RTL. On revision
B's final netlist, which has no mask, the same run fails at once
(``test-bench-mask-revc``)::

  FAIL bench_mask_revb_final the simulator ended with child process exited abnormally after 5 s, first error: [63300] ERROR ID read 46424531

What the bench does not check
-----------------------------

The bench cannot fix the exact cycle at which a mask write from the bus takes
effect, so for a BPM that races the write it checks only that the word takes
either bit and that both outcomes occur over the run. The access at the core
reset's release got an ERROR response in every seed tried, so an OKAY answer
there is not checked. The registers run writes 0x28 back to zero after its
read-back, a change of its stimulus beyond the ``ID`` and 0x28 checks. The
misnumbered disabled word of the mask run carries a wrong index, and no word
with a wrong plane is sent.
