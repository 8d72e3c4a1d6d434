Revision B ECO rounds
=====================

``make revb`` copies revision A's routed database (the build of commit
``d173256``, whose whole sign-off passed) to ``build/revb/round_0`` and runs
the rounds of ``eco/revb_rounds.sh``. Each round extracts the database as
sign-off does, times it with revision B's constraints in four sessions (the
functional and shift modes at the slow and fast corners), and lists every
hold endpoint under 1 ps of slack and every pin over 0.899 ns of transition.
The router then repairs that list, and the next round times the result.

Revision B's rounds
-------------------

The first round found nothing to repair, so revision B's database is revision
A's, with no instance touched::

  revb: func_slow: slow corner, setup 1.5633 ns, hold 0.1766 ns, worst transition 0.8472 ns on _32299_/A
  revb: func_fast: fast corner, setup 3.4378 ns, hold 0.0304 ns, worst transition 0.2930 ns on _39107_/A
  revb: shift_slow: slow corner, setup 7.6024 ns, hold 0.1766 ns, worst transition 0.8472 ns on _32299_/A
  revb: shift_fast: fast corner, setup 8.9497 ns, hold 0.0304 ns, worst transition 0.2930 ns on _39107_/A
  misses: 0 hold endpoints and 0 slow nets
  revb: round 1 finds nothing to repair

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Moved
     - Removed
     - Total of 1,096
     - Setup slow / fast
     - Hold slow / fast
     - Worst transition
     - Pins over 0.9 ns
   * - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1.5633 / 3.4378 ns
     - 0.1766 / 0.0304 ns
     - 0.8472 ns
     - 0

The layout picture in ``doc/layout.png`` is revision B's as well as revision
A's. It marks no instance, because the round touched none.

The 60 ps hold uncertainty takes 20 ps from every hold path, and revision
A's worst, 50.4 ps into the state SRAM's write data, keeps 30.4 ps. The
worst transition, 0.847 ns at the slow corner on the input of ``_32299_``,
stays 53 ps under 0.9 ns. Both agree with the forecast made on the same
layout before the ECO was written.

A trial of the repairs
----------------------

Because revision B needed no repair, the repair half of the round had not
run on the design. It was tried once in a scratch folder with larger margins
(``make revb REVB_DIR=... REVB_HOLD_MARGIN=0.060 REVB_SLEW_MARGIN=0.1``),
which list five SRAM write-data endpoints under 60 ps of hold and four nets
over 0.8 ns. One round closed both lists::

  round 1: buffered the net of _32298_/Y (sg13g2_a22oi_1) with slew_revb_1_011630
  round 1: buffered the net of _39103_/Y (sg13g2_a221oi_1) with slew_revb_1_111631
  round 1: resized rebuffer3384 from sg13g2_buf_1 to sg13g2_buf_2
  round 1: resized u_coef_memory.gen_macro\[5\].host_word\[21\]$_DFF_P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
  round 1: 7 added, 2 resized, 0 moved, 0 removed, 21 nets rerouted

.. list-table::
   :header-rows: 1

   * - Trial
     - Touched
     - Setup slow / fast
     - Hold slow / fast
     - Worst transition
   * - before
     - 0
     - 1.5633 / 3.4378 ns
     - 0.1766 / 0.0304 ns
     - 0.8472 ns
   * - after round 1
     - 9 (7 added, 2 resized)
     - 1.6568 / 3.4377 ns
     - 0.2203 / 0.0600 ns
     - 0.7708 ns

Detailed routing of the changed nets ended with no violation after two
iterations, no other cell moved, and the next round found nothing under the
trial's margins. The own check ``check-revb-budget``, which counts from the
two DEFs, gave the same 9 touched instances. The resized flip-flop changed
its clock pin's shape, so the
router also rewired its leaf clock net (``clknet_leaf_2__00312_``), with the
tree's cells and sinks unchanged. The trial's layout is not revision B and was
not signed off.

Not checked here
----------------

The ECO times only the slow and fast corners. Sign-off also times the
typical corner, where revision A's worst hold is 107 ps. A slow net whose
driver has no stronger cell in its family gets one ``sg13g2_buf_4`` at the
driver, which helps a net with many loads and not a long wire, and a pin
near its library limit (the SRAM inputs' 0.595 ns at the slow corner) stops
the round for a decision by hand.
