Metal revision 1 ECO
====================

Metal revision 1 (``fofb_engine_125_m1``) was made on a copy of the grade's
routed database of ``eb63edf`` (DEF ``ab1d5356...``) by ``make m1`` on
``9408f49``, with the three changes of the specification's section "Metal
revision 1 of the 125 MHz grade". The stage used 40 spares, routed 103 nets
again, and added, removed, moved or resized no cell::

  m1: 0 cells added, 0 removed, 0 moved, 0 resized
  m1: 38 spares used, 0 of them diodes, 100 nets routed again

Rounds
------

Each round was timed with sign-off's views and extraction, at the grade's
constraints.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, slow / fast
     - Hold, slow / fast
     - Worst transition
     - Pins over 0.9 ns
   * - 0, the grade
     - +0.3912 / +2.2845 ns
     - +0.2357 / +0.0558 ns
     - 0.8906 ns
     - 0
   * - 1, the three changes
     - +0.3912 / +2.2845 ns
     - +0.2365 / +0.0558 ns
     - 0.9579 ns
     - 10
   * - 2, two nets buffered
     - +0.3912 / +2.2845 ns
     - +0.2365 / +0.0558 ns
     - 0.8752 ns
     - 0

Round 1 left two slow nets. ``_47862_`` is the next-state driver of a
``sample_cycles`` register, a weak ``o21ai_1`` that now runs to a distant AND
spare (0.958 ns at ``spare_7_3_and21/A``). The net of ``rebuffer2036``, a
branch of the grade's own ``scan_en`` tree, already stood at 0.891 ns in the
grade and rose over the limit, although the change touched none of its pins.
Round 2 put a spare ``xor2`` with one input on its tie-low cell, a buffer, on
each. Through the 39 new nets the worst setup is +0.746 ns (slow corner) and
the worst hold +0.334 ns (fast corner). The antenna check found no violation,
so no spare diode was used.

The first version of the stage put a ``nor2`` at the STATUS pin, having
taken the polarity of ``init_busy`` from its flip-flop's Q. The register
resets to 1 on a flip-flop that resets to 0, so its Q holds the complement,
and the project's equivalence of the ECO's netlist with the patched RTL
failed at ``hrdata[0]``. The stage now takes the polarity from the RTL's
register and uses an ``or2`` on a true copy of ``init_busy`` (``_21601_``).

Spares used
-----------

The distance is from the spare to its loads, in um.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Distance
     - Use
   * - ``spare_4_3_or20``
     - ``or2_1``
     - 77.7
     - STATUS.INIT_BUSY
   * - ``spare_5_2_buf0``
     - ``buf_4``
     - 111.1
     - CONTROL.CLEAR buffer 0
   * - ``spare_5_3_buf0``
     - ``buf_4``
     - 143.0
     - CONTROL.CLEAR buffer 1
   * - ``spare_6_2_buf0``
     - ``buf_4``
     - 98.1
     - CONTROL.CLEAR buffer 2
   * - ``spare_7_3_buf0``
     - ``buf_4``
     - 134.3
     - CONTROL.CLEAR buffer 3
   * - ``spare_6_2_inv1``
     - ``inv_2``
     - 112.7
     - CONTROL.CLEAR inverter
   * - ``spare_5_2_and21``
     - ``and2_1``
     - 167.8
     - SAMPLE_CYCLES[13]
   * - ``spare_4_2_mux20``
     - ``mux2_1``
     - 245.9
     - SAMPLE_CYCLES[8]
   * - ``spare_4_2_and20``
     - ``and2_1``
     - 319.4
     - SAMPLE_CYCLES[1]
   * - ``spare_5_2_and20``
     - ``and2_1``
     - 185.7
     - SAMPLE_CYCLES[15]
   * - ``spare_5_2_mux20``
     - ``mux2_1``
     - 148.7
     - SAMPLE_CYCLES[6]
   * - ``spare_4_2_and21``
     - ``and2_1``
     - 303.4
     - SAMPLE_CYCLES[0]
   * - ``spare_5_3_and21``
     - ``and2_1``
     - 189.8
     - SAMPLE_CYCLES[26]
   * - ``spare_4_3_and20``
     - ``and2_1``
     - 167.6
     - SAMPLE_CYCLES[3]
   * - ``spare_4_3_and21``
     - ``and2_1``
     - 197.6
     - SAMPLE_CYCLES[5]
   * - ``spare_4_3_mux20``
     - ``mux2_1``
     - 205.2
     - SAMPLE_CYCLES[4]
   * - ``spare_5_3_mux20``
     - ``mux2_1``
     - 79.1
     - SAMPLE_CYCLES[14]
   * - ``spare_3_3_and20``
     - ``and2_1``
     - 325.6
     - SAMPLE_CYCLES[7]
   * - ``spare_5_3_and20``
     - ``and2_1``
     - 145.1
     - SAMPLE_CYCLES[16]
   * - ``spare_5_4_mux20``
     - ``mux2_1``
     - 176.5
     - SAMPLE_CYCLES[2]
   * - ``spare_5_4_and20``
     - ``and2_1``
     - 250.4
     - SAMPLE_CYCLES[9]
   * - ``spare_5_4_and21``
     - ``and2_1``
     - 254.0
     - SAMPLE_CYCLES[10]
   * - ``spare_7_2_and21``
     - ``and2_1``
     - 298.0
     - SAMPLE_CYCLES[23]
   * - ``spare_6_2_mux20``
     - ``mux2_1``
     - 130.6
     - SAMPLE_CYCLES[27]
   * - ``spare_6_2_and21``
     - ``and2_1``
     - 173.0
     - SAMPLE_CYCLES[25]
   * - ``spare_7_2_mux20``
     - ``mux2_1``
     - 316.4
     - SAMPLE_CYCLES[21]
   * - ``spare_7_2_and20``
     - ``and2_1``
     - 287.5
     - SAMPLE_CYCLES[20]
   * - ``spare_6_2_and20``
     - ``and2_1``
     - 117.7
     - SAMPLE_CYCLES[28]
   * - ``spare_6_3_and21``
     - ``and2_1``
     - 86.9
     - SAMPLE_CYCLES[29]
   * - ``spare_6_3_mux20``
     - ``mux2_1``
     - 107.5
     - SAMPLE_CYCLES[31]
   * - ``spare_7_3_mux20``
     - ``mux2_1``
     - 157.3
     - SAMPLE_CYCLES[22]
   * - ``spare_7_3_and20``
     - ``and2_1``
     - 215.6
     - SAMPLE_CYCLES[19]
   * - ``spare_7_3_and21``
     - ``and2_1``
     - 320.5
     - SAMPLE_CYCLES[12]
   * - ``spare_8_3_mux20``
     - ``mux2_1``
     - 321.2
     - SAMPLE_CYCLES[24]
   * - ``spare_6_3_and20``
     - ``and2_1``
     - 73.1
     - SAMPLE_CYCLES[30]
   * - ``spare_6_4_and20``
     - ``and2_1``
     - 314.6
     - SAMPLE_CYCLES[11]
   * - ``spare_6_4_and21``
     - ``and2_1``
     - 208.7
     - SAMPLE_CYCLES[17]
   * - ``spare_6_4_mux20``
     - ``mux2_1``
     - 215.6
     - SAMPLE_CYCLES[18]
   * - ``spare_5_3_xor20``
     - ``xor2_1``
     - 65.6
     - slow net _23881_
   * - ``spare_5_2_xor20``
     - ``xor2_1``
     - 198.5
     - slow net net2036

The 32 ANDs came from 21 ``and2`` and 11 ``mux2`` in 12 clusters, at a mean
distance of 210 um and at most 326 um from their registers. The 103 nets
that were routed again are listed in ``build/m1/eco/nets.txt`` by the stage.

Masks
-----

``check-masks-m1`` compared the GDS with the grade's, layer by layer, in
162 s::

  mask Metal1 (8/0) routing changed (routing), 54.021 um2 added, 54.412 um2 removed
  mask Metal2 (10/0) routing changed (routing), 577.781 um2 added, 114.356 um2 removed
  mask Via1 (19/0) routing changed (routing), 4.769 um2 added, 2.676 um2 removed
  mask Via2 (29/0) routing changed (routing), 13.330 um2 added, 6.724 um2 removed
  mask Metal3 (30/0) routing changed (routing), 1185.618 um2 added, 185.882 um2 removed
  mask Via3 (49/0) routing changed (routing), 7.328 um2 added, 0.541 um2 removed
  mask Metal4 (50/0) routing changed (routing), 1224.880 um2 added, 78.648 um2 removed
  mask Via4 (66/0) routing changed (routing), 4.296 um2 added, 0.253 um2 removed
  mask Metal5 (67/0) routing changed (routing), 883.313 um2 added, 151.349 um2 removed

Every front-end layer, all 357,475 placements, TopVia1, TopMetal1 and the
Metal5 straps are equal to the grade's. A trial that held the rerouted nets
to Metal1 to Metal4 still changed Metal5 and Via4, because the nets lose
their old Metal5 segments when their wires are removed, so the routing was
left free on all five layers. ``test-masks-m1`` moves one ``nand2_1`` of the
grade by a site and sees the check fail on the placement and on Activ,
GatPoly, Cont, pSD, NWell and the cell's Metal1.

Checks
------

On ``build/m1``, ``make VARIANT=m1 own-checks-m1`` passed every own check:
the patched bench's ``metal_revision``, ``registers``, ``races`` and
``stream`` runs on the synthesized and final netlists, the masks, the
spares (40 in use, every other spare tied and open), the revision bits
reading 0x3 on both netlists, the scan shift through all eight chains (957
or 958 flip-flops on each ``clk`` chain and 93 on ``hclk``) and the grade's
metrics (``clk`` skew 0.234 ns over 1.765 to 1.999 ns at the slow corner,
every SRAM in its window). ``make VARIANT=m1 test-m1-checks`` saw each
check fail on its bad input.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on metal revision 1's GDS (``build/m1/final.gds``,
sha256 ``fba17523...``, routed DEF ``c8259a60...``) with ``signoff run
signoff/fofb_engine_125_m1_drc.toml --only drc``, in the background beside
other runs, in 5,057 s::

  PASS  drc          3 of 3 items passed, 5057 s
  deck ran 862 KLayout rules; markers in build/m1_drc/drc

No rule gave a marker. The SRAMs are black boxes to the deck, and density was
not checked.
