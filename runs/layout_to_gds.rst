Layout from placement to GDS
============================

These runs take the placed engine through scan, clock tree, timing repair,
global and detailed routing, a routed-design ECO and the GDS merge. Each
stage saves its database and DEF under ``build/pnr`` and runs again only when
its script, the setup or the stage before it changes in content. A clean
build with ``make gds``, synthesis included, took about a minute on four
threads (eight for detailed routing). Two builds in different folders gave the same
``final.def`` byte for byte.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Time (s)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Timing from
   * - ``place``
     - ``place.tcl``
     - 8
     - 0.750
     - -0.592
     - placement, ideal clocks
   * - ``chains``
     - ``chains.tcl``
     - 3
     - 0.749
     - -0.588
     - placement, ideal clocks
   * - ``cts``
     - ``cts.tcl``
     - 5
     -
     -
     - SRAM clock advance only
   * - ``repair``
     - ``repair.tcl``
     - 7
     - 1.347
     - 0.100
     - placement, propagated clocks
   * - ``groute``
     - ``groute.tcl``
     - 6
     - 1.244
     - 0.100
     - global routes
   * - ``route``
     - ``route.tcl``
     - 12
     - 1.248
     - 0.053
     - extracted, nominal RC
   * - ``final``
     - ``eco.tcl``
     - 4
     - 1.248
     - 0.053
     - extracted, nominal RC
   * - ``gds``
     - ``gds.py``
     - about 10
     -
     -
     -

Hold before the tree counts the ports against an ideal clock and is not a
figure of the design. From ``repair`` on, the constraints are read with
``::clock_tree_built`` set, so that clocks are propagated and the port
budgets count from the mean clock arrival. TNS is zero at every stage.

Repair
------

``repair`` runs ``repair_design`` for the SDC's 1.2 ns slew and fanout of 8,
setup repair at the slow corner with 0.05 ns in hand and hold repair at the
fast corner with 0.1 ns in hand. ``groute`` repeats the same on global-route
parasitics. Hold repair added 113 buffers after the tree and 69 on the
global routes. The shift mode needed no pass of its own: its hold paths are
the functional ones plus the scan paths, which the functional constraints
time as well, and its worst hold at sign-off is the same SRAM input.

Routing
-------

The global route uses the adjusted capacities of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, and stops the flow on any edge over them or on setup
worse than -0.1 ns. The layout of the whole sign-off run had::

  Total          1736643        344519           19.84%             0 /  0 /  0
  groute: 0 gcell edges over capacity, setup 1.244 ns, hold 0.100 ns

The densest region of the global route, at (1037, 389) um, uses 94% of the
tracks that detailed routing has there.

Overflow needed one change, in the supply grid (see the record of the global
route overflow under the supply straps). Antenna repair on the global routes
added one diode, detailed routing cured 111 nets with metal jumpers, and
``check_antennas`` found no violation. Filler
cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) go in before
detailed routing, which ended with no violation on 2,520 mm of wire and
322,484 vias. Signals use Metal1 to
Metal5, and the supplies Metal1, Metal5 and TopMetal1.

ECO
---

The ECO stage extracts the routed design and repairs it when setup is
negative, hold is under 0.05 ns or a slew, load or fanout limit is broken.
The layout of the whole sign-off run came out of detailed routing with
0.053 ns of hold and needed no round. On the layout of the third SRAM clock
run, hold came out at 0.029 ns, into ``A_DIN[0]`` of the state SRAM. The
round added 230 hold buffers and resized 11 cells, routed them incrementally
with no violation and brought hold to 0.084 ns, with setup unchanged at
0.733 ns.

A first timing report right after extraction showed hold at -0.319 ns, with
a warning that the wires had no parasitics. The route and ECO stages now
write the extracted parasitics to SPEF and read them back before timing.

Not checked here
----------------

Current density in the supply grid was not checked, and the stricter copy
of the kit's antenna deck was not run on the GDS.
