Revision B sign-off
===================

Revision B's configuration, ``signoff/fofb_engine_revb.toml``, was first run
whole with ``signoff run signoff/fofb_engine_revb.toml --out
build/signoff_revb --record`` on the revision B that ``make revb`` made from
the build of commit ``d173256``, with the configuration as committed in
``fb533df``. It gave SIGNOFF PASS with 30 checks passed and wrote revision
B's rows of ``runs/signoff.csv``. Revision B's own checks passed on the same
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (``d173256``)
     - Revision B
   * - Hold uncertainty, maximum transition
     - 0.04 ns, 1.2 ns
     - 0.06 ns, 0.9 ns
   * - Setup, functional, slow / typical / fast
     - 1.5633 / 2.8318 / 3.4378 ns
     - 1.5633 / 2.8318 / 3.4378 ns
   * - Hold, functional, slow / typical / fast
     - 0.1966 / 0.1068 / 0.0504 ns
     - 0.1766 / 0.0868 / 0.0304 ns
   * - Hold, shift, fast
     - 0.0504 ns
     - 0.0304 ns
   * - Worst slew against its limit, slow corner
     - SRAM ``A_DIN[18]``, 0.3206 of 0.5952 ns
     - ``_32299_/A``, 0.8472 of 0.9 ns
   * - Cells added, resized, moved, removed
     -
     - 0, 0, 0, 0
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Lines from the report::

  PASS  frozen       6 of 6 items passed, 688 s
        note: nothing fails under the pending row fofb_engine_revb:frozen in signoff 1.6d: remove the row if its fault is mended
  PASS  slack        36 of 36 items passed, 302 s
  PASS  electrical   19 of 19 items passed, 300 s
  PASS  equiv        6 of 6 items passed, 75 s
  SIGNOFF PASS fofb_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen item
---------------

Revision B touched no instance, so its routed DEF is revision A's, byte for
byte. The frozen check compares the files before it reads them, and stops
with ``frozen.start is the final layout itself`` when they are equal, as it
did in a run of that check alone just before. It passed in the whole run only
because a rebuild in the same build folder was rewriting both DEFs (with the
same content, after a change to the tools' make include) at the moment of that
comparison, and it then compared the two complete files: logic, ports, pins,
pin order, outline and clock tree with 0 changes each. A clean rebuild will
meet the refusal again. The item therefore stays in ``signoff/pending`` as a
row whose reason starts with ``tool:``, and the own checks
``check-revb-budget`` (0 of 1,096 instances touched, no macro or clock-tree
cell) and ``check-revb-macros`` (8 macros at revision A's places and
orientations) compare the two layouts in its place. In a release run, where
no row may stand, revision B's sign-off fails on this item alone.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-revb-budget``
     - 0 of 1,096 touched instances, no macro or clock-tree cell
   * - ``check-revb-macros``
     - 8 macros with revision A's masters, places and orientations
   * - ``check-revb-sdc``
     - both modes at 0.06 ns hold uncertainty and 0.9 ns maximum
       transition, read back from the timer, and otherwise equal to
       revision A's constraints
   * - ``equiv-revb``
     - revision B's netlist proved equal to revision A's in 6.1 s of wall
       time (the equivalence checker itself 1.5 s)
   * - ``reset-sim-revb``, ``metrics-revb``, ``scan-shift-revb``
     - as for revision A

``make test-revb-checks`` shows the three layout and constraint checks
failing on a moved SRAM, 1,200 added buffers, a resized clock buffer and
0.04 ns of hold uncertainty with a drifted setup line, and ``make
test-equiv-revb`` shows the proof failing on a NAND turned into a NOR.
