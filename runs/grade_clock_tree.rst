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

The first runs used the tree builder with ``-max_skew 0.30`` and hung each
SRAM on the tree net nearest its aim, as revision A does. The builder reported
its own skew as 331 ps and said that it passed the bound ("CTS-0912 ... That
passes -max_skew"), so the bound did not bind below about 0.33 ns. Routed,
the skew was 0.432 ns (revision A's RTL) and 0.469 ns (the grade's RTL while
its stages were added), and one coefficient SRAM fell outside its window
(0.599 ns, then 1.053 ns).

The register arrivals showed the cause. The 352 capture and host read
registers behind the coefficient memory's clock gates arrived at 1.88 to
1.99 ns against a mean of 1.74 ns, and the residual store's registers, also
behind gates, at 1.66 to 1.70 ns. The builder had reached the gates 1.35 ns
before their last register, but the gates stand along the macro rows, far
from the tree's early nets in the middle of the core, so no earlier point was
left for them.

Gates balanced apart
--------------------

``flow/cts.tcl`` now gives each clock gate whose registers lie more than a
tolerance off the mean of all registers a buffer of its own, hung on the tree
net that brings them nearest, before the SRAMs are hung. Later rounds resize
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

Result
------

A gate hung apart leaves its first tree net without a load where it was
that net's only one, and on ``fb5a4a1`` two leaf buffers of the builder were
left driving nothing. The hand-off's parasitics check found them as drivers
with no net in the SPEF. The tree stage now removes such buffers, up the tree
as far as needed, and the routing that follows changed with them.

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

What was not tried: a tree of the builder's own with the gated branches
built apart (``-clk_nets``), cloned clock gates, and moving the gates toward
the middle of the core at placement.
