Spare cells of the 125 MHz grade
================================

The grade's base layers gained 57 clusters of spare cells and four
metal-programmable revision bits (specification, sections "Revision bits"
and "Spare cells"). The grade was rebuilt from synthesis on ``eb63edf`` in
``build/grade_125``, signed off with ``--record`` (``make VARIANT=125
signoff-grade SIGNOFF_FLAGS=--record``, 2,241 s) and its rows of
``runs/signoff.csv`` were renewed. Sign-off gave SIGNOFF PASS with 30 checks
passed, ``frozen`` 4 of 4. The routed DEF is ``ab1d5356...``.

Build
-----

Synthesis of the RTL with the revision bits gave 30,800 cells (sign-off's
``size`` counts 30,792), 85 fewer than release 1.3's netlist, because the
read selection no longer sees a constant in ``ID`` bits 3:0. The placement
stage merged tie cells whose loads a nearby tie cell could serve, so two
revision bits lost their tie-low cells at once::

  FAIL check_revision_bits bit 2: u_access_port.gen_revision_bit[2].u_bit.u_tie_low is missing

The placement stage now marks the eight cells untouchable and puts each open
cell beside its driving one. The tree stage then stopped::

  cts: the tree misses its targets: u_coef_memory.gen_macro\[0\].u_sram.u_macro advance 0.682 ns not 0.09 ns inside 0.60 to 0.90 ns

The same netlist without spares stopped the same way (0.668 ns), so the
spares were not the cause. The builder's registers came about 0.05 ns earlier
than in release 1.3, and SRAM 0's leg was already down to one stage, 0.08 ns
late. A second ``sg13g2_buf_16`` delay stage into the builder's tree moved
its registers 0.094 ns later, and the stage met every window. The route then
left one Metal2 spacing violation at the state SRAM's pin edge, between
``A_DOUT[28]`` and the net of ``A_BM[26..29]``, through two repair rounds that
took off the two nets alone, and also with the nets within 3 and 10 um. With
the nets of the cells and SRAM pins within 30 um (36 nets) it cleared in one
round.

The spare stage placed 57 clusters (12 x 8 grid points at 170 um, 39 skipped
on macros, halos, the keep-out and the register strips). ``check-spares``
on the final DEF::

  PASS check_spares_routed_mix every cluster holds 2 nand2, 2 nor2, 2 and2, 2 inv, 1 or2, 1 a21oi, 1 o21ai, 1 a22oi, 1 mux2, 1 xor2, 1 buf, 1 sdfrbp, 1 antennanp, 5 tielo, 1 tiehi
  PASS check_spares_routed_area 15099 um2 of spares, 2.05% of 737673 um2 of cells (1.5 to 3.0%)
  PASS check_spares_routed_reach largest distance from a core cell to its nearest cluster 182.4 um, at clkbuf_0_clk (1670, 6 um) (at most 190 um)
  PASS check_spares_routed_ties every tie cell drives its own cluster alone, at most 8 inputs (8)

96.2% of the core cells have a cluster within 120 um. The farthest lie by
the core's south edge and beside the macro rows, where the grid's outer
points stand 136 um in and the nearest kept column can be 135 um away.
``test-spares`` removes ``spare_5_3_inv1`` from the final DEF and sees the
check fail on ``check_spares_routed_mix`` alone.

Equivalence with spares
-----------------------

The own equivalence of the stitched netlist (``make VARIANT=125 equiv``)
passed. It left the 57 spare flip-flops unpaired and set aside 57 pins that
only load a net, the diodes' (``sink_only_pins_ignored: 57``). Sign-off's
``equiv`` and ``rtl`` (``--only lock,design,equiv,rtl`` on the routed grade)
passed, comparing the 6,738 registers of the reference. ``rtl`` left 335
compare points to 20,000 random cycles, as in release 1.3.

Results
-------

The figures before come from the release 1.3 run, and after from the
``--record`` run and the own checks on ``build/grade_125``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - With spares
   * - Setup, slow corner
     - +0.3745 ns
     - +0.3912 ns
   * - Hold, fast corner (0.06 ns uncertainty)
     - +0.0319 ns
     - +0.0558 ns
   * - Worst transition
     - 0.842 ns
     - 0.891 ns (a clone capture register's ``SCE``)
   * - ``clk`` skew, slow corner
     - 0.211 ns over 1.758 to 1.969 ns
     - 0.235 ns over 1.764 to 1.999 ns
   * - ``clk`` skew, fast corner
     - 0.096 ns over 0.731 to 0.827 ns
     - 0.090 ns over 0.767 to 0.857 ns
   * - Coefficient SRAMs 0 to 5, advance at the slow corner
     - 0.726, 0.718, 0.784, 0.749, 0.748, 0.757 ns
     - 0.798, 0.801, 0.751, 0.736, 0.782, 0.783 ns
   * - Orbit and state SRAM advance
     - 0.514, 0.496 ns
     - 0.550, 0.566 ns
   * - Hold cells
     - 277, 0.47% of cell area
     - 235, 0.37%
   * - Cells, synthesized / placed
     - 30,885 / 38,568
     - 30,792 / 39,709, 1,311 of them spares
   * - Utilization, floorplan / routed
     - 53.1% / 58.7%
     - 53.1% / 59.2%
   * - ``clk`` chains
     - 948 to 951 flip-flops
     - 957 or 958 flip-flops
   * - Power on the workload, typical corner
     - 29.64 mW
     - 30.04 mW
   * - Power at 80 kHz, typical / fast corner
     - 80.3 / 99.4 mW
     - 80.8 / 100.0 mW (67.4 / 75.7 mA)
   * - IR drop at 80 kHz, typical corner, VDD / VSS
     - 0.286% / 0.270%
     - 0.254% / 0.243%
   * - Sign-off ``ir`` on the workload, VDD / VSS
     - 0.183% / 0.157%
     - 0.161% / 0.191%

The second placement of the tree stage (``tree-second-placement-125``),
``metrics-125``, ``check-floorplan-125``, ``scan-shift-125`` through all
eight chains, ``check-revision-bits`` on both netlists and every test of
``test-grade-checks`` passed. At 80 kHz the typical corner takes 10.2 mW in
the clock, 30.9 mW in registers, 11.6 mW in other logic and 28.1 mW in the
SRAMs, and the fast corner 12.6, 36.7, 14.1 and 36.6 mW.

The record run's ``power-trace-125`` failed with ``STA-2204`` in its power
session: the spares' open output pins are on no net, and the script asked
for the name of that missing net. The script now skips such pins
(``cc57ab2``), and ``make VARIANT=125 power-trace-125`` then passed on the
same layout and sign-off run.

Not checked
-----------

The fast-corner skew has no limit. The plan's reach of about 120 um holds
for 96% of the core cells, not all of them. The spare flip-flops and the
open spare outputs and tie cells take the metrics' count of drivers of no
load without parasitics from 8 to 924, which the check allows.
