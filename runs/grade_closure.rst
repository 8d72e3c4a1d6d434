Closure of the 125 MHz grade
============================

This record follows the grade's layout of commit ``fb5a4a1`` from placement
to the routed ECO, by class of violation. The flow is revision A's
(``flow/``) with the grade's settings (``flow/grade_125.tcl``): sign-off's
cell and SRAM views at both corners, revision A's outline and pins, the clock
tree of run record "Clock tree of the 125 MHz grade", hold repair at the
constraints' 0.06 ns of uncertainty with 0.1 ns in hand, and an ECO that
extracts the routed design as sign-off does, one SPEF a corner. The build was
``make VARIANT=125 gds``, about four minutes on four threads (eight in
detailed routing).

``make VARIANT=125`` runs any target on the grade. It takes the grade's
design file ``design_125.json`` (the define ``FOFB_GRADE_125`` and ``clk`` at
8.0 ns), its constraints, its sign-off configuration
``signoff/fofb_engine_125.toml`` and the settings above, and builds in
``build/grade_125``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other findings
   * - placement, ideal clocks
     - -0.293 ns (coefficient SRAM reads)
     - -0.610 ns
     - first global route 3 gcell edges over, then 0
   * - repair after the tree
     - +0.060 ns
     - +0.100 ns
     - 172 buffers for slew and load, 1 hold buffer
   * - global route and its repair
     - +0.114 ns
     - +0.099 ns
     - 0 gcell edges over in a fresh route after repair
   * - detailed route
     - +0.122 ns
     - not reported
     - 0 violations left
   * - ECO, sign-off's extraction
     - +0.127 ns
     - +0.066 ns
     - 6 slew misses before, 1 cell resized, 0 after

Setup. The only misses at placement are the coefficient SRAM reads, which
the tree's SRAM advance closes. Every other unit placed at +0.648 ns or better
once the RTL stages were in (run record "RTL stages of the 125 MHz grade").
The routed worst path is 0.127 ns in hand.

Hold. Repair keeps 0.1 ns in hand at the fast corner over the 0.06 ns of
uncertainty, and the routed design holds 0.066 ns with sign-off's extraction.
Hold cells take 0.52% of the cell area (373 cells).

Transition and load. The ECO found six slew misses against 0.9 ns on the
extracted design, and one resized cell cleared them.

Congestion. The router's congestion report kept the first route's markers
after the incremental routes (the first routes of the grade left one gcell
edge over, later ones none), so the grade's flow routes the repaired design
afresh, with the old markers destroyed, and judges that route.

Routing. Detailed routing left one violation in two of the grade's runs, a
short at the state SRAM's pin edge. The route stage now takes the wires of
the nets that a violation names off and reroutes them, in up to two rounds.
On ``fb5a4a1`` the first pass ended clean.

Scan. With the grade's added flops, one chain held no flop with a reset to
end on. That chain now borrows the nearest such flop from another chain on
its clock, so chains 3 and 5 hold 951 and 948 flops.

Sign-off of this layout is in run record "Sign-off of the 125 MHz grade".
