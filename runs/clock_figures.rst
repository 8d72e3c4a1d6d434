Clock figures at sign-off's corners
===================================

The own ``metrics`` check used to time the clock trees in the router, with
the kit's standard-cell Liberty (revision 0.1.4) and the platform's nominal
extraction rules, so its skew, insertion delay and SRAM clock advance were
estimates. It now takes them from OpenROAD with the views that sign-off
reads (the platform's standard-cell Liberty, revision 0.1.3, and the kit's
SRAM views) and extracts the routed DEF as sign-off does, through the shared
procedures of ``flow/signoff_views.tcl``. One session extracts the layout,
and the slow and fast corners are then timed in a session each, with the
slow and fast SPEF. The cell figures (utilization, hold-cell share) are still
counted by the router on the routed database, and the check fails if the
database and the DEF hold different numbers of instances or nets.

The SRAM clock advance is now judged for each macro as well as on average,
against the specification's 0.3 to 0.5 ns at the slow corner. The average is
taken over the registers around all eight SRAMs (653 registers), as before.

Figures from ``make metrics`` and ``make metrics-revb`` on the build of
``cd0f4e2`` with this change. Both revisions gave the same figures, since
their layouts are the same.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion, least to most (ns)
     - Mean (ns)
     - Skew (ns)
     - Before: mean, skew (ns)
   * - ``clk``, slow
     - 1.573 to 2.083
     - 1.682
     - 0.510
     - 1.585, 0.489
   * - ``clk``, fast
     - 0.686 to 0.861
     - 0.726
     - 0.175
     - 0.700, 0.189
   * - ``hclk``, slow
     - 0.495 to 0.499
     - 0.498
     - 0.004
     - 0.480, 0.005
   * - ``hclk``, fast
     - 0.204 to 0.208
     - 0.206
     - 0.005
     - 0.207, 0.001

The means equal the sign-off run's clock arrival figures (1.6819, 0.7265,
0.4975 and 0.2055 ns), and the ``clk`` skew at the slow corner its
``clock_skew_ns`` of 0.5099 ns. The extracted SPEF files equal sign-off's
apart from the date line. The midpoints of early and late arrival were
compared with the launch and capture clock times of a few ``report_checks``
paths and agreed.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Registers around it
     - Ahead, slow (ns)
     - Ahead, fast (ns)
     - Slow, 0.3 to 0.5 ns
   * - Coefficient 0
     - 108
     - 0.441
     - 0.189
     - met
   * - Coefficient 1
     - 108
     - 0.502
     - 0.205
     - 2 ps over
   * - Coefficient 2
     - 108
     - 0.405
     - 0.174
     - met
   * - Coefficient 3
     - 108
     - 0.410
     - 0.153
     - met
   * - Coefficient 4
     - 108
     - 0.387
     - 0.156
     - met
   * - Coefficient 5
     - 108
     - 0.504
     - 0.188
     - 4 ps over
   * - Orbit
     - 75
     - 0.470
     - 0.196
     - met
   * - State
     - 140
     - 0.337
     - 0.143
     - met
   * - All eight
     - 653
     - 0.471
     - 0.187
     - met

Before this change the check gave 0.448 ns on average at the slow corner and
0.189 ns at the fast one, and 0.327 to 0.479 ns for the single macros. The
sign-off's views and slow-corner parasitics add about 0.1 ns of insertion at
the slow corner, and 23 ps more on the registers around the SRAMs than on the
SRAM clock pins, on average.

Coefficient macros 1 and 5 miss the target by 2 and 4 ps. Revision A's clock
tree is released and revision B freezes it, so both misses stay, each as a
row of ``signoff/pending`` under the keys
``metrics_sram_clock_advance_slow_coef_memory_1`` and ``_5`` (``metrics_revb_``
for revision B), and ``make own-checks`` and ``make own-checks-revb`` fail on
them. Their extra advance costs no timing: sign-off's worst hold is into the
state SRAM, and every setup path, the SRAM reads included, leaves 1.563 ns or
more at the slow corner.

``make test-metrics`` builds a spoiled copy of the routed design (5,000 extra
delay cells named as hold repair names them, and every SRAM clocked from a
register's leaf net) and passes only if the check fails on the hold-cell
share, the average advance and the advance of every one of the eight SRAMs.
It failed all ten, with a hold-cell share of 10.10% and the SRAMs 0.290 to
0.658 ns behind their registers.

The sessions took 17 s for extraction and 17 to 20 s for each corner, with two
side by side, and the check 36 s in all.
