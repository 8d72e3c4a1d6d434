RTL freeze
==========

Freeze at 8 lanes
-----------------

The size review of the 12-lane build moved the engine to 8 lanes, the lane
count nearest the planned size (run record "First synthesis and sizing at 12
lanes", section "Sizing at 8 lanes"), and that review is the reason for the
RTL change after the first freeze. The RTL is frozen again at commit
``c03ce36``, the last commit that changed ``rtl/``. The outline below is what
the floorplan script derives from the synthesized netlist of that commit, and
its die area is a goal of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12 lanes (``18a49de``)
     - 8 lanes (``c03ce36``)
   * - Standard cells, synthesized
     - 35,509
     - 29,129
   * - Flip-flops
     - 6,381
     - 6,241
   * - Standard-cell area, as the floorplan reads it
     - 586,365 um2
     - 522,716 um2
   * - SRAM macro area
     - 1,013,997 um2
     - 1,013,997 um2
   * - Core, width x height
     - 2,086.56 x 1,493.10 um
     - 2,045.28 x 1,462.86 um
   * - Core area
     - 3.115 mm2
     - 2.992 mm2
   * - Die, width x height
     - not recorded
     - 2,054.88 x 1,470.42 um
   * - Die area (sign-off ``die_area_um2``)
     - 3,146,340 um2
     - 3,021,537 um2

Synthesis reported, for the 8-lane RTL::

  Note: [FLOW-040] 29137 cells, 6241 of them registers, area 1536587.8; the
  clock of 9.71 ns is met with 0.21 ns to spare, by an estimate of the layout

Freeze at 12 lanes
------------------

The RTL was first frozen at commit ``18a49de``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review
or a failing test, and gets a record here.

The placed, routed and signed-off runs after that commit called for no RTL
change. At the slow corner the routed design has 1.43 ns of setup slack, the
worst path being an SRAM read into its capture register, and 0.06 ns of hold
slack at the fast corner. Global routing has no overflow at the macro pin
edges, and every crossing passes under its written scheme. The records
behind these figures are the layout record and the first whole sign-off run.

Synthesized size at freeze
--------------------------

The outline's goal is set from the synthesized standard-cell area at freeze,
which ``make synth`` gives for this commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 35,509 (6,381 flip-flops)
   * - Standard-cell area
     - 586,365 um2
   * - SRAM macro area
     - 1,013,997 um2
   * - Core at 52% utilization, with the keep-out
     - 2,086.56 x 1,493.10 um (3.115 mm2)

Synthesis reported, for the same RTL::

  Note: [FLOW-040] 35517 cells, 6381 of them registers, area 1600361.3; the
  clock of 9.71 ns is met with 0.22 ns to spare, by an estimate of the layout

The count of 35,517 includes the eight SRAM macros. The figures were read
from the synthesis of the whole sign-off run. Coverage runs in CI from the
freeze on.
