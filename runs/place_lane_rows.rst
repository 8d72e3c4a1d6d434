Placement and routing at 8 lanes
================================

These runs took the 8-lane netlist of commit ``c03ce36`` (29,137 cells with the
macros, 522,716 um2 of standard cells) through the floorplan, placement,
global routing and detailed routing, each in a build folder of its own with
``make gds``. Timing is at the slow corner with scan flops, clock gates, 5%
derates and the functional uncertainties. The floorplan gave a core of
2,045.28 x 1,462.86 um at 51.9% of the core less the keep-out.

Lane rows
---------

Lanes 0 to 3 stand under the north macro row and lanes 4 to 7 over the south
row. Each row has a strip along its pin edge, 12 to 35 um from the macros,
for the 96 capture registers, the 96 host read registers and the hold
register of the row (14,441 um2), and below it four lane bands, west to east,
each about 315 um wide and 121 um deep for about 20,400 um2 of lane at 55%
density. The first run placed with ideal clocks at +0.563 ns, but global
routing stopped on 15 gcell edges over capacity::

  groute: 15 gcell edges over capacity, setup 1.524 ns, hold 0.100 ns
  Error: groute.tcl, 70 groute: not ready for detailed routing

Every edge lay in a lane row within 70 um of the middle of macro 1 or 4. The
nets on them were the SRAM inputs (address, enables and their hold and slew
buffers) and the lanes' slot selection. The LEF puts each macro's address,
clock, enable and tied test pins within 32 um of its middle, so all of that
crosses the lane row in one column. A lower lane density (50%) only moved the
lane rows' inner edge into that traffic and doubled the overflow. A soft
placement blockage 48 um wide over each macro's middle, from the pin edge to
the end of the lane row, keeps global placement out of the column and still
lets legalization put buffers into it. That left one edge, at the boundary of
two lanes in the north row, one track over on Metal2. The lane rows take
slots from all three macros of their row, where at 12 lanes a lane pair read
only the macro above it, so Metal2 and Metal4 now keep a little less in hand
for detailed routing (0.6 and 0.1 in place of 0.65 and 0.15).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Overflowed gcell edges
     - Setup at global route (ns)
   * - lane rows, 55% density
     - 0.563
     - 15
     - 1.524
   * - lane rows, 50% density
     - 0.598
     - 30
     - 1.658
   * - address columns kept free, 55%
     - 0.805
     - 1
     - 1.060
   * - and Metal4 at 0.1
     - 0.805
     - 1 (Metal2)
     - 1.685
   * - and Metal2 at 0.6
     - 0.805
     - 0
     - 1.054

The worst placed path is the operand register of the north lane row into the
product of lane 0 (+0.785 ns in the last run), and the SRAM read into its
capture register has +1.408 ns at placement. Both are well inside the aim of
-0.49 ns.

Constant nets
-------------

A physical sign-off run on the first routed layout (``--only`` the logic,
layout and timing checks) failed only in ``electrical``::

  fail slew/func/slow_1p08V_125C: 22 pins over; worst
  u_coef_memory.gen_macro[5].captured[14]$_DFF_P_/SCE 1.545 ns (at most 1.2)

The nets were a branch of ``scan_en`` driven by one ``sg13g2_buf_1`` across
640 um of the south capture strip, a branch of ``test_mode`` into the reset
bypass multiplexers, and a chain of ``sg13g2_inv_1`` cells that timing-driven
placement had built on the tie net of the flops without a reset. The flow's
own check after routing counted no violation, because the router's timer
gives a net that the constraints hold constant no slew, so no repair ever saw
these nets. Two fixes followed. After global placement, every input behind a
chain of buffers and inverters on a tie cell is tied directly (6,695 inputs,
1,266 chain cells removed), and the repair step spreads tie cells over them.
The repairs after the clock tree, at global route and in the ECO stage take
``scan_en`` and ``test_mode`` out of case analysis for their design-rule
pass, with the router also told to repair the nets of ports that case
analysis holds, and put it back before timing repair. A timer of
the open tools, reading the extracted layout, then found no slew, load or
fanout violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``9b0fa30``)
     - After (``87c2109``)
   * - Slew violations at sign-off, slow corner
     - 22 pins, worst 1.545 ns
     - see the sign-off record
   * - Setup, flow's extracted timing (ns)
     - 1.084
     - 1.513
   * - Hold, flow's extracted timing (ns)
     - 0.071 after an ECO round
     - 0.055, no ECO round
   * - Hold cells
     - 531 (0.76% of cell area)
     - 353 (0.49%)
   * - Standard cells placed, routed
     - 34,336, 36,737
     - 34,028, 36,550

The physical sign-off run of the first layout passed every other check it
ran, DRC and LVS included. Power, IR drop and the bench checks were left to
the whole run.
