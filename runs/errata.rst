Errata in revision C and metal revision 1
=========================================

Two faults of the RTL that every part shares were mended in revision C and
metal revision 1 of the grade, each by its own ECO, and both parts were signed
off again with ``--record``. Revisions A and B keep both faults, since the
customer's requirements freeze their function, and so do the grade's base
layers, on which metal revision 1 is built.

Faults
------

A transfer in the first two ``hclk`` cycles after ``hresetn`` rises was
answered OKAY and not performed. The AHB slave took its reset from a two-stage
synchronizer, which held it for two more edges while ``hreadyout`` stood at 1,
so the data phase completed at once and the address was never decoded. The
interface description had made this a rule for the master, and the testbench
started its master only from the third edge.

With ``CONTROL.ENABLE`` clear, a sample that was still taking input was never
abandoned: the sequencer's abandon was ``sample_tick & ctrl_enable &
taking_input``. The orbit input went on accepting the expected word from any
later period, so a sample stuck on a lost word y 40 was completed by the next
period's words y 40 to 71 and sent 80 setpoints computed from two periods.

Mend
----

``eco/errata_rtl.patch`` is applied after each part's own RTL patch:

- The slave's registers and its two synchronizers are cleared by ``hresetn``
  itself. The functional constraints of both parts (``fofb_engine_revc_func.sdc``,
  ``fofb_engine_125_m1_func.sdc``) time ``hresetn`` as an AHB input, 9 ns
  after the mean ``hclk`` arrival, against recovery and removal, in place of
  the crossing bound, and their configurations drop the fabric reset's
  crossing entry.
- The abandon is ``sample_tick & taking_input``, and ``sample_stop`` (the
  abandon with ``ENABLE`` clear) flushes the pipeline and clears
  ``sample_busy``, ``input_done`` and ``taking_input``.

The model (``eco/errata_model.patch``) ends such a sample and runs a pending
initialization pass. The testbench (``eco/errata_tb.patch``) adds a write of
``SHIFT`` and a read of ``ID`` at the first and at the second ``hclk`` edge
after a fabric reset to the ``fabric_reset`` run, and a sample stuck on a lost
y word, ended by a tick with ``ENABLE`` clear, to the ``stream`` run, also
with ``INIT`` pending and with y 71 in the tick's cycle. The stream run's case
"ENABLE cleared during input" moved its tick after the 144th word, since a
tick during input now abandons the sample.

On each part's RTL without the mend (``make test-errata-bench-revc`` and
``test-errata-bench-m1``), both runs fail::

  ERROR tick with ENABLE clear: ABANDONED read 14 after the tick, expected 15,
    so the sample waiting for y word 40 was not ended
  ERROR fabric reset: SHIFT read 00000909 after a write of 00000809 at edge 1
    after the release, so the write was lost
  ERROR fabric reset: ID read 00000000 at edge 1 after the release, expected
    46424532

Layouts
-------

Revision C's ECO (``eco/revc_eco.tcl``) adds eight cells after its mask
edits: a ``nand2`` and a ``nor2`` for the stop, an ``or2`` for its
complement, two ``or2`` and three ``and2`` before the five registers' D pins.
It moves the fabric reset's test mux input ``_44586_/A1`` from the
synchronizer onto ``hresetn``'s net, so the mux passes ``hresetn`` in both
modes. Round 0 added 660 cells (652 before), and revision B's repair rounds
then added 6 and resized 22, 28 of the 436 instances left::

  eco errata: _44586_/A1 moved to net8581
  round 0: 660 added, 0 resized, 0 moved, 0 removed, 793 nets rerouted
  ok   check_revc_budget_total 667 touched instances against a budget of 1096

Metal revision 1's stage (``eco/m1_eco.tcl``) makes the same edits with eight
spares, and moves the test mux input ``_46862_/A0``. In the grade a buffer
(``load_slew10308``) stands between the synchronizer and the mux, and the
first run stopped on it ("the synchronizer's output reaches
load_slew10308/A, not one test mux"). Both scripts now follow the
synchronizer's output through buffers. The free ``and2`` spares near the
sequencer had gone to the ``SAMPLE_CYCLES`` clear, so three ``mux2`` spares
serve as ANDs, 152 to 355 um from their registers. Round 1 left the stop net
(``spare_5_3_nor20/Y``) and three other nets over 0.9 ns, and round 2
buffered them with a ``buf_4`` and three ``xor2`` spares.

.. list-table::
   :header-rows: 1

   * - Metal revision 1, round
     - Setup, slow / fast
     - Hold, slow / fast
     - Worst transition
     - Pins over 0.9 ns
   * - 0, the grade
     - +0.3912 / +2.2845 ns
     - +0.2357 / +0.0558 ns
     - 0.8906 ns
     - 0
   * - 1, the three changes and the errata
     - +0.3912 / +2.2847 ns
     - +0.2369 / +0.0558 ns
     - 0.9615 ns
     - 26
   * - 2, four nets buffered
     - +0.3912 / +2.2847 ns
     - +0.2369 / +0.0558 ns
     - 0.8753 ns
     - 0

Through the 49 new nets the worst setup is +0.771 ns (slow corner) and the
worst hold +0.336 ns (fast corner). The masks that change are those of
before, Metal1 to Metal5 and Via1 to Via4; ``check-masks-m1`` passes.

A clean clone of ``140ad4e`` rebuilt both layouts byte for byte: revision C's
final DEF ``6ce63524...`` and netlist ``0f8b4f3f...`` (``make revc``, 255 s
from an empty build folder), and metal revision 1's final DEF
``55b9cc95...`` and netlist ``2e80eb24...``. Before the errata, the same
machine rebuilt the released DEFs of revisions A, B and C, the grade and
metal revision 1 byte for byte.

Sign-off
--------

Both runs used ``--record`` on the commit that added this record's layouts
(``1923709``), revision C in 834 s and metal revision 1 in 1,350 s before
its own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C, before
     - Revision C, errata
     - M1, before
     - M1, errata
   * - Verdict
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (30)
     - SIGNOFF PASS (30)
   * - Setup, slow
     - +0.702 ns
     - +0.742 ns
     - +0.391 ns
     - +0.391 ns
   * - Hold, fast
     - +0.030 ns
     - +0.030 ns
     - +0.056 ns
     - +0.056 ns
   * - Worst transition
     - 0.885 ns
     - 0.895 ns
     - 0.875 ns
     - 0.875 ns
   * - ECO changes
     - 658, all added
     - 667 (666 added, 1 resized)
     - 40 spares, 103 nets
     - 50 spares, 130 nets
   * - IR drop, VDD / VSS
     - 0.156% / 0.157%
     - 0.156% / 0.157%
     - 0.161% / 0.191%
     - 0.161% / 0.191%
   * - Cells, synthesized
     - 29,600
     - 29,655
     - 30,860
     - 30,882
   * - Coverage, lines / branches
     - 99.08% / 99.25%
     - 99.09% / 99.26%
     - 99.11% / 99.51%
     - 99.11% / 99.51%
   * - Mutants, all / control
     - 29 / 19
     - 29 / 19
     - 29 / 19
     - 29 / 19
   * - Power, workload
     - 20.76 mW
     - 20.76 mW
     - 30.05 mW
     - 30.05 mW

The survivors are 24 and 95 in both runs, which ``prove-survivors-revc`` and
``-m1`` prove (6 of 6 each). Revision C's own checks pass apart from the
listed clock advance of coefficient SRAMs 1 and 5 (0.511 and 0.514 ns), and
``test-revc-checks`` passes. Revision C's hand-off views read back (64
checks). Sign-off's ``crossings`` now takes ``hresetn`` as synchronous to
``hclk`` and passes, and ``constrained`` names only ``rst_n`` as timed by a
maximum delay alone.

The kit's extra DRC rules ran again on metal revision 1's GDS
(``0ad73af2...``) with ``signoff/fofb_engine_125_m1_drc.toml --only drc``:
862 rules, no marker, 3,626 s. The SRAMs are black boxes there, and density
was not checked.

Not run
-------

No release run was made of these parts. The window of one edge that the interface gives
for metastability at an edge of ``rst_n`` is counted, not simulated. The
``ID`` values of revision C and metal revision 1 are unchanged.
