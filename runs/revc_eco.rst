Revision C ECO
==============

``make revc`` adds the BPM disable mask to a copy of revision B's routed
database (``build/revb/final.odb``, whose DEF is revision A's, sha256
``f3a47268...``). It synthesizes the unit ``fofb_bpm_mask`` on its own from
the patched RTL (484 cells, 146 of them flip-flops and 18 clock gates), and
``eco/revc_eco.tcl`` then runs six steps in one router session, each saving
its database in ``build/revc/eco/steps``. Revision B's repair rounds follow
in ``build/revc/rounds``. The figures below are from the build of commit
``187f0d7``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
     - Result
   * - 1 unit
     - adds the unit's cells, flip-flops as their scan twins, and feeds its
       reset and scan enable from new buffers on free loads of the block's
       trees
     - 484 cells, 2 buffers
   * - 2 edit
     - puts a gate between the old input net and the data pin of each
       residual register (``nor2b``, zero when the bit is set) and of each
       read data register (``xor2`` with the unit's correction)
     - 50 gates
   * - 3 place
     - moves each new cell to the mean of the pins on its nets, gathers each
       gate's eight flops behind a clock buffer, and splits every net over
       eight loads into groups behind buffers
     - 18 clock buffers, 97 fanout buffers
   * - 4 clock
     - hangs each gate and the pipeline registers' leaf buffer on a ``clk``
       tree net with a free load whose arrival plus the cell's delay (0.28
       and 0.12 ns) is within 0.08 ns of the mean arrival of the registers
       that the mask talks to (1.672 ns), and stands the cell beside the
       net's driver
     - 19 clock pins on ten ``clknet_6`` nets, each at eight loads or fewer
   * - 5 scan
     - stitches the 146 new flip-flops into the four ``clk`` chains whose
       nearest link is closest to them, each group as a path from that link
     - chains 0 to 3 at 915, 915, 915 and 914 flip-flops
   * - 6 route
     - legalizes the new cells with every other cell locked, destroys the
       wires of the changed nets and routes them again
     - 652 cells added, none of revision B's moved, 775 nets rerouted, 0
       routing violations

Rounds
------

The rounds time each database with sign-off's views and extraction, at 0.06
ns of hold uncertainty and a transition target of 0.899 ns, exactly as for
revision B.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Resized
     - Total (ECO and rounds)
     - Setup slow / fast
     - Hold slow / fast
     - Worst transition
   * - 0 (after step 6)
     - 652
     - 0
     - 652 of 1,096
     -
     -
     - 1.046 ns (66 pins over)
   * - 1
     - 3
     - 19
     - 674
     - 0.7039 / 3.4178 ns
     - 0.1766 / 0.0304 ns
     - 1.0456 ns
   * - 2
     - 3
     - 3
     - 680
     - 0.7022 / 3.4181 ns
     - 0.1766 / 0.0304 ns
     - 0.8851 ns

The resized cells are all new ones, so the own budget check counts 658
instances of revision C's DEF against revision B's (658 added, none
resized, moved or removed), 37 of them clock-tree cells.

What changed on the way
-----------------------

The first build hung each gate directly on its eight flops. Sign-off's clock
check failed on it with 398 ps of clock slew at the typical corner (limit
150 ps) at ``u_bpm_mask.mask[95]``, because the flops of a byte were spread
over the access port. Each gate now drives a buffer at the mean of its eight
flops, and the flops are gathered there.

The second build left each gate where the placement step put it, up to 330
um from the tree net's driver. The long wires made every register behind
those nets later, and the orbit SRAM's clock advance at the slow corner went
from 0.470 to 0.522 ns, out of its window. The gates now stand beside the
drivers, and the own metrics give 0.493 ns.

Open
----

- The mask's flip-flops reach their clock up to 0.52 ns after the mean
  arrival of ``clk`` (insertion 2.218 ns against a mean of 1.700 ns at the
  slow corner), because the estimate of the gate and buffer delay (0.28 ns)
  was low once the gates moved to the drivers. Setup and hold pass, and the
  ``clk`` skew at the slow corner is 0.645 ns against revision B's 0.510.
- Coefficient SRAMs 1 and 5 are 0.511 and 0.513 ns ahead of their registers
  at the slow corner, 9 ps more than in revision B, and stay listed.
- The rounds' scripts are revision B's, so their messages still say "revb".
