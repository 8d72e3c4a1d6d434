Revision B sign-off
===================

Revision B's configuration, ``signoff/fofb_engine_revb.toml``, has been run
whole with ``signoff run signoff/fofb_engine_revb.toml --out
build/signoff_revb --record`` three times. Only the third ran on a quiet
build, and only its figures stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Valid
   * - First, on the build of ``d173256``
     - ``fb533df``
     - SIGNOFF PASS, 30 passed
     - no: a rebuild rewrote the DEFs during the run, and ``frozen`` passed
       only because of that
   * - Second, on the build of ``cd0f4e2``
     - ``8776886``
     - SIGNOFF OPEN on ``frozen``, 29 passed
     - no: a rebuild rewrote ``build/pnr`` during the run, with the same
       bytes
   * - Third, quiet, on the same build
     - ``8776886``
     - see "Quiet run"
     - yes

First run
---------

The first run used the revision B that ``make revb`` made from the build of
commit ``d173256``, with the configuration as committed in ``fb533df``. It
gave SIGNOFF PASS with 30 checks passed and wrote revision B's rows of
``runs/signoff.csv``, but it is not a valid sign-off, for the reason given in
"The frozen item" below, and it is not cited as a pass. Its figures follow.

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

This section describes the first run.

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

Frozen start on revision A's database
-------------------------------------

``frozen.start`` now names revision A's routed database,
``build/pnr/final.odb``, the file that ``make revb`` starts its rounds from,
with the same keep list and reason. Neither layout was rewritten or touched.
The check does not reach the comparison, because the OpenROAD that sign-off
runs cannot read the router's database::

  OPEN  frozen       0 of 1 items passed, 129 s
        error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129; see .../signoff_revb/frozen/start.log

The router writes database schema 0.139, and sign-off's OpenROAD reads up to
0.129. The item stays in ``signoff/pending`` as a ``tool:`` row that quotes
those words, and ``check-revb-budget`` and ``check-revb-macros`` still compare
the two layouts in its place. The command gave no figures for cells added,
removed, resized or moved or nets rerouted. The own budget check counts 0
instances added, resized, moved or removed.

Second and quiet runs
---------------------

The second run, with this configuration, started on the build of
``cd0f4e2`` while another make target rebuilt ``build/pnr`` in the same
folder, because a change of the tools' make include had changed every
stage's input record. The rebuilt files were byte-identical to the ones they
replaced, but the run is not valid for the same reason as the first.

The third run was made on the same build with nothing else running in the
build folder. It wrote revision B's rows of ``runs/signoff.csv``, with the
same figures as before::

  OPEN  frozen       0 of 1 items passed, 129 s
  PASS  slack        36 of 36 items passed, 186 s
  PASS  electrical   19 of 19 items passed, 186 s
  PASS  mutants      2 of 2 items passed, 1360 s
  SIGNOFF OPEN fofb_engine_revb (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

Setup 1.5633 ns (slow) and 3.4378 ns (fast), hold 0.1766 ns (slow) and
0.0304 ns (fast), clock skew 0.510 ns, IR drop 0.157%, mutants 29 of 30 and
19 of 20. It took 22 min 51 s.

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
