Integration notes
=================

``fofb_engine`` is a flat hard block in IHP SG13G2, 2,054.88 x 1,470.42 um,
with eight SRAMs inside, a core clock ``clk`` at 9.708 ns and an AHB-Lite
slave on ``hclk`` at 20 ns. It takes its supplies from TopMetal1 straps,
uses no layer above TopMetal1, and leaves a keep-out in its north-east corner
for you. The ports and their behaviour are described in the interface
description, and the function in the specification. A second part, the
125 MHz speed grade, takes the same place on the chip with a core clock of
8.0 ns (see Speed grade at 125 MHz).

Every figure here comes from one of two runs on the same layout:

- The sign-off run, ``make signoff`` on commit ``d173256``, the sign-off of
  revision A, which gave SIGNOFF PASS with 30 checks passed and every own
  check passing.
- The integration run, ``make integration-figures`` on the routed DEF,
  the GDS and the slow and fast parasitics of that sign-off run, timed in
  OpenROAD with the Liberty views that sign-off reads, one corner a session.

The integration run gives sign-off's worst setup and hold slack to 0.1 ps at
the slow and fast corners (setup 1.5633 and 3.4378 ns, hold 0.1966 and
0.0504 ns), so its figures are those of sign-off's timing.

Outline and core
----------------

The origin is the lower-left corner of the die. The outline is a plain
rectangle. Its area, 3,021,537 um2, is held as a sign-off goal.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower left (um)
     - Upper right (um)
   * - Die
     - (0, 0)
     - (2,054.88, 1,470.42)
   * - Core (rows)
     - (4.80, 3.78)
     - (2,050.08, 1,466.64)
   * - Keep-out
     - (1,870.08, 1,286.64)
     - (2,054.88, 1,470.42)

The six coefficient SRAMs stand in two rows along the north and south edges,
the orbit SRAM on the west edge and the state SRAM on the east edge, south of
the keep-out. The picture in the README shows them.

Keep-out
~~~~~~~~

The keep-out is the 180 x 180 um corner of the core, carried out to the two
die edges. It has a hard placement blockage and routing obstructions on
Metal1 to TopMetal1. The integration run found no cell, no signal wire, no
supply shape and no pin shape in it. It is left to you. You may route through
it on every layer, and your own cells or structures may stand in it once your
floorplan frees the region from the block's rectangle. The three supply
straps of each net that would cross it end below it, at about y = 1,285 um.

Pins
----

Signal pins are on Metal3 on the west and east edges (0.72 x 0.20 um) and on
Metal4 on the south edge (0.20 x 0.72 um), each touching the die edge. The
north edge has no signal pin. The table gives the span of each group as
placed in the integration run (pin centres). The abstract LEF and
``build/integration/slow/pins.tsv`` of that run give every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Span along the edge (um)
   * - West
     - ``bpm_valid``, ``bpm_data[31:0]`` (in), ``bpm_ready`` (out)
     - 34
     - Metal3
     - y 477.54 to 505.26, south of the orbit SRAM
   * - East
     - ``setpoint_ready`` (in), ``setpoint_valid``, ``setpoint_data[31:0]``
       (out)
     - 34
     - Metal3
     - y 293.58 to 323.82, south of the state SRAM
   * - South
     - AHB inputs (63) and outputs (34)
     - 97
     - Metal4
     - x 14.88 to 361.44
   * - South
     - ``hresetn``, ``hclk``
     - 2
     - Metal4
     - x 315.36 and 325.92, among the AHB pins
   * - South
     - ``clk``
     - 1
     - Metal4
     - x 1,673.76
   * - South
     - ``rst_n``, ``sample_tick``, ``test_mode``, ``scan_en``
     - 4
     - Metal4
     - x 1,693.92, 1,694.88, 1,695.84 and 1,696.80
   * - South
     - ``scan_in[5:0]``, ``scan_out[7:0]``
     - 14
     - Metal4
     - x 1,697.76 to 1,710.24
   * - South
     - ``scan_in[6]``, ``scan_in[7]``
     - 2
     - Metal4
     - x 2,038.56 and 2,039.52

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 only. They are the straps of the
block's grid, which run north to south over the whole height of the die, and
every strap is a pin along its whole length (99 pin shapes a net, the straps
and short pieces at the die edges).

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Strap centres (x, um)
     - Length
   * - ``VSS``
     - 34
     - 4.0 um
     - 60 um
     - 24.80 + 60k, k = 0 to 33 (24.80 to 2,004.80)
     - y 0 to 1,470.42, and the 3 east of x = 1,870 to 1,285.00
   * - ``VDD``
     - 34
     - 4.0 um
     - 60 um
     - 36.80 + 60k, k = 0 to 33 (36.80 to 2,016.80)
     - y 0 to 1,470.42, and the 3 east of x = 1,870 to 1,285.83

The first ``VSS`` strap lies 20 um east of the core's west edge, and each
``VDD`` strap 12 um east of its ``VSS`` strap (8 um of space). Under the
straps, Metal1 rails run along every cell row, and stacked vias join each
rail to every strap of its net. The SRAMs' own supply pins are on Metal4.
Over the six coefficient SRAMs, Metal5 stripes (2 um at a 24 um pitch) join
them to TopMetal1. Over the turned orbit and state SRAMs, TopMetal1 meets
the Metal4 pins through stacked vias.

Supply drop
~~~~~~~~~~~

The sign-off run analysed the static drop with ideal supplies on all 99 pin
shapes of each net, so that every strap was held at 1.2 V (or 0 V) along its
whole length, and with each instance's power from the bench's workload at
the typical corner, 20.62 mW in all (17.2 mA).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - Where (um)
   * - ``VDD``
     - 1.87 mV
     - 0.156%
     - (902.0, 968.0), middle of the block
   * - ``VSS``
     - 1.88 mV
     - 0.157%
     - (895.3, 963.7), middle of the block

Of a 3% budget, 2.84% (34.1 mV) is left for your grid, counted up to every
point of the straps. The drop along the straps themselves belongs to your
share, because sign-off held them ideal. As a rough estimate from these
figures, a strap (0.021 ohm a square, 367 squares, 7.7 ohm end to end) that
carries its 1/34 of the workload current, about 0.5 mA, drops about 2 mV
(0.16%) when you feed it from one end only and about 0.5 mV when you feed it
from both ends. TopMetal2 stripes across the straps shorten that further.
Current density in the straps and vias was not checked.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Wire, sign-off run
   * - Metal1
     - cell rails, pin access
     - 57.6 mm
   * - Metal2
     - signals, SRAM signal pins
     - 518.8 mm
   * - Metal3
     - signals, west and east pins
     - 932.3 mm
   * - Metal4
     - signals, south pins, SRAM supply pins
     - 556.9 mm
   * - Metal5
     - signals, supply stripes over the coefficient SRAMs
     - 395.6 mm
   * - TopMetal1
     - supply straps only
     - no signal
   * - TopMetal2
     - nothing
     - no signal

The sign-off run found no net above Metal5 and no supply above TopMetal1, and
the integration run found no TopMetal2 shape in the GDS. TopMetal2 is
therefore yours over the whole block. The SRAMs obstruct Metal1 to Metal4
inside, and the block's routing fills Metal1 to Metal5 elsewhere, so you
should not route over the block below TopMetal2 except in the keep-out.

Clocks
------

``clk`` (9.708 ns, 103 MHz) runs the engine and ``hclk`` (20 ns, 50 MHz) runs
only the AHB slave. They are asynchronous to each other, and the only paths
between them are the crossings of the access handshake (see Crossing
exceptions). In scan shift both run at 40 ns (25 MHz) from the tester.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the clock arrival at the register clock pins,
measured from the port, midway between the early and late arrival, which
removes the constraints' 5% derate. The SDC drives each port with an
``sg13g2_buf_4``, and the figures hold for that edge rate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion, least to most (ns)
     - Mean (ns)
     - Port load (fF)
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 6,148
     - 1.573 to 2.083
     - 1.682
     - 16.3 to 16.9
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 6,148
     - 0.686 to 0.861
     - 0.726
     - 18.7 to 19.2
   * - ``hclk``
     - slow
     - 93
     - 0.495 to 0.499
     - 0.498
     - 69.1 to 69.7
   * - ``hclk``
     - fast
     - 93
     - 0.204 to 0.208
     - 0.206
     - 60.2 to 60.7

Figures of the integration run. The means equal the sign-off run's clock
arrival figures (1.682, 0.726, 0.498 and 0.206 ns). The ``clk`` pin drives
the root buffer of its tree (``sg13g2_buf_16``) 5 um inside the edge. The
``hclk`` pin drives its root buffer about 470 um north of the pin, so most of
its load is wire. The sign-off run measured 74 ps of slew at most on the clock
pins at the typical corner (limit 150 ps), and the registers on port paths
within 0.098 ns of the mean on ``clk`` and 0.002 ns on ``hclk`` at the slow
corner.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM's clock pin has a buffer of its own, hung from an earlier point of
the ``clk`` tree, so that it is clocked ahead of the registers around it (the
registers that launch the worst hold path into each of its inputs or capture
a path from its clock pin). The target is 0.3 to 0.5 ns ahead at the slow
corner, for each SRAM. You need not do anything for it, but a flat analysis at chip
level will see these arrivals.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin, slow (ns)
     - Ahead, slow (ns)
     - Clock pin, fast (ns)
     - Ahead, fast (ns)
   * - Coefficient 0
     - 1.407
     - 0.441
     - 0.581
     - 0.189
   * - Coefficient 1
     - 1.350
     - 0.502
     - 0.564
     - 0.205
   * - Coefficient 2
     - 1.467
     - 0.405
     - 0.605
     - 0.174
   * - Coefficient 3
     - 1.424
     - 0.410
     - 0.622
     - 0.153
   * - Coefficient 4
     - 1.496
     - 0.387
     - 0.637
     - 0.156
   * - Coefficient 5
     - 1.343
     - 0.504
     - 0.594
     - 0.188
   * - Orbit
     - 1.199
     - 0.470
     - 0.520
     - 0.196
   * - State
     - 1.328
     - 0.337
     - 0.586
     - 0.143
   * - All, over their 653 registers
     - 1.199 to 1.496
     - 0.471
     - 0.520 to 0.637
     - 0.187

Figures of the integration run. The project's own metrics check now times
the trees in the same way and gives the same figures for both revisions
(run record "Clock figures at sign-off's corners"). It judges each SRAM as
well as the average, and coefficient SRAMs 1 and 5 are 2 and 4 ps over the
specification's 0.5 ns. Both stay as built, since the clock tree is released
and frozen, and each is a listed miss of the project. Their extra advance
costs no timing.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers. The constraints name a reference register whose clock arrives
nearest the mean (1.682 ns after the ``clk`` port at the slow corner and
0.726 ns at the fast one, 0.498 and 0.206 ns for ``hclk``), and each input
and output delay is taken from that register's clock edge. An input budget is
the time that your side may take, from that edge, to present the data at the
pin. An output budget is the time that your side needs from the pin to the
next edge. Balance your registers on these interfaces to the block's mean
insertion delay. A register of yours whose clock arrives later than the mean
loses that difference on paths into the block and gains it on paths out of
it, and the reverse for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
     - Slack left, setup slow / hold fast (ns)
   * - ``bpm_valid``, ``bpm_data``
     - ``clk``
     - 4.9 / 0.0
     -
     - 1.781 / 0.102
   * - ``bpm_ready``
     - ``clk``
     -
     - 4.9 / 0.0
     - 1.745 / 0.320
   * - ``sample_tick``
     - ``clk``
     - 3.4 / 0.0
     -
     - 2.286 / 0.296
   * - ``setpoint_ready``
     - ``clk``
     - 3.9 / 0.0
     -
     - 2.653 / 0.222
   * - ``setpoint_valid``, ``setpoint_data``
     - ``clk``
     -
     - 3.9 / 0.0
     - 4.337 / 0.165
   * - AHB inputs
     - ``hclk``
     - 9.0 / 0.0
     -
     - 7.871 / 0.198
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 9.0 / 0.0
     - 8.981 / 0.235
   * - ``scan_in[6:0]``
     - ``clk``
     - 4.854 / 0.0
     -
     - 2.961 / 0.137
   * - ``scan_out[6:0]``
     - ``clk``
     -
     - 4.854 / 0.0
     - 2.656 / 0.317
   * - ``scan_in[7]``
     - ``hclk``
     - 10.0 / 0.0
     -
     - 8.242 / 0.296
   * - ``scan_out[7]``
     - ``hclk``
     -
     - 10.0 / 0.0
     - 7.668 / 0.520
   * - ``rst_n``
     - ``clk``
     - bounded to 9.708 ns, no hold check
     -
     - 5.324 / not timed
   * - ``hresetn``
     - ``hclk``
     - bounded to 9.708 ns, no hold check
     -
     - 8.407 / not timed

The budgets are those of the functional mode. Each input is driven by an
``sg13g2_buf_4`` and each output loaded with 20 fF. The clock uncertainty is
0.29 ns for setup on ``clk``, 0.60 ns on ``hclk`` and 0.04 ns for hold on
both, with derates of 5% early and late on cells and nets. The slack is what
the block leaves inside its own part of the path at these budgets (figures of
the integration run), and you should time your side with the Liberty views
rather than spend it. The AHB outputs come straight from registers. In the
shift mode every port that is not held constant has half of the 40 ns period
outside, against its own clock.

Resets
------

Both resets are active low and may be asserted asynchronously to both
clocks. ``rst_n`` is also released asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Taken in by
     - Clears
     - After its release
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``hclk`` cycles
     - a synchronizer that asserts and releases it on ``clk``, and a
       core-reset status in four ``hclk`` stages
     - the engine, the access port and its synchronizers, and the AHB slave's
       request, but no SRAM contents
     - AHB transfers get ERROR until the status clears. The initialization
       pass then runs for about 460 ``clk`` cycles.
   * - ``hresetn``
     - 8 ``clk`` cycles and 4 ``hclk`` cycles
     - the AHB slave's registers directly
     - the AHB slave and its synchronizers, while the core side cancels or
       completes an access within that time
     - the slave takes a transfer whose address phase is at the first rising
       edge of ``hclk``

Release ``hresetn`` just after a rising edge of ``hclk``, as AHB-Lite
requires, within the input delay of the AHB inputs in Port budgets. The
functional constraints of revision C and metal revision 1 give ``hresetn``
that input delay and time its recovery and removal at the slave's registers,
in place of the bound that Crossing exceptions lists. Revisions A and B and
the grade's base layers release ``hresetn`` through a synchronizer, and your
master must then follow the rule that the specification gives in the section
Revision C.

With the nominal clocks the minimum is 80 ns (4 ``hclk`` cycles), and both
clocks must run during it. The reset simulation of the sign-off run saw
``bpm_ready`` rise two ``clk`` cycles after ``rst_n``, and every control
output known after both resets. You can assert either reset alone or both
together. With ``hresetn`` alone the engine runs on, and a sample completes
while the fabric side is held. The bench asserts each reset alone and both
together in every phase of a read and a write across the crossing (run
``test=reset_phases``), releasing ``hresetn`` up to 30 ns before ``rst_n``. A
transfer that a reset edge answers with ERROR, or that a fabric reset cuts
off, may have been performed.

In ``test_mode`` the synchronizers pass their reset port straight through, so
a reset then reaches the flip-flops at once. In the shift mode both resets
must be held high, or they clear the chains.

Scan
----

The block has eight scan chains, stitched after placement. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 878
   * - 3, 6
     - ``clk``
     - 879
   * - 7
     - ``hclk``
     - 93

That is 6,241 scan flip-flops, every register of the block. A load of the
longest chain takes 879 shift cycles, 35.2 us at 25 MHz. The scan shift
simulation of the sign-off run shifted random data through all eight chains
of the final netlist with no mismatch. Each chain ends on a flip-flop with a
reset, so every ``scan_out`` is known after a reset, and each follows its
last flip-flop in every mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``rst_n``, ``hresetn``
     - from your reset logic
     - 1
   * - ``clk``, ``hclk``
     - 9.708 ns, 20 ns
     - 40 ns each (25 MHz)

``scan_en`` also drives the test enable of the clock gates, so they are open
in shift. The sign-off run timed the shift mode with 7.602 ns of setup slack
at the slow corner and 0.050 ns of hold at the fast one. Scan capture is not
constrained in either mode and was not timed, and fault coverage was not
measured.

Crossing exceptions
-------------------

The Liberty views carry timing arcs at the ports and no path exceptions, case
analysis or clock relations. If your analysis reads the block's netlist and
parasitics (a flat analysis), keep the exceptions below, as the block's own
constraints set them. If it reads the Liberty views, the two internal
crossings are inside the model and already met, and you must still treat the
two resets as asynchronous, hold ``scan_en`` and ``test_mode`` as the mode
requires, and keep ``clk`` and ``hclk`` asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Exception
     - Why
   * - ``u_ahb_slave`` request and held address, write data and direction
       (``hclk``)
     - ``clk``
     - ``set_max_delay 9.708 -ignore_clock_latency``, hold cut
     - the request is synchronized in two stages and the held data stays
       stable while it is high
   * - ``u_access_port`` acknowledge and held read data (``clk``)
     - ``hclk``
     - ``set_max_delay 9.708 -ignore_clock_latency``, hold cut
     - the acknowledge is synchronized in two stages and the read data is
       held until the request falls
   * - ``rst_n``
     - every endpoint
     - ``set_max_delay 9.708 -ignore_clock_latency``, hold cut
     - it reaches only the core reset synchronizer and the core-reset status
       stages, which resynchronize it
   * - ``hresetn``
     - every endpoint
     - ``set_max_delay 9.708 -ignore_clock_latency``, hold cut
     - it clears the fabric reset synchronizer, whose release is
       resynchronized on ``hclk``
   * - ``scan_en``, ``test_mode``
     -
     - case analysis 0 (functional) or 1 (shift)
     - the scan muxes and the reset bypass are not timed in functional mode
   * - ``rst_n``, ``hresetn``
     -
     - case analysis 1 (shift)
     - the tester holds both high through the shift

The sign-off run counted 18 exceptions over both modes, covering 342
endpoints, each with a written reason and each matching paths. In shift mode the
crossing bounds stay, although no chain crosses between the clocks.

Hand-off views
--------------

``make handoff`` writes each revision's views into
``build/handoff/revision_a``, ``build/handoff/revision_b`` and
``build/handoff/revision_c``, and the speed grade's into
``build/handoff/revision_125``, and reads them back. ``make handoff-a``,
``handoff-b``, ``handoff-c`` and ``handoff-125`` do one part each. The
abstracts of revision C and the grade are also held to revision A's pins and
outline.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Rests on
   * - GDS
     - the routed block with the kit's standard cells and SRAMs merged in
     - the SRAM layouts as the kit delivers them, and no metal fill
   * - Abstract LEF
     - outline, pins, supply pins, obstructions
     - the routed database
   * - Liberty, functional, slow, typical and fast
       (``fofb_engine_<corner>.lib``)
     - timing arcs of the ports at 1.08 V 125 C, 1.2 V 25 C and 1.32 V
       -40 C
     - the functional constraints without their input driver, one corner a
       session, with the SRAMs' -55 C views at the fast corner, since the kit
       has none at -40 C
   * - Liberty, scan shift, slow, typical and fast
       (``fofb_engine_shift_<corner>.lib``)
     - timing arcs of the ports in scan shift, at the same corners
     - the shift constraints without their input driver, written in the same
       way
   * - Netlist
     - the routed netlist with stitched scan chains
     - the kit's SRAM cells as instances, whose models you take from the kit
   * - SPEF, slow and fast
     - parasitics of every routed net
     - the kit's extraction rules, which are nominal only, so the slow and
       fast corners take their capacitance times 1.12 and 0.88, with nominal
       resistance, as sign-off does
   * - SDC, functional and shift
     - each mode's constraints, written to be read on their own
     - the block's own constraints of that mode, as given above

The read-back requires the GDS to equal the layout's own, checks the
abstract's pins and obstructions against the routed design, and times the
netlist with the hand-off SPEF and SDC. The SPEF must equal sign-off's apart
from the date, and the worst setup and hold must lie within 5 ps of sign-off's
in every mode and corner.

The read-back times each model in a top of its own against the flat netlist
with the same constraints. Every port's setup and hold slack must agree
within 10 ps either way, and in the hand-off of release 1.0.1 they agreed
within 3.9 ps over both modes, all three corners and both revisions. In the
release 1.2 run of ``cad9ced`` they agreed within 3.9 ps for revisions A and
B, 3.4 ps for revision C and 3.2 ps for the grade. The models are written with each gate
input timed on its own, as sign-off times it. The release 1.0 models assumed that
two inputs of a gate driven by the same net change at the same moment, which
shortened early delays by up to 30 ps (``setpoint_ready`` hold), so take the
views of release 1.0.1.

A Liberty model cannot carry case analysis, so choose the model by mode and
hold the mode's constant ports in your own constraints:

.. list-table::
   :header-rows: 1

   * - Your analysis
     - Models
     - Hold at
     - Ports without arcs in the model
   * - Functional
     - ``fofb_engine_<corner>.lib``
     - ``scan_en`` and ``test_mode`` at 0
     - ``scan_en``, ``test_mode``
   * - Scan shift, 40 ns clocks
     - ``fofb_engine_shift_<corner>.lib``
     - ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` at 1
     - ``scan_en``, ``test_mode``, ``rst_n``, ``hresetn``

Neither model times a change of ``scan_en`` between shift and capture, and
neither did the block's sign-off. Change it while the clocks are stopped, or
time it at chip level in a flat analysis with the block's netlist and SPEF.

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs include the block's 5% derates. Derate the block in your analysis as you
derate your own cells.

All of them rest on the following, which you must cover at chip level:

- The SRAMs are the kit's black boxes. DRC and LVS of the sign-off run did
  not check inside them.
- The RC corners are derived from one nominal rule set, not extracted with
  corner rules.
- The GDS holds no metal fill (the integration run found no fill shape). Your
  fill covers the block.
- The kit's density rules were not run on the block. The kit's extra DRC
  rules were not run in the sign-off run either. They ran clean in a run of
  their own on the layout built from commit ``d491a1b`` (run record
  "Revision A extra DRC rules"), whose routed DEF is the one of ``87c2109``,
  the layout that ``d173256`` builds (run record "Revision B forecast").

Revisions
---------

Revision A ships unchanged to the first customer. Revision B is for the lead
part.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Part
     - first customer
     - lead part
   * - Database
     - routed revision A, signed off on ``d173256``
     - timing ECO of a copy of revision A's routed database
   * - Hold uncertainty, both clocks, both modes
     - 0.04 ns
     - 0.06 ns
   * - Maximum transition
     - 1.2 ns
     - 0.9 ns
   * - Function, SRAMs and their places, pins, outline, clock tree
     - as built
     - frozen, as revision A
   * - Changes allowed
     -
     - buffers added on data nets, cells resized, added or resized cells
       moved, at most 3% of revision A's instances (1,096)
   * - Constraints
     - ``constraints/fofb_engine_func.sdc``, ``fofb_engine_shift.sdc``
     - ``constraints/fofb_engine_revb_func.sdc``, ``fofb_engine_revb_shift.sdc``
   * - Views
     - ``build/handoff/revision_a``
     - ``build/handoff/revision_b``

Both revisions have the same outline, keep-out, pins, supply straps and port
budgets, so one chip floorplan serves either. Take every view from the
folder of the revision that your part uses, and do not mix the two.

Revision B's figures
~~~~~~~~~~~~~~~~~~~~

Revision A's routed design already meets revision B's targets, so the ECO's
first round found nothing to repair and touched no instance. Revision B's
netlist, DEF and GDS equal revision A's, and so do its parasitics, supply
drop, insertion delays, SRAM clock advance and port budgets. Its sign-off run
differs from revision A's only by the two targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Worst hold, fast corner, both modes
     - +0.050 ns
     - +0.030 ns
   * - Worst hold, slow corner
     - +0.197 ns
     - +0.177 ns
   * - Worst transition against its limit, slow corner
     - 0.321 of 0.595 ns (an SRAM input)
     - 0.847 of 0.9 ns (``_32299_/A``)

These come from the quiet sign-off run of revision B on the build of
``cd0f4e2`` (run record "Revision B sign-off"), whose figures equal those of
the earlier runs. Revision B's Liberty views hold the same arcs as revision A's,
with their tables taken up to its 0.9 ns transition limit instead of 1.2 ns,
and carry no clock uncertainty, as neither revision's do. Its standalone SDC
differ from revision A's only in the hold uncertainty and the maximum
transition. Use revision B's views and 0.06 ns of hold uncertainty at the
block's ports with a revision B part, even though the layout is the same.

Speed grade at 125 MHz
----------------------

``fofb_engine_125`` is the same engine laid out anew for a core clock of
8.0 ns (125 MHz). Its layout starts from revision A's floorplan, so it keeps
revision A's outline, keep-out, pins, SRAM places and orientations and supply
straps, while its cells, nets and clock tree are its own. It takes revision
B's 0.06 ns of hold uncertainty and 0.9 ns maximum transition.

The footprint is shared. The read-back of the hand-off views compares the
grade's abstract LEF with revision A's and requires the same outline (SIZE)
and, for every pin, the same name, direction, layer, shapes and places. The
supply pins are the TopMetal1 straps, so the straps are compared too. One
chip floorplan therefore takes either part, and the pin and supply tables
above hold for both.

.. image:: layout_125.png
   :width: 480

The picture shows the grade's routed block with its clock trees (``make
VARIANT=125 layout-picture`` on the layout of ``eb63edf``, routed DEF
``ab1d5356...``, which release 1.4 rebuilds byte for byte).

What differs for the chip is the timing and the power:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A (B)
     - Speed grade
   * - ``clk`` period, functional mode
     - 9.708 ns (103 MHz)
     - 8.0 ns (125 MHz)
   * - ``hclk`` period, and both clocks in shift
     - 20 ns, 40 ns
     - 20 ns, 40 ns
   * - Hold uncertainty, maximum transition
     - 0.04 ns, 1.2 ns (B: 0.06 ns, 0.9 ns)
     - 0.06 ns, 0.9 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` budgets, functional mode
     - 4.854 ns
     - 4.0 ns (half the period)
   * - Bound on ``rst_n``, ``hresetn`` and the two crossings
     - 9.708 ns
     - 8.0 ns
   * - Other port budgets
     - as in Port budgets
     - the same values, counted from the grade's own mean clock arrival
   * - Timing models
     - ``build/handoff/revision_a`` (``revision_b``)
     - ``build/handoff/revision_125``, timed at 8.0 ns
   * - Power at the typical corner, bench workload
     - 20.62 mW at 9.708 ns
     - 30.04 mW at 8.0 ns
   * - Static IR drop, VDD and VSS
     - 0.156% and 0.157%
     - 0.161% and 0.191%
   * - Constraints
     - ``constraints/fofb_engine_func.sdc``, ``fofb_engine_shift.sdc``
     - ``constraints/fofb_engine_125_func.sdc``, ``fofb_engine_125_shift.sdc``

Each part's power is the figure that the power check of its own sign-off run
gives at its own period, and the supply drop follows from it. Revision A's is
that of the sign-off run above, and the grade's that of the release 1.4 run
of ``5c5b5f2``.
The other figures in the sections above are revision A's. The grade's ``clk``
insertion is 1.764 to 1.999 ns at the slow corner and 0.767 to 0.857 ns at
the fast one (own check ``metrics-125`` in the same run). These workload
figures understate the power in operation. Size your grid for the grade's
power at 80 kHz below.

The grade's hand-off views are in ``build/handoff/revision_125`` and have
the names of revision A's:

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``fofb_engine.gds``
     - the grade's GDS
   * - ``fofb_engine.lef``
     - abstract, with revision A's outline and pins
   * - ``fofb_engine.v``
     - netlist without fill cells
   * - ``fofb_engine_slow_1p08V_125C.spef``, ``fofb_engine_fast_1p32V_m40C.spef``
     - parasitics at the slow and fast corners
   * - ``fofb_engine_func.sdc``, ``fofb_engine_shift.sdc``
     - standalone constraints of each mode
   * - ``fofb_engine_<corner>.lib``
     - functional timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``fofb_engine_shift_<corner>.lib``
     - scan shift timing models at the same corners

Take every view of a grade part from this folder, and do not mix it with
revision A's or B's. Note that the models of the two parts have the same
library cell name, ``fofb_engine``, so a chip analysis reads one part's set
only.

The views are read back by the same checks as those of revision A, against
the grade's own sign-off report. In the release 1.1 run every item passed,
and every model port slack lay within 3.2 ps of flat timing. On an earlier
layout of the grade, the slow shift-mode model read the hold slack of
``bpm_ready`` 13.2 ps higher than flat timing, because the router leaves a
held gate input out of the early slew (run record "Hand-off views of
revisions A and B", section on the speed grade). The check holds every
layout to 10 ps, so such a difference would fail it.

Power at 80 kHz
~~~~~~~~~~~~~~~

The grade runs one sample of both planes every 12.5 us. At that rate it
draws the power below, which you should use to size the supply and the grid.
The 30.04 mW in the table above is the average over the bench's workload,
which spends most of its 1.14 ms loading coefficients over the bus and runs
only twelve samples, so it is not the power in operation.

.. list-table::
   :header-rows: 1

   * - Part of the block
     - Typical, 1.20 V, 25 C
     - Fast, 1.32 V, -40 C
   * - ``clk`` tree and clock gates
     - 10.2 mW
     - 12.6 mW
   * - Registers
     - 30.9 mW
     - 36.7 mW
   * - Other logic
     - 11.6 mW
     - 14.1 mW
   * - SRAMs (coefficient SRAMs alone)
     - 28.1 mW (22.3 mW)
     - 36.6 mW (29.1 mW)
   * - Total
     - 80.8 mW, 67.4 mA
     - 100.0 mW, 75.7 mA

The figures come from the power trace (``make VARIANT=125
power-trace-125``, run record "Power of the 125 MHz grade at 80 kHz") on the
routed layout of ``5c5b5f2``, in the release 1.4 run. It takes the activity
of eight back-to-back samples of the workload on the routed netlist, one every 12,975 ns, and
scales their dynamic power to 12,500 ns. That makes the figures upper bounds,
at most 4% high. The SRAM power is counted from the reads and writes at each
SRAM's pins with the Liberty energies of the corner, because sign-off's power
check gives the SRAMs only about a tenth of their energy. Glitch power is not
included.

The static drop inside the block at this power, with every strap held at the
supply as in the section "Supply drop", is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Typical
     - Fast
   * - ``VDD``
     - 3.05 mV, 0.254%
     - 3.30 mV, 0.250%
   * - ``VSS``
     - 2.92 mV, 0.243%
     - 3.15 mV, 0.239%

Of a 3% budget, about 2.7% is left for your grid up to the straps. The rough
strap estimate of "Supply drop" grows with the current: at 80 kHz and the
fast corner a strap carries its 1/34 of 75.7 mA, about 2.2 mA, and drops
about 8 mV (0.6%) when you feed it from one end only and about 2 mV when you
feed it from both ends.

Changes to the grade in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is not yet in production, so release 1.3 replaces its netlist,
layout and hand-off views of release 1.1 under the same name,
``fofb_engine_125``, and the same footprint. Its outline, pins, pin order,
SRAM places and orientations and supply straps are still revision A's, so a
chip floorplan made for release 1.1 takes it unchanged. What changed:

- The RTL splits each of the coefficient memory's 14 clock gates into clones
  of eight registers (56 gates), under the grade's define. Revision A's RTL
  elaborates as before.
- The ``clk`` tree is rebuilt. The SRAMs and the clone gates hang on an
  early branch of their own, and the tree meets the grade's 0.30 ns of skew
  and every SRAM's clock advance window, which release 1.1's tree missed
  (0.324 ns, coefficient SRAM 2 at 0.576 ns). The insertion delay is about
  0.1 ns later at the slow corner, and every port budget follows it, as
  Port budgets describes.
- The netlist, GDS, SPEF, abstract and timing models are therefore new. Take
  every view of the grade from release 1.3, and do not mix them with release
  1.1's. They read back in the release run (run record "Release 1.3 run");
  its first attempt had failed the read-back on two buffers without a load,
  which the flow now removes before global routing.
- The power is given at the grade's 80 kHz sample rate (Power at 80 kHz).

Revisions A, B and C are unchanged, and their views equal release 1.2's.
Release 1.1's grade is rebuilt from its release commit, ``8c5db53``, with
``make VARIANT=125 signoff-grade`` in a checkout of that commit.


Changes to the grade in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 replaces the grade's netlist, layout and hand-off views of
release 1.3 under the same name and footprint, as release 1.3 replaced
release 1.1's. The outline, pins, pin order, SRAM places and orientations and
supply straps are unchanged. What changed:

- The base layers hold 57 clusters of spare cells (1,311 cells, 2.05% of the
  cell area), so that a later change of function needs only new metal and
  via masks. Each spare input is tied, each output is open, and the 57 spare
  flip-flops are clocked by ``clk`` and stitched into the ``clk`` chains,
  which now hold 957 or 958 flip-flops each.
- ``ID`` bits 3:0 come from tie cells that a metal change can swap. The grade
  still reads 0x46424531.
- The ``clk`` tree is rebuilt with two delay stages into the builder's tree,
  so the insertion delay is later, and every port budget follows it.
- The netlist, GDS, SPEF, abstract and timing models are therefore new. Take
  every view of the grade from release 1.4, and do not mix them with release
  1.3's.

Release 1.3's grade is rebuilt from its release commit, ``8de64fc``, with
``make VARIANT=125 signoff-grade`` in a checkout of that commit.

Metal revision 1 of the grade
-----------------------------

``fofb_engine_125_m1`` is the grade with three register changes made in the
metal and via layers alone: ``STATUS.INIT_BUSY`` also reads 1 while an
initialization pass is pending, ``CONTROL.CLEAR`` also clears
``SAMPLE_CYCLES``, and ``ID`` reads 0x46424533. It also takes the two mends
that the section Revision C names. The interface description gives the
register behaviour. Apart from the timing of ``hresetn`` (see Resets),
everything the chip sees is the grade's: the footprint, the supply straps, the
clock tree, the shift-mode constraints (``constraints/fofb_engine_125_shift.sdc``)
and the port budgets. Its functional constraints are
``constraints/fofb_engine_125_m1_func.sdc``. Take its views from
``build/handoff/revision_m1`` (``make handoff-m1``). They have the files and
names of the grade's table above, and all 64 read-back checks passed on the
build of ``1923709``, with every model port slack within 2.2 ps of flat
timing.

A metal revision is made from the grade's base masks. The masks that change
are:

.. list-table::
   :header-rows: 1

   * - Layers
     - Metal revision 1
   * - Metal1, Metal2, Metal3, Metal4, Metal5
     - new masks
   * - Via1, Via2, Via3, Via4
     - new masks
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - the grade's
   * - every front-end layer (Activ, GatPoly, Cont, nSD, pSD, NWell and the
       rest)
     - the grade's

The list comes from the own check ``check-masks-m1``, which compares the GDS
with the grade's layer by layer (run record "Metal revision 1 ECO"). The
Metal5 supply straps are unchanged. Metal5 and Via4 change only where the
rerouted nets had signal wires.

Revision C
----------

Revision C adds the BPM disable mask for parts made after the lead part's
correlation. It is a functional ECO of a copy of revision B's routed design,
with revision B's constraints, outline, keep-out, pins, supply straps and
port budgets, so the chip floorplan of revisions A and B serves it too.
Software tells the parts apart by ``ID``.

Revision C and metal revision 1 mend two faults of the earlier parts. The AHB
slave takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises,
which changes the timing of ``hresetn`` (see Resets). A tick while
``CONTROL.ENABLE`` is clear ends a sample that is still taking input, so that
the words of a later period cannot complete it.

.. list-table::
   :header-rows: 1

   * - Part
     - ``ID``
     - Registers 0x28 to 0x38
   * - Revisions A and B
     - 0x46424531
     - read zero
   * - Revision C
     - 0x46424532
     - ``BPM_DISABLE0`` to ``BPM_DISABLE4``, the BPM disable mask
   * - 125 MHz grade
     - 0x46424531
     - read zero; the grade does not have the mask

The mask sets the residual of each disabled BPM to zero. It covers a monitor
whose readings are wrong, not one whose word is missing: the disabled BPM's
word must still arrive in its place in the stream with its right plane and
index, or the sample stays incomplete and the next tick abandons it, as in
revisions A and B. The core reset clears the mask with ``CONTROL.ENABLE``,
and the fabric reset leaves it. The interface description gives the register
map. Take revision C's views from ``build/handoff/revision_c`` (``make
handoff-c``), with ``constraints/fofb_engine_revc_func.sdc`` and revision B's
shift-mode constraints.

.. image:: layout_revision_c.png
   :width: 480

The picture shows revision C's routed block with its clock nets (``make
revc-picture``).

Revision C's views have the files and names of the grade's table above: GDS,
abstract, netlist, slow and fast SPEF, the SDC of each mode, and the
functional and shift-mode Liberty models at three corners. On the build of
``1923709`` all 64 read-back checks passed. The abstract's outline and its 190
pins equal revision A's, and every model port slack lay within 4.3 ps of flat
timing.
