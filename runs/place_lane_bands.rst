First placement: lane bands at the coefficient macros
=====================================================

These are the first placements of the synthesized engine (35,406 cells, 6,380
registers, 586,100 um2 of standard cells). The floorplan gave a core of
2086.56 x 1493.10 um at 51.9% utilization of the core less the keep-out, and
the power grid and the scan swap of all 6,380 flops came before placement.
Timing is at the slow corner with ideal clocks, 5% derates and the functional
constraints, estimated from placement.

Cause
-----

Left to itself, the placer pulled the twelve lanes towards the operand
register in the middle of the block, away from the coefficient macros. The
coefficient capture registers then stood between the macro pins and the
lanes, and the worst endpoint of the array was a multiplier fed from a capture
register across the channel::

  u_matrix_array   0.746  u_coef_memory.gen_macro[0].captured[1]/Q
                          -> u_matrix_array.gen_lane[0].u_mac_lane.product[32]/D
  u_coef_memory    0.948  u_coef_memory.gen_macro[3].u_sram.u_macro/A_DOUT[3]
                          -> u_coef_memory.gen_macro[3].captured[3]/D

The SRAM read had lost 0.4 ns of the 1.3 ns that its budget leaves for wire
and setup.

Fix
---

Each lane pair and the capture logic of its macro now sit in an inclusive
region along the macro's pin edge, 178 to 181 um deep, sized for the band's
cells (about 40,500 um2 each) at 55% density. A band takes the lane registers
by name and the logic that feeds only them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lanes free
     - Lanes banded
   * - Worst setup slack at placement (ns)
     - 0.746
     - 0.815
   * - Total negative slack (ns)
     - 0
     - 0
   * - Worst slack, matrix array (ns)
     - 0.746
     - 1.076
   * - Worst slack, SRAM read to capture (ns)
     - 0.948
     - 1.345
   * - Global route demand (tracks)
     - 281,592
     - 316,111
   * - Gcell edges over the adjusted capacity
     - 8
     - 9
   * - Densest region of the global route (demand against the tracks that
       detailed routing can use)
     - 106%
     - 99%

The operand now travels to both lane rows, which costs about 12% more wire,
but the densest region now asks for fewer tracks than detailed routing
has there. The worst endpoints by unit after the fix:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Worst path
   * - orbit input
     - 0.815
     - ``bpm_data[26]`` to ``expected_index[6]``
   * - corrector unit
     - 1.066
     - ``u_state_arbiter.read_data[2]`` to ``lag_product[18]``
   * - matrix array
     - 1.076
     - ``gen_macro[1].captured[1]`` to ``gen_lane[2].u_mac_lane.product[31]``
   * - sequencer
     - 1.285
     - ``bpm_data[26]`` to ``input_done``
   * - coefficient memory
     - 1.345
     - ``gen_macro[3]`` ``A_DOUT[1]`` to ``captured[1]``
   * - orbit arbiter
     - 1.637
     - ``bpm_data[26]`` to ``address[0]``
   * - state arbiter
     - 2.006
     - ``sample_tick`` to ``address[7]``

Not checked
-----------

Hold (-0.59 ns, at the SRAM inputs) is read with ideal clocks and is left to
the clock tree and its repair. No detailed routing and no sign-off run were
made, since the sign-off configuration was not yet in place. The comparison
is one placement each, with the same seed.
