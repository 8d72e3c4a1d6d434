First synthesis and sizing at 12 lanes
======================================

This is the first synthesis of the complete RTL, at the planned 12 lanes, with
the functional constraints at the slow corner (1.08 V, 125 C). Every register
of the RTL is kept under its own name, which adds about 5% to a free
synthesis. You can repeat it with ``make synth`` and ``make synth-units``.

Result
------

The netlist holds 35,398 standard cells (6,380 of them flip-flops) with
585,940 um2 of cell area, and the eight SRAMs. Synthesis estimates that the
core clock is met with 0.17 ns to spare, with wires, clock tree and port
buffers counted::

  Note: [FLOW-040] 35406 cells, 6380 of them registers, area 1599936.2; the
  clock of 9.71 ns is met with 0.17 ns to spare, by an estimate of the layout

The counts by unit come from a second run that keeps the modules apart and
optimizes across their borders. It gives 166 cells more than the flat run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Cell area (um2)
     - SRAMs
   * - ``u_matrix_array`` (12 lanes of 1,583 to 1,619 cells)
     - 19,530
     - 965
     - 222,843
     -
   * - ``u_residual_store``
     - 2,683
     - 2,592
     - 127,816
     -
   * - ``u_corrector_unit``
     - 5,430
     - 738
     - 80,925
     -
   * - ``u_drain``
     - 2,722
     - 823
     - 57,760
     -
   * - ``u_sequencer``
     - 1,038
     - 252
     - 19,658
     -
   * - ``u_coef_memory``
     - 516
     - 259
     - 14,989
     - 6
   * - ``u_orbit_arbiter``
     - 761
     - 148
     - 13,008
     - 1
   * - ``u_access_port``
     - 821
     - 98
     - 11,549
     -
   * - ``u_setpoint_output``
     - 588
     - 134
     - 10,622
     -
   * - ``u_state_arbiter``
     - 512
     - 146
     - 10,498
     - 1
   * - ``u_orbit_input``
     - 349
     - 129
     - 8,469
     -
   * - ``u_ahb_slave``
     - 330
     - 93
     - 6,622
     -
   * - top level, reset and host memory wrappers
     - 284
     - 3
     - 2,384
     -
   * - Total
     - 35,564
     - 6,380
     - 587,143
     - 8

Size against the plan
---------------------

At 12 lanes the engine is 14% over the planned 31,000 cells. A lane is about
1,600 cells (18,160 um2), and the drain's result buffer and selection add
about 120 cells a lane. Below 12 lanes a lane reads coefficients from more
than one macro, which needs a register stage of 16 bits and a choice of slots
for each lane, about 32 cells a lane. The other units do not depend on the
lane count. The estimates below rest on these figures and were not
synthesized. The placed count is the synthesized count times 1.148, the ratio
that the first placements gave before the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells, synthesized
     - Cells, placed
     - Sample, tick to idle (cycles)
   * - 12 (synthesized)
     - 35,400
     - 40,650
     - about 1,060
   * - 10
     - about 32,300
     - about 37,100
     - about 1,290
   * - 9
     - about 30,500
     - about 35,000
     - about 1,360
   * - 8
     - about 28,800
     - about 33,000
     - about 1,500

Counted as synthesized, 9 lanes come nearest 31,000 cells. Counted as placed,
8 lanes do. Note that every count below 12 takes longer than the locked limit
of 1,280 cycles a sample: 9 lanes need 9 controller passes of 72 cycles and
16 model passes of 40, and 10 lanes need 8 of each. The design stays at 12
lanes, and the lane count cannot move without a change of that limit.

Worst paths by unit
-------------------

These slacks come from OpenSTA on the synthesized netlist with ideal clocks and
no wires (``scripts/unit_paths.tcl``). Recovery and removal on the unbuffered
reset nets are left out, since placement buffers them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup (ns)
     - Worst setup path
   * - ``u_coef_memory``
     - 1.605
     - SRAM ``A_DOUT`` to its capture register
   * - ``u_matrix_array``
     - 1.996
     - ``product_first`` to ``accumulator[39]``, the accumulate loop
   * - ``u_orbit_input``
     - 2.147
     - ``bpm_data[29]`` to ``expected_index``
   * - ``u_corrector_unit``
     - 2.368
     - ``weight_6`` to ``update_product_7``
   * - ``u_orbit_arbiter``
     - 2.510
     - SRAM ``A_DOUT`` to ``read_data``
   * - ``u_sequencer``
     - 2.624
     - ``bpm_data[29]`` to ``input_done``
   * - top level
     - -8.524
     - core reset to ``bpm_ready``, through the unbuffered reset net

Hold fails only into the SRAMs, by up to 0.78 ns (``u_state_arbiter`` write
data into ``A_DIN``), as the timing budget of the specification expects. The
layout clocks the SRAMs early and adds hold buffers.

The one real concern is ``bpm_ready``, which the orbit arbiter forms from the
core reset (``rst_n & ~hold``). The reset net reaches every engine flip-flop, so
its buffer tree will take a large part of the 4.5 ns that the port budget
leaves. Taking ``bpm_ready`` from a register, or from a copy of the reset with a
small fan-out, avoids that.

Fixes made during the run
-------------------------

The first run of the real RTL named the crossing registers by a stand-in's
instance names. Synthesis dropped both crossing bounds, timed the held write
data against clk as a synchronous path and missed the clock::

  Warning: [SDC-002] fofb_engine_func.sdc:89: set_max_delay: -from names
  nothing, so the command is dropped
  Note: [FLOW-040] 35551 cells, 6380 of them registers, area 1602579.9; the
  clock of 9.71 ns is missed by 0.88 ns, at clk, hclk by 1.19 ns

The build stopped on the warning. With the names corrected the crossings are
bounded and the clock is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Names wrong
     - Names corrected
   * - Cells
     - 35,551
     - 35,406
   * - Estimate against the 9.708 ns clock (ns)
     - -0.88
     - 0.17
   * - Latest path
     - held write data into ``host_mem_wdata``
     - accumulate loop of lane 2

What was checked and what was not
---------------------------------

The synthesized netlist was proved equal to the RTL from both resets with
``scan_en`` held low, in 9 seconds. The proof must let an unknown value of the
RTL match any value, because four reads can pass the end of their arrays
(``fofb_coef_memory.sv`` line 109 and ``fofb_drain.sv`` lines 137, 145 and
213). Without that allowance the proof ran out of time after 12 minutes.
Guarding those reads, or giving the arrays 2^n entries, would let the proof
run without it.

The early sign-off run on this netlist passed its constraint checks (lock,
constrained, sdc and exceptions, 16 exceptions covering 342 endpoints).
Timing with wires, clock tree and parasitics was not run at this stage, and
the 8, 9 and 10 lane counts were estimated and not synthesized.

Sizing at 8 lanes
-----------------

The size review moved the engine to 8 lanes, the count that the figures above
put nearest the planned 31,000 cells as placed, and the specification's
limits moved with it to 1,550 cycles a sample and 850 cycles of latency. This
is the reason for the RTL change after the first freeze. The RTL of commit
``c03ce36`` was synthesized with ``make synth`` and ``make synth-units``, and
placed and routed with ``make gds`` with the flow of commit ``87c2109``, in a
build of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 lanes
     - 8 lanes
   * - Standard cells, synthesized
     - 35,398
     - 29,129
   * - Flip-flops
     - 6,380
     - 6,241
   * - Standard-cell area, synthesized (um2)
     - 585,940
     - 522,591
   * - Standard cells, placed
     - 40,651
     - 34,028
   * - Standard cells, routed, after the ECO stage
     - 42,512
     - 36,550
   * - ``u_matrix_array``, cells (by unit)
     - 19,530
     - 13,615
   * - ``u_coef_memory``, cells (by unit)
     - 516
     - 793

Counts exclude the eight SRAMs and the fill cells. Synthesis reported::

  Note: [FLOW-040] 29137 cells, 6241 of them registers, area 1536587.8; the
  clock of 9.71 ns is met with 0.21 ns to spare, by an estimate of the layout

A lane at 8 lanes is about 1,600 cells, as at 12, and the matrix array lost
four lanes (5,915 cells). The coefficient memory grew by 277 cells: 192
host read flip-flops and their clock gates, and two 32-bit hold registers. The
drain's result buffer shrank with the lane count.

The placed count, 34,028 cells, is 10% over the planned 31,000 and lies within
4% of the estimate above. No lane count in the accepted range comes nearer the
plan, so the measured 8-lane size, about 29,100 cells synthesized and 34,000
placed, is the corrected planned size. The design was neither padded nor cut
to reach a number.


At 8 lanes the four reads that could pass the end of an array (the host read
selection of the coefficient memory, and the result buffer and kick queue
selections of the drain) are guarded, so the equivalence proof no longer lets
an unknown value of the RTL match any value. The proof of the synthesized
netlist then took 7.6 s of wall time, and that of the stitched netlist in CI
about 10 s.
