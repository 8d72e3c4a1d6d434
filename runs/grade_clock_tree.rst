Clock tree of the 125 MHz grade
===============================

The grade's ``clk`` tree must hold the skew over its registers to 0.30 ns at
the slow corner and clock each SRAM ahead of the registers around it by its
type's window (coefficient SRAMs 0.60 to 0.90 ns, orbit and state SRAMs 0.30
to 0.90 ns), both as sign-off's extraction and views give them on the routed
design. The figures below are those of the own check ``metrics-125`` (make
``VARIANT=125 metrics-125``) on the routed design of each run, at the slow
corner unless a column says otherwise. The runs were made in
``build/grade_125`` with ``make VARIANT=125 gds``.

Tree builder alone
------------------

The first runs bounded the tree with a skew option that is the router's own
(OpenROAD's tree builder has none) and hung each SRAM on the tree net nearest
its aim, as revision A does. The router reported the tree's skew as 331 ps
and took it as within the bound, so the bound did not bind below about
0.33 ns. Routed, the skew was 0.432 ns (revision A's RTL) and 0.469 ns (the
grade's RTL while its stages were added), and one coefficient SRAM fell
outside its window (0.599 ns, then 1.053 ns).

The register arrivals showed the cause. The 352 capture and host read
registers behind the coefficient memory's clock gates arrived at 1.88 to
1.99 ns against a mean of 1.74 ns, and the residual store's registers, also
behind gates, at 1.66 to 1.70 ns. The builder had reached the gates 1.35 ns
before their last register, but the gates stand along the macro rows, far
from the tree's early nets in the middle of the core, so no earlier point was
left for them.

Gates balanced apart
--------------------

The released flow gave each clock gate whose registers lay more than a
tolerance off the mean of all registers a buffer of its own, hung on the tree
net that brought them nearest, before the SRAMs were hung. Later rounds resize
a hung buffer (``sg13g2_buf_1`` to ``sg13g2_buf_16``) rather than move it,
since the tree's nets lie 0.05 to 0.15 ns apart in arrival. The SRAM aim
sits 0.06 ns below the window's middle, because the routed design read 0.05
to 0.07 ns more advance than the placed estimate in the first runs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` skew, slow / fast
     - Coefficient SRAMs
     - Orbit, state
   * - builder alone, grade's RTL during its stages
     - 0.469 ns / not taken
     - one at 1.053 ns
     - inside
   * - gates at 0.12 ns tolerance
     - 0.289 ns / 0.147 ns
     - 0.762 to 0.938 ns, two over
     - 0.594, 0.598 ns
   * - with the 0.06 ns aim margin
     - 0.346 ns / 0.163 ns
     - 0.719 to 0.942 ns, two over
     - 0.491, 0.488 ns
   * - resizing, 0.08 ns tolerance (``d7620cd``)
     - 0.262 ns / 0.117 ns
     - 0.641 to 0.789 ns
     - 0.490, 0.526 ns
   * - same flow on the RTL of ``21c91a8``
     - 0.388 ns / 0.174 ns
     - 0.511 to 0.802 ns, one under
     - 0.540, 0.402 ns
   * - reach of 1,000 um, no rehanging on the same net (``fb5a4a1``)
     - 0.343 ns / 0.167 ns
     - 0.560 to 0.705 ns, two under
     - 0.538, 0.577 ns
   * - tree buffers left driving nothing removed (``9eff892``)
     - 0.324 ns / 0.164 ns
     - 0.576 to 0.693 ns, one under
     - 0.505, 0.572 ns

The run on ``d7620cd`` met both targets. The RTL of ``21c91a8`` changed one
counter's start value, and with it the placement, and the same flow then
missed both. On that placement the late gates of coefficient SRAMs 0 to 5
found no earlier tree net with a free load within reach, since the few early
nets in the middle of the core were taken by the gates and SRAMs hung before
them, and their buffers were already at ``sg13g2_buf_16``. A reach of
1,000 um let them use nets further off, which brought the skew from 0.388 to
0.343 ns. Resizing the buffers behind a late gate as well made the placed
estimate worse (0.338 against 0.300 ns), so it was taken out again.

Released tree
-------------

A gate hung apart leaves its first tree net without a load where it was
that net's only one, and on ``fb5a4a1`` two leaf buffers of the builder were
left driving nothing. The hand-off's parasitics check found them as drivers
with no net in the SPEF. The released tree stage removed such buffers, up the
tree as far as needed, and the routing that followed changed with them.

On ``9eff892`` the tree has 0.324 ns of skew over 1.492 to 1.816 ns of
insertion at the slow corner and 0.164 ns over 0.624 to 0.788 ns at the fast
corner. Coefficient SRAM 2 is 0.576 ns ahead, under the window's 0.60 ns, and
the others lie inside their windows (coefficient SRAMs 0.623 to 0.693 ns,
orbit 0.505 ns, state 0.572 ns). These two misses stand in
``signoff/pending`` as the own check's rows. Sign-off's ``slack`` check
passes on these layouts, with the coefficient reads among the paths it times,
because the window's lower end keeps 0.30 ns over the read's own need of
0.29 ns for derates, load, capture registers below the mean and the
difference between the flow and sign-off.

The released method depended on free loads of the builder's nets near the
middle of the core, so it was not robust to the next placement. The tree was
therefore rebuilt by construction, as below.

Early branch and cloned gates
-----------------------------

The grade's RTL now splits each of the coefficient memory's 14 clock gates
into clones of eight registers (56 gates), and the tree stage
(``flow/cts.tcl`` with ``flow/clock_clones.tcl`` and
``flow/clock_branch.tcl``) builds the tree in three parts, as the
specification's "Clock structure" describes. It places each clone at the
centre of its registers and takes the clones and SRAMs off ``clk``. The
builder then builds its tree over the other 6,197 registers, and the stage
measures that tree's skew and stops above 0.18 ns. Last, it lays an early
branch of ``sg13g2_buf_16`` chains from the port along each macro row and
hangs the SRAMs and clone groups on it through legs of buffers, tuned in
rounds to their aims. The runs were made in ``build/g24`` with ``make
VARIANT=125 BUILD=build/g24 cts`` on the netlist of ``853abfa``. The
figures are the stage's own report (``reports/clock_branch.rpt``, the
placed design with sign-off's views and derates at the slow corner).

Over the plain registers and the residual store's gates alone, the builder
gave 0.126 ns of skew (1.637 to 1.762 ns) at the slow corner and 0.082 ns at
the fast corner, so the gated branches along the macro rows had been the
whole cause of the released tree's skew.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause of the miss, and the fix in the next attempt
     - Skew, slow / fast
     - Coefficient SRAMs
     - Orbit, state
   * - 1. chain buffers every 250 um, leg stages spread along the line to
       their sinks
     - Legalization pushed trunk and leg buffers up to 150 um out of the
       register strips, since cells of no region are kept out of a region.
       The new buffers now join the region where they stand, and the trunk
       steps 500 um.
     - 0.612 / 0.278 ns
     - 0.419 to 0.740 ns
     - 0.348, 0.507 ns
   * - 2. buffers in their regions, 500 um steps
     - SRAM and clone legs were tuned in the same rounds, and the clone legs
       hang below the SRAM legs, so they swung against each other. The SRAM
       legs are now tuned first, each leg's stage delay is measured (0.10 to
       0.17 ns, not the 0.07 ns guessed), the stages stand together at their
       sinks, and each hold clone has a leg of its own, since a hold clone's
       registers spread over up to 470 um.
     - 0.267 / 0.140 ns
     - 0.618 to 0.808 ns
     - 0.575, 0.486 ns
   * - 3. SRAMs tuned first
     - Coefficient SRAM 0, 2.2 mm from the port, came 0.10 ns late with one
       stage left in its leg.
     - 0.207 / 0.117 ns
     - 0.536 to 0.737 ns
     - inside
   * - 4. branch from the builder's root buffer
     - The branch then starts after the root buffer's delay, which made
       SRAM 0 later still. The branch is taken from the port again, and one
       ``sg13g2_buf_16`` below the builder's root delays the builder's
       registers by about 0.1 ns instead.
     - 0.134 / 0.094 ns
     - 0.471 to 0.725 ns
     - 0.527, 0.576 ns
   * - 5. delay buffer below the builder's root (``d7f5c89``)
     - Met both targets. The SRAMs were still aimed 0.07 ns under the
       window's middle, the released flow's margin, while routing took their
       advance down, not up. They are now aimed at the middle, kept 0.09 ns
       inside the window, and a leg off by less than a stage steps a size.
     - 0.126 / 0.092 ns
     - 0.682 to 0.710 ns
     - 0.508, 0.552 ns
   * - 6. aimed at the middle (the tree that is routed)
     - met both targets
     - 0.126 / 0.105 ns
     - 0.726 to 0.799 ns
     - 0.599, 0.546 ns
   * - 7. each clone behind an ``sg13g2_buf_8`` (``a484d88`` and after)
     - Attempt 6 met both targets, but sign-off's ``clocks`` check found the
       448 clone registers' clock transition at 0.159 to 0.359 ns at the
       typical corner, over its 0.15 ns: the kit's one clock gate drives
       eight registers too slowly. A buffer at the centre of each clone's
       registers now drives them (0.060 ns at worst).
     - 0.135 / 0.096 ns
     - 0.726 to 0.787 ns
     - 0.599, 0.546 ns
   * - 6 on the second placement
     - met both targets
     - 0.117 / 0.175 ns
     - 0.721 to 0.767 ns
     - 0.581, 0.532 ns
   * - 7 on the second placement
     - met both targets
     - 0.122 / 0.178 ns
     - 0.716 to 0.767 ns
     - 0.589, 0.536 ns

Routed, the tree of attempt 5 had 0.204 ns of skew at the slow corner and
the SRAMs 0.669 to 0.709 ns (coefficient), 0.449 ns (orbit) and 0.506 ns
(state), and those of attempts 6 and 7 the figures below, all from
``metrics-125`` on ``build/g24``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released tree (``9eff892``)
     - Attempt 6, routed
     - Attempt 7, placed
     - Attempt 7, routed
   * - ``clk`` skew, slow corner
     - 0.324 ns
     - 0.207 ns
     - 0.135 ns
     - 0.206 ns
   * - insertion, slow corner
     - 1.492 to 1.816 ns
     - 1.768 to 1.975 ns
     - 1.870 to 2.005 ns
     - 1.756 to 1.962 ns
   * - ``clk`` skew, fast corner
     - 0.164 ns
     - 0.089 ns
     - 0.096 ns
     - 0.094 ns
   * - insertion, fast corner
     - 0.624 to 0.788 ns
     - 0.741 to 0.830 ns
     - 0.833 to 0.929 ns
     - 0.731 to 0.825 ns
   * - coefficient SRAMs 0 to 5
     - 0.576 (SRAM 2) to 0.693 ns
     - 0.726, 0.719, 0.798, 0.705, 0.763, 0.712 ns
     - 0.728, 0.726, 0.787, 0.772, 0.772, 0.776 ns
     - 0.722, 0.717, 0.784, 0.753, 0.750, 0.752 ns
   * - orbit, state SRAMs
     - 0.505, 0.572 ns
     - 0.534, 0.512 ns
     - 0.599, 0.546 ns
     - 0.518, 0.495 ns
   * - hold cells
     - not recorded here
     - 288 (0.47% of cell area)
     - 
     - 277 (0.47%)

Release 1.3 (``8de64fc``, run record "Release 1.3 run") routes attempt 7's
tree after the global routing stage has removed two inverters that drove
nothing. There the skew is 0.211 ns over 1.758 to 1.969 ns at the slow
corner and 0.096 ns over 0.731 to 0.827 ns at the fast one, the coefficient
SRAMs are 0.726, 0.718, 0.784, 0.749, 0.748 and 0.757 ns ahead, the orbit
and state SRAMs 0.514 and 0.496 ns, with 277 hold cells (0.47%).

The early branch of attempt 7 has 134 buffers, and the clones 56 more. Routing added 0.08 ns
to the skew. The latest registers on attempt 6's routed tree are those of macro 4's
capture clones (1.96 to 1.98 ns against a mean of 1.84 ns), which were
0.04 ns after the mean at the tree stage, so the early branch's long nets
lose more to routing than the builder's short ones do. The stage's figures
hold this back: the tree stage may have at most 0.22 ns of skew, and the
builder's own tree at most 0.18 ns, 0.30 ns less 0.08 ns for routing and
0.04 ns for the clone groups' tolerance. The SRAMs lost up to 0.065 ns of
advance in routing (orbit SRAM), within the 0.09 ns that the stage keeps
inside each window.

Second placement
----------------

``make VARIANT=125 tree-second-placement-125`` synthesizes the grade's RTL
with the sequencer's cycle count starting at 1, as it was on ``d7620cd``
before the change that moved the released tree's placement, places it, and
runs the tree stage, which stops on a miss. On ``build/g24`` its builder had
0.117 ns of skew and the whole tree met both targets in attempts 6 and 7
(table above). Its skew at the fast corner, 0.178 ns, is about twice that of
the first placement, and has no limit. A second
run of the same netlist and settings gives the same placement and shows
nothing, so it is not used.

The stop on the builder's skew was seen to act: ``test-tree-stop-125`` runs
the tree stage with the figure set to 0.05 ns, and the stage stops with
"the builder's register skew of 0.125 ns is over the stated 0.050 ns" and
saves no database.
