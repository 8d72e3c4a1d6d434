Fast orbit feedback engine
==========================

``fofb_engine`` closes the fast orbit feedback loop of one storage ring in both
planes. Each sample it takes 144 beam position monitor (BPM) readings, 72 per
plane, subtracts the target orbit (reference plus the orbit that its own plant
model predicts), multiplies the residual by the inverse response matrix to get
80 corrector kicks, 40 per plane, turns each kick into a supply current through
the inverse of the corrector's eddy-current lag, clamps and rate-limits it, and
sends it out. It then runs the plant model forward to predict the next
sample's orbit. The block is implemented flat in IHP SG13G2 at 103 MHz.

The ports and registers are specified in the interface description. This
document gives the number formats, the control law, the memory layouts, the
sample sequence and its cycle budget, the resets and the floorplan.

Control law
-----------

The plant is the response matrix ``R`` (144 x 80) in series with a first-order
lag per corrector, the eddy current of the vacuum chamber. The controller is
the inverse response matrix ``K`` (80 x 144) followed by the inverse of that
lag. For sample ``n`` and corrector ``k``:

1. The residual of BPM ``b`` is ``e[b] = sat18(y[b] - target[b])``, where
   ``target = reference + prediction``.
2. The kick is ``u[k] = drain18(sum over b of K[k][b] * e[b], CTRL_SHIFT)``.
3. The lag model gives ``m = (a[k] * s[k] + 2^15) >>> 16``, where ``s[k]`` is
   the corrector's field state and ``a[k]`` its pole.
4. The model-inverse filter gives ``v = sat18((g[k] * (u[k] - m) + 2^11) >>> 12)``.
5. The clamp gives ``c1 = min(max(v, -C[k]), C[k])``.
6. The rate limit gives ``c = c_prev[k] + min(max(c1 - c_prev[k], -L[k]), L[k])``.
   ``c`` is the setpoint that is sent.
7. The state update is ``s'[k] = s[k] + (((65536 - a[k]) * (c - s[k]) + 2^15) >>> 16)``,
   and ``c_prev[k]`` becomes ``c``.
8. The model gives ``p[b] = drain24(sum over k of R[b][k] * s'[k], MODEL_SHIFT)``
   for each BPM of the plane of ``k``, and the next target is
   ``target[b] = sat24(reference[b] + p[b])``.

The x plane uses correctors 0 to 39 and BPMs 0 to 71 of plane 0. The y plane
uses correctors 40 to 79 and BPMs 0 to 71 of plane 1. The matrices hold no
cross-plane terms, because each row of coefficients is read for one plane.

``>>>`` is an arithmetic shift right, with products and sums formed exactly
before it. ``satN(x)`` limits ``x`` to the range of an ``N``-bit two's
complement number. ``drainN(acc, shift)`` is ``satN((acc + r) >>> shift)``,
where ``r`` is ``2^(shift-1)`` for a shift of 1 or more and 0 for a shift of 0.

Number formats
--------------

Every signed quantity is two's complement.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - BPM position ``y``
     - 24
     - signed, one count of the BPM electronics
   * - Reference, prediction and target
     - 24
     - signed, same unit as the position, stored sign-extended to 32 bits
   * - Residual ``e``
     - 18
     - signed, same unit as the position
   * - Coefficient of ``K`` or ``R``
     - 16
     - signed, scale set by the drain shift
   * - Accumulator
     - 40
     - signed, exact; 72 products of 16 by 18 bits stay below 2^39
   * - Kick ``u``
     - 18
     - signed, result of the controller drain
   * - Field state ``s`` and setpoint ``c``, ``c_prev``
     - 18
     - signed, one count of the supply's setpoint
   * - Pole ``a``
     - 16
     - unsigned fraction, ``a / 65536``
   * - Inverse gain ``g``
     - 16
     - unsigned, 12 fraction bits, ``g / 4096``
   * - Clamp ``C`` and rate limit ``L``
     - 16
     - unsigned, setpoint counts (rate limit per sample)
   * - ``CTRL_SHIFT``, ``MODEL_SHIFT``
     - 5
     - unsigned, 0 to 31

The setpoint lies between ``c_prev`` and ``c1``, and ``s'`` lies between ``s``
and ``c``, so neither needs saturation.

Data words
----------

A BPM word carries its plane, its index and its position:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - plane, 0 for x and 1 for y
   * - 30:24
     - BPM index, 0 to 71
   * - 23:0
     - position ``y``

A setpoint word carries its corrector and its value:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - corrector index ``k``, 0 to 79 (40 to 79 for y)
   * - 23:0
     - setpoint ``c``, sign-extended from 18 bits

Memories
--------

Orbit SRAM
~~~~~~~~~~

One ``RM_IHPSG13_1P_512x32_c2_bm_bist``. BPM ``n = 72 * plane + index`` has its
reference at word ``n``, its prediction at word ``144 + n`` and its target at
word ``288 + n``. Words 432 to 511 are unused by the engine. The engine reads
bits 23:0 of a word and writes values sign-extended to 32 bits.

Coefficient SRAMs
~~~~~~~~~~~~~~~~~

Six ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` in two rows of three. Macros 0 to 2
form the north row and serve lanes 0 to 3, and macros 3 to 5 form the south
row and serve lanes 4 to 7. Both rows always read the same row address. A
macro row gives six 16-bit slots: slot ``s`` of the north row is bits
``16(s mod 2) + 15`` to ``16(s mod 2)`` of macro ``floor(s/2)``, and slot
``s`` of the south row the same bits of macro ``3 + floor(s/2)``.

A lane row takes four coefficients a cycle, so three consecutive coefficient
words fill two rows. For word ``w`` let ``n = floor(w/3)`` and the phase be
``w mod 3``. The lane at position ``r`` in its row (``r = l mod 4`` for lane
``l``) takes:

.. list-table::
   :header-rows: 1

   * - Phase
     - Positions ``r``
     - Row and slot
   * - 0
     - 0 to 3
     - row ``2n``, slot ``r``
   * - 1
     - 0 and 1
     - row ``2n``, slot ``4 + r``
   * - 1
     - 2 and 3
     - row ``2n + 1``, slot ``r - 2``
   * - 2
     - 0 to 3
     - row ``2n + 1``, slot ``2 + r``

The words are stored in the order in which the sweeps take them, so 1,440
words fill rows 0 to 959 with no padding:

.. list-table::
   :header-rows: 1

   * - Words
     - Use
     - Lane ``l`` holds
   * - ``w = 72p + i``, ``p`` 0 to 9, ``i`` 0 to 71
     - controller pass ``p``, residual ``i``
     - ``K[8p + l][i]``, of plane 0 for ``p`` below 5 and of plane 1 from 5
   * - ``w = 720 + 360q + 40p + j``, ``q`` 0 to 1, ``p`` 0 to 8, ``j`` 0 to 39
     - model pass ``p`` of plane ``q``, corrector ``40q + j``
     - ``R[72q + 8p + l][40q + j]``

Rows 960 to 1023 are unused by the engine. In controller pass ``p``, lane
``l`` works for corrector ``8p + l``. Passes 0 to 4 serve the x correctors
and take x residuals, and passes 5 to 9 serve the y correctors and take y
residuals, so no pass mixes planes.

The engine reads a row on phases 0 and 1 and none on phase 2. Each macro's
output is captured at its pin edge in a capture register, which a clock gate
loads only on the engine's own reads, so that the path from ``A_DOUT`` has no
logic. Each macro row also has a 32-bit hold register, which takes the capture
register of macro 2 (5 in the south row) when row ``2n + 1`` is captured, so
that slots 4 and 5 of row ``2n`` are still there for word ``3n + 1``. The
hold register loads on the same clock edge as the capture registers load row
``2n + 1``, so it takes the value that they held, from row ``2n``. Each
lane then selects its slot by phase from the capture and hold registers into a
coefficient register of its own.

The word index ``w`` counts the words that a sweep issues. A gap in the BPM
stream or a stall holds it. It restarts at 0 at the start of every sample,
including one that abandons the sample before it, and on a core reset. The
controller sweep issues exactly 720 words, so the model sweep starts at word
720. In controller pass 0, word ``i`` is
issued by x word ``i``, and its row is read from a register a fixed number of
cycles after the word is accepted, so an AHB access can take the free cycle
of a phase 2 word in pass 0 as in any other pass.

State SRAM
~~~~~~~~~~

One ``RM_IHPSG13_1P_256x64_c2_bm_bist``. Corrector ``k`` has a parameter word
at entry ``k`` and a state word at entry ``128 + k``. Other entries are unused.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - parameter
     - 15:0
     - pole ``a``
   * - parameter
     - 31:16
     - inverse gain ``g``
   * - parameter
     - 47:32
     - clamp ``C``
   * - parameter
     - 63:48
     - rate limit ``L``
   * - state
     - 17:0
     - field state ``s``
   * - state
     - 49:32
     - previous setpoint ``c_prev``

The engine writes zero to bits 31:18 and 63:50 of a state word. It reads the
parameter word and never writes it.

Units
-----

The orbit input takes one BPM word a cycle, checks its plane and index, reads
the target and forms the residual. The residual store holds the 72 x and 72 y
residuals of the sample in two rotating registers. The coefficient memory
reads one 192-bit row in two of every three cycles of a sweep and turns each
coefficient word into eight 16-bit coefficients, as the coefficient SRAM
section describes. The matrix array has 8 lanes, each a 16 by 18-bit
multiplier with a registered product and a 40-bit accumulator whose update is
a single-cycle loop, qualified by a valid bit that travels with the operand.
The lane count is one parameter of the top. The coefficient layout, the pass
counts and the floorplan are given for 8 lanes, the only value that this
design supports. The drain takes the
accumulators into a result buffer at each pass end, rounds and saturates
them, and passes controller results through an 8-entry kick queue to the
corrector unit and model results to the orbit SRAM. The kick queue lets pass
0 end before the input is complete. The corrector unit runs steps 3 to 7 of
the control law in an 11-cycle pipeline that starts one corrector every three
cycles (read parameters, read state, write state), and hands each setpoint to
the setpoint output, a four-word FIFO. A corrector starts only when its kick
and a free FIFO entry are both there. The sequencer runs initialization and
the sample phases, counts the coefficient words and arbitrates the memories.
The AHB-Lite slave on ``hclk`` and the access port on ``clk`` carry register
and memory accesses across the clock domains.

Sample sequence
---------------

After the core reset, and after a write of ``CONTROL.INIT``, the engine runs
the initialization pass. A sample starts on ``sample_tick`` once the engine is
idle and ``CONTROL.ENABLE`` is set.

1. Input and controller pass 0. The orbit input expects x words with indices
   0 to 71, then y words 0 to 71, each after the sample's tick. Each accepted
   x word ``i`` issues coefficient word ``i`` of pass 0, so pass 0 runs at the
   rate of the x words, and the valid bit holds the accumulators through gaps.
2. Controller sweep. Passes 1 to 9 take 72 cycles each, one residual a cycle
   from the rotating store. Passes 1 to 4 use x residuals and may run while
   the y words arrive. Pass 5 is the first to use y residuals and waits at
   its start until all 72 are stored.
3. Corrector update. No corrector is updated before all 144 words of the
   sample are accepted. From then on each pass's results go to the corrector
   unit, which updates correctors 0 to 79 in order while the next pass runs
   and sends each setpoint as it is made. The unit reserves a setpoint FIFO
   entry before it reads a corrector's state, so every update that has read
   its state reaches its state write without waiting for ``setpoint_ready``.
4. Model sweep. It starts after the last state write. Plane ``q`` has nine
   passes of 40 cycles, one new state a cycle read from the state SRAM and
   given to all lanes. Lane ``l`` of pass ``p`` predicts BPM ``8p + l`` of the
   plane.
5. Write-back. Each model result is written to the orbit SRAM, as the
   prediction and as the new target, during the following pass. The sample
   ends, and the engine is idle, after the last target write.

A word is expected when a sample is taking input: from the cycle after its
tick until its 144th word is accepted or a tick abandons the sample. A word
whose plane or index is not the expected one is consumed, counted in
``BAD_WORDS`` and dropped, and the same word stays expected. A word that
arrives when no sample is taking input, during initialization included, is
consumed, counted in ``DISCARDED_WORDS`` and dropped. ``bpm_ready`` is
therefore high whenever the core is out of reset, except in the cycles in
which an AHB access holds the orbit SRAM.

A word taken in the cycle of a tick is judged by the state before the tick.
It is discarded and counted if no sample was taking input. If a sample was
taking input, the word is judged against that sample, which the tick then
abandons. An unexpected word is counted in ``BAD_WORDS``. The expected word
is dropped with the sample, uncounted, even if it was the sample's 144th
word.

A tick that comes while a sample is taking input abandons that sample and
counts it in ``ABANDONED``, whether or not ``CONTROL.ENABLE`` is set. The
abandoned sample has started no corrector update, so it sends no setpoint and
changes no state or prediction. With ``ENABLE`` set, a new sample starts at
that tick. The start of a sample clears the valid bits of the operand and
product pipeline, the result buffer, the kick queue, the pass counters and
the word index. The first product of each pass loads its accumulator instead
of adding to it, and the residual store is refilled by shifting, so that
nothing of the abandoned sample reaches the new one. With ``ENABLE`` clear,
no sample starts. The words that follow are discarded and counted in
``DISCARDED_WORDS``, and an initialization pass that is pending then runs.

With ``ENABLE`` set, a tick that comes while the engine is initializing,
while a sample with complete input is still running, or while an
initialization pass is pending and no sample is taking input, is counted in
``OVERRUNS`` and dropped. With ``ENABLE`` clear, a tick that finds no sample
taking input is ignored and not counted. A sample that has all its words runs
to its end when ``ENABLE`` is cleared. Revisions A and B and the grade's base
layers treat a tick with ``ENABLE`` clear differently, as the section
Revision C describes.

Initialization
~~~~~~~~~~~~~~

A write of ``CONTROL.INIT`` is held until the engine is idle, so a sample that
is running completes first. A write while a pass is already running requests
one more pass after it.

For each BPM ``n`` from 0 to 143 the pass reads the reference, writes zero to
the prediction and writes the target ``sat24(reference)``. It writes zero to
the state word of every corrector from 0 to 79. Parameters, references and
coefficients are left as they are. The pass takes 432 cycles on the orbit SRAM,
with the state words written in parallel, and about 460 cycles in all.

Cycle budget
~~~~~~~~~~~~

With one BPM word a cycle and ``setpoint_ready`` held high, a sample takes
about 1,525 cycles from tick to idle (limit 1,550), and the last setpoint
follows the last BPM word by about 620 cycles (limit 850). The testbench's
workload run measures both.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - tick to the first word
     - 2
   * - x input and controller pass 0
     - 72
   * - passes 1 to 4, y input in parallel
     - 288
   * - passes 5 to 9
     - 360
   * - pipeline from word to accumulator
     - 7
   * - last corrector updates, 8 correctors
     - about 39
   * - model sweep, 18 passes of 40, and its pipeline
     - 727
   * - last write-back, 8 BPMs
     - about 33

The corrector unit's slots run freely from the core reset, so a sample ends
only on every third cycle. Its length varies by up to two cycles with the
phase of the tick, and a gap among the x words delays it by the gap's length
within two cycles. A gap among the y words delays it only by what exceeds
about 50 cycles, because passes 1 to 4 run on while the y words arrive, and
their results wait in the accumulators, the result buffer and the kick queue.
Setpoint backpressure stalls the corrector unit once the FIFO is full. A
finished pass then waits in the accumulators until the result buffer is free,
so the controller sweep stalls at the start of its next pass, and the model
sweep starts later by the same time. Neither stream's backpressure changes a
result.

Memory arbitration
------------------

The engine has priority on every SRAM. An AHB access to a memory waits, in
wait states, for a cycle in which the engine leaves that macro free. Register
accesses never wait for the engine.

- Coefficient SRAMs: an access waits for a cycle in which the engine reads
  no row. A sweep leaves every third cycle free (phase 2), and pass 0 also
  the cycles in which no x word arrives. A read lands in a host read register
  of the addressed macro, never in a capture or hold register, so it cannot
  change a coefficient that the engine still has to use. A write changes the
  word for the engine's next read of that row.
- State SRAM: an access waits while the corrector unit owns the macro, from a
  corrector's parameter read to its state write, and in the cycles in which
  the model sweep or initialization uses it.
- Orbit SRAM: an access starts in a cycle in which the orbit input accepts no
  word and write-back has no item in progress or waiting. During the model
  sweep that is the gap between two passes' write-back groups, and during
  initialization it is after the pass. A write to a reference word takes four
  cycles: it reads the prediction, leaves one cycle to the orbit input, and
  writes the reference and then the target ``sat24(reference + prediction)``.
  No write-back or initialization update starts during it, and ``bpm_ready``
  is low in its first, third and fourth cycles.

The longest wait on the orbit SRAM is one initialization pass, about 460
``clk`` cycles. On the state SRAM it is about 750 cycles with
``setpoint_ready`` high (the last corrector updates and the model sweep). With
setpoint backpressure the corrector unit's windows can follow each other with
no free cycle, so an access can then wait until the model sweep of that
sample ends. A
coefficient access waits at most two cycles during a sweep. A granted write
completes one cycle after its grant, a read three cycles after it, and a
reference write four cycles after it. A coefficient access enables only the
addressed macro.

Clocks, resets and modes
------------------------

``clk`` (9.708 ns) runs the engine and the access port, and ``hclk`` (20 ns,
asynchronous) runs only the AHB slave. The access port's request is
synchronized into ``clk`` and its acknowledge into ``hclk`` by two-stage
synchronizers. The address, write data, direction and read data are held
registers without reset, qualified by the handshake, so neither reset can
change data that the other domain may be sampling.

Both crossings are full handshakes, and the reset lengths below are given in
cycles of both clocks, so the function assumes no ratio between the periods.
It is specified for ``clk`` at its rated period or longer and ``hclk`` from
20 to 40 ns, at any phase between the two, with cycle-to-cycle jitter within
the clock uncertainty of the constraints. Timing is closed only at the rated
periods, and no shorter period is specified. The wait-state counts in the
interface description hold at the rated periods.

The core reset ``rst_n`` reaches the engine through a synchronizer that both
asserts and releases it on ``clk``. No register that drives an SRAM input can
then change within the SRAM's hold window, so a reset never corrupts an SRAM
word. Every SRAM keeps its contents through ``rst_n`` and ``hresetn``.

The fabric reset ``hresetn`` clears the AHB slave directly, with no
synchronizer. It may fall at any time and must rise on a rising edge of
``hclk``, as AHB-Lite requires, and its rise is timed like the other AHB
inputs. The slave performs a transfer whose address phase is at the first
rising edge of ``hclk`` after the release like any later one. Revisions A and
B and the grade's base layers release ``hresetn`` through a synchronizer
instead, as the section Revision C describes.

A core-reset status is set by ``rst_n`` in two ``hclk`` stages and passes
through two more ``hclk`` stages that ``rst_n`` does not set, so the AHB
slave sees both of its edges synchronously. While it is set, the AHB slave
answers every transfer with an ERROR response, drops a pending request, and
``bpm_ready`` and ``setpoint_valid`` stay low because the engine is in reset.
The fabric reset clears the two later stages, so after ``hresetn`` rises the
status reads clear for the two ``hclk`` cycles in which it refills. The slave
checks the status again before it raises the request, which is no sooner
than the third edge, so a transfer taken in that time is not performed while
the core is in reset. The interface description, section AHB-Lite behaviour,
gives its response.

The core side cancels an access that it has not started when the synchronized
request falls. An access that it has started always completes, and its
acknowledge then falls when the request is low. After either reset the fabric
side waits for the synchronized acknowledge to be low before it raises a new
request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``hclk`` cycles
     - every engine register, the access port and its synchronizers; the AHB
       slave's request
   * - ``hresetn``
     - 8 ``clk`` cycles and 4 ``hclk`` cycles
     - the AHB slave and its synchronizers; the core side cancels or completes
       its access within that time

A transfer that is answered with ERROR after wait states at an edge of
``rst_n``, or that a fabric reset cuts off, may have been performed. The
interface description gives the window of each edge in ``hclk`` cycles.

Note that one testbench case resets the core in test mode with ``clk``
stopped. No ``clk`` edge comes while ``rst_n`` is low, so that case takes the
minimum reset length as a time (80.2 ns) and not as clock cycles.

In ``test_mode`` the reset synchronizers pass their reset port straight
through. Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` driven by
``scan_en``. There are eight scan chains, seven on ``clk`` and one on
``hclk``. Until they are stitched, ``scan_out`` is held low.

Floorplan
---------

The block is a rectangle, 1.4 wide to 1 high, sized for 52% utilization at the
floorplan over the core less the keep-out. The synthesis of the frozen RTL
gives 522,716 um2 of standard cells, and the eight macros take
1,013,997 um2, so the core must hold (522,716 + 1,013,997) / 0.52 =
2,955,217 um2 of free area plus the 180 x 180 um keep-out, 2,987,617 um2 in
all. At 1.4 to 1, rounded up to the cell site (0.48 um) and the row
(3.78 um), that is a core of 2,045.28 x 1,462.86 um. The die adds 4.8 um at
the sides and one row at the top and bottom, 2,054.88 x 1,470.42 um
(3,021,537 um2). The floorplan script computes the outline from the netlist
that it reads, and the die area is held as a goal of sign-off.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - coefficient SRAMs 0 to 2
     - north edge, side by side, ending west of the keep-out
     - R0, pins on the south edge
   * - coefficient SRAMs 3 to 5
     - south edge, under SRAMs 0 to 2
     - MX, pins on the north edge
   * - orbit SRAM
     - west edge, middle height
     - R90, pins facing east
   * - state SRAM
     - east edge, between the south-east corner and the keep-out
     - R270, pins facing west
   * - keep-out, 180 x 180 um
     - north-east corner of the core
     - \

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no signal
can cross a macro from north to south. The coefficient SRAMs therefore stand
at the north and south edges with their pins facing the middle of the block.
Lanes 0 to 3 form a row under the north macros and lanes 4 to 7 a row over
the south ones, each lane under about three quarters of a macro's width and
with its own coefficient register. The capture and host read registers of
each macro, and the hold register of each macro row, stand at the pin edge.
Each lane row is a band sized for its cells at about 55% density. The middle of the block holds the residual store, the
operand register, the drain and the sequencer. The orbit SRAM and the orbit
input sit in the west band next to the BPM pins, and the state SRAM, the
corrector unit and the setpoint output in the east band next to the setpoint
pins. The state SRAM is turned because, upright, it is 784 um wide and does
not fit beside the coefficient rows.

Each macro keeps cells 12 um away from its pin edge, room for the escape of
about 190 pins on Metal2 and their turn onto Metal3, and 6 um from its other
edges. The keep-out has a hard placement blockage and routing blockages on
Metal1 to TopMetal1, so that no cell, wire, strap or pin enters it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``bpm_*``
     - west, south of the orbit SRAM
   * - ``setpoint_*``
     - east, south of the state SRAM and of the keep-out
   * - AHB, ``hclk``, ``hresetn``
     - south, west of the south macro row
   * - ``clk``, ``rst_n``, ``sample_tick``, test ports
     - south, east of the south macro row, ``clk`` nearest the middle

Signal pins are on Metal3 and Metal4, and signals are routed on Metal2 to
Metal5. The power grid has Metal1 rails under the cell rows and TopMetal1
straps (4 um wide at a 60 um pitch), which are the block's supply pins. The
SRAMs' supply pins run on Metal4. Over the upright SRAMs, Metal5 stripes of a
macro grid cross them and TopMetal1 crosses the stripes. Over the two turned
SRAMs the Metal4 pins run east to west, so TopMetal1 crosses them directly
through stacked vias. TopMetal2 is left to the chip.

Clocking
--------

``clk`` enters at the south edge and its tree is built from the middle of the
block, with at most eight loads on any clock net, as the library's fanout
limit asks. The SRAM clock pins are clocked 0.3 to 0.5 ns ahead of the
registers around them. An SRAM read then has that much more time to reach its
capture register, and the SRAM inputs, whose hold times are long (0.85 ns on
the address and 0.91 to 1.05 ns on write data at the slow corner), need fewer
hold buffers. ``hclk`` has its own small tree on the AHB side of the block.
Clock gates are ``sg13g2_slgcp_1``, inserted in the RTL for the residual store
and the wide capture registers.

Revision B
----------

Revision A ships unchanged to the first customer. Revision B, for the lead
part, is a timing ECO of revision A's routed database that meets two tighter
targets from the lead part's silicon correlation:

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Revision B
   * - Hold uncertainty, ``clk`` and ``hclk``, functional and shift modes
     - 0.04 ns
     - 0.06 ns
   * - Maximum transition on every core net
     - 1.2 ns
     - 0.9 ns

Everything else is frozen: the function, the eight SRAMs with their places
and orientations, the pins with their shapes and order, the outline and the
clock tree with its cells, places and sinks. The ECO may add buffers on data
nets, resize cells and move the cells that it adds or resizes. Setup at the
slow corner must stay met. Revision B's constraints equal revision A's apart
from the two targets above.

The ECO may touch at most 3% of revision A's instances. Revision A's routed
design has 36,558 instances that are not fill cells (36,550 standard cells
and the eight SRAMs), so the budget is 1,096 instances. An instance counts
once if it is added, resized, moved or removed. The 333,733 fill cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``) do not count, because they carry
no logic and are taken out and laid again around every added or resized
cell, so their number follows the gaps in the rows and not the change. The
library has no tap cells, since every cell has its own well ties.

The ECO times each round with the sign-off timer (OpenSTA), the cell and
SRAM views that sign-off reads and parasitics extracted as sign-off extracts
them, one corner a session. On revision A's routed design it gives sign-off's
worst setup and hold in both modes at the slow and fast corners to 0.1 ps,
and its SPEF files equal sign-off's apart from the date. Revision A's ECO
stage kept 0.05 ns of hold in hand because its nominal extraction differed
from sign-off's fast-corner parasitics by 12%. Revision B's ECO has no such
gap, so it keeps 1 ps of hold slack and 1 ps of transition in hand (a
transition target of 0.899 ns), ten times the largest difference measured.

125 MHz speed grade
-------------------

The speed grade ``fofb_engine_125`` is the same engine at 8 lanes on an
8.0 ns core clock (125 MHz), so that one sample of both planes fits the
80 kHz sample rate. At the limit of 1,550 cycles a sample takes 12.4 us of
the 12.5 us period. The grade is a new implementation of the same function,
so it takes revision B's 0.06 ns of hold uncertainty and 0.9 ns of maximum
transition. Revisions A and B stay as released.

The grade's RTL differences are selected by the define ``FOFB_GRADE_125``,
which only the grade's design file sets. Without the define the RTL is
revision A's, and a rebuild of revision A must give a netlist and a routed
DEF that are byte-identical to release 1.0.1.

What the chip sees
~~~~~~~~~~~~~~~~~~

Either part takes the same place on the chip. The grade keeps revision A's
ports, function and register map, the outline (2,054.88 x 1,470.42 um), the
places, shapes and order of the pins, the keep-out, the places and
orientations of the macros, and the supply straps. Its layout takes the
ports, pins and outline from revision A's routed design, sign-off holds the
die area to revision A's from both sides (3,021,536 to 3,021,537 um2), and
the floorplan check holds each macro to revision A's place and orientation.
The grade has hand-off views of its own, with an abstract whose pins and
outline equal revision A's.

The outline is therefore not computed from the grade's netlist as revision
A's was. Every added flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um2) raises the
utilization at the floorplan, so 1,000 of them would take it from 51.9% to
54.1% of the core less the keep-out. The changes that you can see at the
ports and registers, all of them in cycles, are listed in the interface
description.

Targets
~~~~~~~

Every limit not named here is revision A's.

.. list-table::
   :header-rows: 1

   * - Target
     - Revision A
     - Speed grade
   * - ``clk`` period, functional mode
     - 9.708 ns
     - 8.0 ns
   * - Hold uncertainty, both clocks and modes
     - 0.04 ns
     - 0.06 ns
   * - Setup uncertainty, ``clk`` and ``hclk``
     - 0.29 and 0.60 ns
     - 0.29 and 0.60 ns
   * - Maximum transition on every core net
     - 1.2 ns
     - 0.9 ns
   * - Bound on the clock crossings and on ``rst_n`` and ``hresetn``
     - 9.708 ns
     - 8.0 ns
   * - Sample, tick to idle
     - 1,550 cycles
     - 1,550 cycles and 12,500 ns
   * - Last BPM word to last setpoint
     - 850 cycles
     - 850 cycles
   * - Die area
     - from the netlist, 3,021,537 um2
     - revision A's, 3,021,536 to 3,021,537 um2
   * - Cells of the synthesized netlist
     - at most 62,000
     - at most 62,000

The shift mode runs both clocks at 40 ns, as in revision A. The port budgets
are revision A's in nanoseconds, so they take a larger part of the shorter
period. The static IR drop limit stays at 3% per rail.

SRAM reads at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The SRAM read stays the tightest path that no RTL stage can shorten. A path
from an SRAM's clock pin has 8.0 - 0.29 = 7.71 ns to its capture register,
and the 5% late derate applies to the access itself. The figures below are
read from the Liberty views that sign-off reads, at the slow corner, with
0.064 ns of slew on the clock pin and 11 fF on ``A_DOUT``. Revision A's
routed layout has 0.06 to 0.10 ns of slew on the SRAM clock pins and 5 to
28 fF on ``A_DOUT``, which moves the access by at most 0.05 ns. The capture
register is ``sg13g2_sdfrbpq_1``, with 0.33 to 0.35 ns of setup.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - ``A_CLK`` to ``A_DOUT`` (ns)
     - Derated (ns)
     - With setup (ns)
     - Left of 7.71 ns
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - coefficients, 6
     - 7.30
     - 7.67
     - 8.00
     - -0.29 ns
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - orbit
     - 6.43
     - 6.75
     - 7.08
     - 0.63 ns
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - state
     - 5.21
     - 5.47
     - 5.80
     - 1.91 ns

A coefficient SRAM must therefore be clocked ahead of its capture registers
by 0.29 ns, counted from the SRAM's late clock arrival to the register's
early one. The orbit SRAM's access leaves 0.96 ns before the register's
setup. As in revision A, its output is captured at the pin edge with no
logic between, and the target adder of a reference write starts from that
capture register, not from ``A_DOUT``. The state SRAM needs no advance for
its read.

The macros' input setup is negative only on the address, data and bit mask.
The enables have a positive setup, and all inputs have long hold times, which
the advance shortens. At 0.08 ns of clock slew and 0.15 ns of data slew:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``A_ADDR``
     - -0.53
     - 0.78
     - -0.12
     - 0.28
   * - ``A_DIN``, ``A_BM`` (1024x32, 512x32)
     - -0.63
     - 0.80
     - -0.12
     - 0.25
   * - ``A_DIN``, ``A_BM`` (256x64)
     - -0.72
     - 0.94
     - -0.16
     - 0.30
   * - ``A_WEN``, ``A_MEN``
     - 0.51
     - 0.31
     - 0.26
     - 0.12
   * - ``A_REN``
     - 0.19
     - 0.34
     - 0.14
     - 0.13

SRAM clock advance
~~~~~~~~~~~~~~~~~~

As in revision A, the advance of an SRAM is the mean clock arrival of the
registers around it (those that launch the worst hold path into each input
or capture a path from its clock pin) less the arrival at its clock pin, both
at the slow corner and without derates.

For a coefficient SRAM the lower end of the window adds up as follows:

- 0.29 ns that the read needs at its capture register,
- 0.10 ns for the 5% derates on about 2 ns of clock path below the point that
  the SRAM and its capture register share,
- 0.07 ns because a capture register can lie below the mean of the registers
  around the SRAM (half the spread of the 64 capture registers of one
  revision A macro, 0.03 to 0.13 ns),
- 0.04 ns for up to 28 fF on ``A_DOUT``,
- 0.09 ns for the difference between the flow's estimate and sign-off's
  corners, the largest that revision A showed (coefficient SRAM 5, 0.412 ns
  in the flow and 0.504 ns at sign-off).

That is 0.59 ns, so the window starts at 0.6 ns. The paths into the SRAM
lose the advance, but they bound it only far above this. Timed with the
grade's constraints, revision A's routed layout leaves at least 4.96 ns on a
register-to-SRAM path at 0.50 ns of advance, so those paths would take about
5.4 ns, the enables' positive setup included. At the fast corner the
capture registers see ``A_DOUT`` at least 1.78 ns after the SRAM's clock,
far more than the advance there. The upper end comes from the tree's own
variation instead. A window 0.3 ns wide is about twice the spread that
revision A's tree gave around one target (0.337 to 0.504 ns), so a tree aimed
at the middle places every SRAM inside it.

The orbit and state SRAMs need no advance for their reads. Their window
starts at revision A's 0.3 ns, which keeps their input hold repair at
revision A's size. Revision A's layout meets hold into them at 0.06 ns of
uncertainty with +0.030 ns at worst, into the state SRAM at 0.337 ns of
advance.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Advance, slow corner
     - Lower end set by
   * - coefficient 0 to 5
     - 0.6 to 0.9 ns
     - the read
   * - orbit
     - 0.3 to 0.9 ns
     - the input hold
   * - state
     - 0.3 to 0.9 ns
     - the input hold

One target of 0.75 ns lies inside all three windows. At the fast corner the
advance is about 0.4 of the slow one (revision A 0.187 ns for 0.471 ns) and
has no limit.

Clock tree
~~~~~~~~~~

The ``clk`` tree is balanced to at most 0.30 ns of skew over the registers
at the slow corner, and is timed at sign-off's corners. Revision A's tree had
0.510 ns over 1.573 to 2.083 ns of insertion at the slow corner and 0.175 ns
at the fast one, a ratio of 0.34. The limit comes from hold at the fast
corner. When one ``sg13g2_sdfrbpq_1`` feeds another with no logic between,
the early clock-to-output time (0.127 ns at 3 fF) and the negative hold
(-0.10 ns) give 0.227 ns. The 0.06 ns of uncertainty and about 0.05 ns of
derate on the 0.5 ns of clock path that the two do not share leave 0.117 ns
for skew without a hold buffer. The grade adds about 1,000
such register-to-register stages, and revision A's 0.175 ns would need a hold
buffer on many of them. Revision A's ratio puts 0.30 ns at the slow corner at
about 0.10 ns at the fast one. The fast corner's skew is reported but not
bounded, because hold repair covers what exceeds 0.117 ns, and the hold
buffers must stay under 8% of the cell area. The 0.30 ns take 3.75% of the
period (revision A 5.3%). Insertion delay has no limit. Each SRAM lies in its
advance window.

Clock structure
~~~~~~~~~~~~~~~

The coefficient memory's registers behind clock gates stand along the macro
rows, about 400 um from the nearest point of a balanced tree. The grade
therefore gives its tree a structure in which every early sink is reached by
design, not by a free load of the builder's nets.

- Cloned gates. Each of the coefficient memory's 14 clock gates is split, in
  the grade's RTL, into clones of eight registers each, which share their
  gate's enable (56 gates: 24 capture, 24 host read and 8 hold clones). The
  tree stage places each clone at the centre of its eight registers, with one
  ``sg13g2_buf_8`` beside it that drives them. The kit's only clock gate,
  ``sg13g2_slgcp_1``, drives eight registers with 0.16 to 0.36 ns of
  transition at the typical corner, over sign-off's 0.15 ns for a clock pin,
  and the buffer brings that to 0.06 ns.
- The builder's tree. OpenROAD's tree builder builds the tree over the plain
  registers and the residual store's two gates, with sinks clustered by
  eight, the kit's fanout limit. It has no skew bound of its own, so the
  stage measures the skew of the builder's 6,197 registers at the slow corner
  and stops above 0.18 ns: the 0.30 ns less the clone groups' tolerance
  (0.04 ns) and what routing added to the skew of the first such tree
  (0.08 ns). One ``sg13g2_buf_16`` below the builder's root delays its
  registers, so that the early branch, which starts at the port, can reach
  the far coefficient SRAM 2.2 mm away in time.
- The early branch. A chain of ``sg13g2_buf_16`` runs from the port up the
  east side of the core to each macro row and along the row's register
  strip, one buffer every 500 um. Each SRAM clock pin hangs on the nearest
  chain buffer through a leg of buffers aimed at the builder's mean less the
  middle of its window (0.75 ns for a coefficient SRAM, 0.60 ns for the orbit
  and state SRAMs). The eight capture and host clones of a coefficient macro
  hang on a leg below that SRAM's own, so that the SRAM and its capture
  registers share the clock path down to the SRAM's tap. Each hold clone has
  a leg of its own. A clone leg is aimed so that its registers come at the
  builder's mean.
- Tuning. The stage measures each leg at the slow corner and adds or removes
  whole stages, by the delay that it measures on the leg's own stages, or
  steps one stage's size for less than a stage. The SRAM legs are tuned
  first, then the clone legs.

The stage judges its own tree on the placed design with sign-off's views and
derates, and stops before routing unless the skew over every register is at
most 0.22 ns and each SRAM's advance lies at least 0.09 ns inside its window,
the most that routing moved an advance on the released trees. It must also
meet both on a second placement, that of the grade's netlist from its RTL
before the sequencer's cycle count started at 2, the change that moved the
released tree's placement and made it miss.

Port paths at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The port budgets are revision A's and count from the mean clock arrival at
the registers, as the integration guide describes. Inside the block, an
input has the period less its budget and the setup uncertainty. The first
register's setup (0.33 to 0.35 ns) and the derates on about 1.7 ns of clock
(about 0.17 ns) come off that too. Revision A's slack is that of its routed
layout timed with the grade's constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ns)
     - Inside (ns)
     - Revision A at 8.0 ns
     - Speed grade
   * - ``bpm_valid``, ``bpm_data``
     - 4.9
     - 2.81
     - +0.073 ns
     - registered at the pins
   * - ``bpm_ready``
     - 4.9
     - 2.81
     - +0.037 ns
     - driven by a register
   * - ``sample_tick``
     - 3.4
     - 4.31
     - +0.578 ns
     - registered at the pin
   * - ``setpoint_ready``
     - 3.9
     - 3.81
     - +0.945 ns
     - as revision A
   * - ``setpoint_valid``, ``setpoint_data``
     - 3.9
     - 3.81
     - +2.629 ns
     - as revision A, from registers
   * - AHB inputs and outputs
     - 9.0
     - 10.4
     - unchanged
     - as revision A

A BPM input has about 2.3 ns for its input buffer, wire and logic. Revision
A spends 2.23 ns there (input buffer and index check), and ``bpm_ready``
crosses the block from the core reset synchronizer, so both keep only a few
tens of picoseconds at 8.0 ns and lose them to any change of placement or
tree. In the grade the BPM word, its valid bit and ``sample_tick`` are
registered at the pins before any logic, and ``bpm_ready`` comes from a
register. A pin register needs only its input buffer and a short wire,
about 0.3 to 0.5 ns, and the output path from a register about 0.7 ns, so
each keeps about 2 ns in hand. A two-entry queue of target reads behind the
pin registers lets the engine still take one word a cycle (see "RTL
stages"). In the shift mode every port has half of the 40 ns period outside,
as in revision A.

RTL stages
~~~~~~~~~~

Every path of revision A with less than 1.708 ns in hand misses at 8.0 ns.
Revision A's routed layout, timed with the grade's constraints, has a worst
setup slack of -0.145 ns on five lane products and 244 endpoints within
0.2 ns. The grade's stages were chosen from placed timing at 8.0 ns with scan
flops, clock gates, OCV and uncertainty in. A multicycle path inside ``clk``
is allowed only with a proof or a testbench assertion, and the grade has none.
The register counts below come from the synthesis runs of the record "RTL
stages of the 125 MHz grade".

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers added
     - Cycles a sample
     - Cycles of latency
   * - pin registers and read queue
     - 122
     - 0
     - 1
   * - operand copy in each lane
     - 108
     - 0
     - 0
   * - corrector unit
     - 243
     - 3
     - 1
   * - reference write
     - 24
     - 0
     - 0

In the first stage ``bpm_valid``, ``bpm_data`` and ``sample_tick`` are
registered at the pins, and ``bpm_ready`` becomes a register of the orbit
input with an asynchronous reset on the core reset. A word is judged (plane
and index, bad or discarded) as it leaves its pin register, together with a
tick taken in the same cycle, so ticks and words keep the order in which they
were taken. Only the target read of an expected word can wait. While the host
holds the orbit SRAM, the read goes into a two-entry queue, which gives up one
read in each free cycle. A buffer of raw words was not used because a tick
could then overtake the words held in it and change the abandon and overrun
results. The rule for ``bpm_ready`` is given under "Memory arbitration in the
grade", and the assertion ``queue_bound`` checks that the queue never
overflows. A word or tick reaches the engine one cycle after it is taken at
the pins. ``SAMPLE_CYCLES`` starts its count at 2 when the registered tick
arrives, so that it still counts from the tick's cycle at the pin.

In the matrix array, the two row copies of the operand are replaced by one
copy in each lane (``gen_lane[N].operand``), loaded in the same cycle from
the operand register, so that each multiplier starts from a register in its
own placement band. The lane multiply was not split, because with the
copies in, the lanes placed at +0.75 ns (stage 2 of "RTL stages of the
125 MHz grade"). The accumulate stays a single-cycle loop.

In the corrector unit, the multiply by the inverse gain and the state update's
multiply by the weight are each split at bit 9 of their signed operand into
two partial products, which the next stage adds at the width of the full
product. The new state word is registered before its write. The pipeline grows
from 11 to 14 stages. The setpoint is pushed at stage 9 instead of 8, and the
state is written at stage 13 instead of 10. The unit still starts one
corrector every three cycles and owns the state SRAM from each state read to
its write. The added depth must be a multiple of three, so that the state
write keeps its slot of the three. Only one of the three stages can go before
the push. A corrector reserves its setpoint entry at its start, and with four
entries a push at stage 10 would hold each reservation long enough to delay
every fourth start by one slot. The last state write, and with it the model
sweep, comes three cycles later, and the last setpoint one cycle later.

For a reference write, a new step registers ``sat24(reference + prediction)``
(``reference_target``) between the reference write and the target write, and
the target is written from that register. The write takes one cycle more, as
described under "Memory arbitration in the grade", and a sample takes none. In
placement the step gained no slack, because the prediction is already captured
at the orbit SRAM's pin edge as in revision A.

With one BPM word a cycle and ``setpoint_ready`` held high, the phases of a
sample at 8.0 ns are:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - tick to the first word
     - 2
   * - x input and controller pass 0
     - 72
   * - passes 1 to 4, y input in parallel
     - 288
   * - passes 5 to 9
     - 360
   * - pipeline from word to accumulator
     - 7
   * - last corrector updates, 8 correctors
     - about 42
   * - model sweep, 18 passes of 40, and its pipeline
     - 727
   * - last write-back, 8 BPMs
     - about 33

The last corrector updates take longer than in revision A, by the three
stages of the corrector unit, and the tick's pin register adds one cycle
before the first phase. The testbench's workload run on the grade's design
file gave 1,527 cycles from tick to idle (12,216 ns, limits 1,550 cycles and
12,500 ns) and 623 cycles from the last BPM word to the last setpoint (limit
850), against 1,523 and 621 in revision A's workload run of release 1.0.1. The latency is taken at the ports, so it includes the word's
pin register and the later push.

Memory arbitration in the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reference write takes five cycles from its grant to done instead of four. It
reads the prediction in the first cycle, writes the reference in the third,
registers the target in the fourth and writes it in the fifth, so it holds the
orbit SRAM in the first, third and fifth cycles. A granted write still
completes one cycle after its grant and a read three cycles after it, and both
hold the SRAM in their first cycle only. The reference write stays atomic. No
write-back or initialization item is taken while it runs, and the assertion
``reference_write_alone`` checks that none is taken and none is in flight.
Otherwise a write-back of the same BPM could write the new prediction inside
the longer access, the host's target would then be formed with the old one,
and the next sample's residual for that BPM would disagree with the model.

The host's cycles no longer hold BPM words off. An expected word's target read
goes into the read queue if the host holds the SRAM in the cycle in which the
word is judged, or if reads are already waiting. ``bpm_ready`` is low in a
cycle only if a word offered in that cycle could find two reads waiting when
it is judged, one cycle later. The orbit arbiter tells the orbit input one
cycle ahead whether the host will hold the SRAM (``port_free_next``), so that
the rule can drive a register. A word is judged only when at most one read is
waiting, so the queue cannot overflow. The host never holds the SRAM two
cycles in a row, so ``bpm_ready`` is never low two cycles in a row.

With one word a cycle, a reference write that finds the queue empty drops
``bpm_ready`` in its third and fifth cycles. After a host access the queue
keeps one read until the stream leaves a cycle without an expected word, and
another host access in that time drops ``bpm_ready`` in every cycle in which
it holds the SRAM. Words that come while no sample takes input need no read,
so ``bpm_ready`` stays high through host accesses then. A new sample and a
core reset empty the queue.

The testbench covers the rule for ``bpm_ready`` only lightly. Its backpressure
run is the only one that fills the queue, and that run, like every other,
still passes when the orbit input holds ``bpm_ready`` high out of reset (a
copy of the RTL at commit ``866ecce``), without firing ``queue_bound``. The
released testbench is not changed for the grade, so the grade has a bench of
its own beside it (``tb/fofb_engine_125_queue_tb.sv``). It fills the queue
with host accesses during a sample's input, and checks that ``bpm_ready``
drops for H - 1 cycles for H host cycles on the orbit SRAM, is never low two
cycles in a row, and that no BPM word is lost, repeated or reordered, besides
every setpoint against the model. It fails on the RTL without the queue's
full condition (run record "Read queue bench of the 125 MHz grade").

The longest waits are those of revision A, except on the state SRAM, where the
last corrector updates take three cycles more.

Flow
~~~~

The grade's flow differs from revision A's in these points:

- Repair and timing use the cell and SRAM views that sign-off reads, at
  sign-off's corners.
- Hold is repaired at 0.06 ns of uncertainty, with hold buffers under 8% of
  the cell area.
- The ``clk`` tree is balanced to 0.30 ns of skew at the slow corner, with
  each SRAM in its advance window.
- The floorplan scripts are reused with the grade's settings. Outline, pins,
  macros and power grid are revision A's.
- The static IR drop is checked by sign-off on the routed grade. The early
  sign-off run judges only constraints and taps, so it gives no drop before
  routing.
- Spare cells are placed after placement and before the scan chains, as
  described below, and the global routing stage leaves them alone.
- Two ``sg13g2_buf_16`` delay stages lead from the tree's root buffer into
  the builder's tree. With one, the netlist with the revision bits placed the
  builder's registers about 0.05 ns earlier than release 1.3 did, and
  coefficient SRAM 0, 2.2 mm from the port with its leg down to one stage,
  came to 0.67 ns of advance, inside its window but not the routed margin
  of 0.09 ns that the tree stage keeps.

The static IR drop was 0.157% in revision A and grows about in proportion to
the current, so the grid is reused. The grade's power is taken from
sign-off's power check on the workload at 8.0 ns, not scaled from revision
A's 20.6 mW. The SRAM reads alone are large. Each coefficient SRAM reads 960
rows a sample at 48.27 pJ (typical corner), so the six take 0.278 uJ a
sample, 22.2 mW at 80 kHz. Compare the check's figure for the macros with
this, because revision A's whole sign-off run gave 0.42 mW for all eight
macros, while the 69,120 coefficient reads of its workload window (twelve
samples in 1.272 ms) come to 2.6 mW at that energy.

The timing figures of this section come from the Liberty tables and from
OpenSTA in OpenROAD on revision A's routed layout in the project's build,
the layout that the build's whole sign-off run checked, with that run's
parasitics at the slow and fast corners and the grade's functional
constraints. The cell figures come from the platform's standard-cell Liberty
and LEF, and the power figures of revision A from that sign-off run.

Revision bits
~~~~~~~~~~~~~

Bits 3:0 of the grade's ``ID`` come from four instances of the wrapper
``fofb_revision_bit``, in the design's convention for kit cells. Each holds
an ``sg13g2_tiehi`` and an ``sg13g2_tielo`` cell, and the bit's net is joined
to the one that gives the bit's value. The other cell's output stays open, so
that a metal change can move the net to it. The instances are
``u_access_port.gen_revision_bit[N].u_bit.u_tie_high`` and ``u_tie_low``, and
the wrapper exists only under ``FOFB_GRADE_125``.

Synthesis keeps both cells by their keep attributes, and the register read
selection takes each bit's net as an input of a logic cell, not as a folded
constant. Repair merges tie cells whose loads a nearby tie cell could serve,
so the placement stage marks the eight cells untouchable, puts each open
cell beside its driving cell and fixes both once they are legal. The own
check ``check-revision-bits`` holds this on the synthesized and final
netlists. For each bit it finds both cells, the driving cell and its net, the
net's loads and the path to ``held_rdata[N]``, and it expects bit 1 on its
tie-low cell.

Spare cells
~~~~~~~~~~~

The grade's base layers hold spare cells, so that a later change of function
can be made in the metal and via layers alone. The ``spares`` stage runs
after placement and before the scan chains. It lays a grid at 170 um pitch
over the core and keeps each point that lies outside the macros, their halos,
the keep-out and the register strips' regions (``capture_0`` and
``capture_1``), where the clone gates and the early branch need room. Of the
12 x 8 points, 57 are kept. Each cluster is placed at the free legal sites
nearest its point, fixed there, and named ``spare_<column>_<row>_<type><n>``
by its grid position.

The mix follows the shares of cell types in the grade's netlist, with the
functions that a change most often needs.

.. list-table::
   :header-rows: 1

   * - Function
     - Share of release 1.3's 30,885 cells
     - Spares in each cluster
   * - flip-flops
     - 21.8%
     - 1 ``sdfrbp_1``
   * - ``a22oi``
     - 11.6%
     - 1
   * - ``nand2``
     - 11.2%
     - 2
   * - inverters
     - 10.3%
     - 2 ``inv_2``
   * - ``o21ai``
     - 10.1%
     - 1
   * - ``nor2``
     - 9.9%
     - 2
   * - ``xor2`` and ``xnor2``
     - 7.6%
     - 1 ``xor2``
   * - ``a21oi``
     - 5.4%
     - 1
   * - buffers
     - 3.0%
     - 1 ``buf_4``
   * - ``and2``
     - 1.4%
     - 2
   * - ``or2``
     - 1.3%
     - 1
   * - ``mux2``
     - 3 cells
     - 1
   * - antenna diode
     - none
     - 1 ``antennanp``
   * - tie cells
     - 
     - 5 ``tielo``, 1 ``tiehi``

A cluster holds 23 cells and 264.9 um2, and the 57 clusters hold 1,311 cells
and 15,099 um2, 2.05% of the routed cell area. The ``and2``, ``or2`` and
``mux2`` cells are rare in the netlist but are kept, because an AND at a
register's D pin and an OR at the read selection are the likeliest changes.

Every spare input is tied through a tie cell of its own cluster, tie-low for
data and select inputs and tie-high for the flip-flop's ``RESET_B``, with at
most eight inputs on a tie cell, the kit's fanout limit. The 33 tie-low
inputs of a cluster take five ``tielo`` cells. Outputs and the diode's pin
stay open. The spare flip-flop's ``CLK`` is on ``clk``, so the tree builder
balances it like any register and sign-off's ``constrained`` check finds no
register without a clock. Its D is tied low, its ``SCE`` is on ``scan_en``,
and the chains stage stitches it into its nearest ``clk`` chain. The seven
``clk`` chains hold 957 or 958 flip-flops (948 to 951 in release 1.3), and
the block stays full scan. The stage marks every spare but the flip-flops
untouchable, and the global routing stage's removal of unloaded buffers and
inverters skips ``spare_*``, so that every build keeps them.

The floorplan check's utilization is taken before the spares enter. The
largest distance from a core cell to its nearest cluster is 182 um on the
routed grade, at the clock root buffer by the south edge, and 96% of the core
cells have a cluster within 120 um. The clusters nearest the 32
``SAMPLE_CYCLES`` registers offer 37 ``and2``, 18 ``mux2``, 33 inverters, 17
buffers and 17 ``or2`` within 350 um. The own check ``check-spares`` gives
these figures on the spare stage's DEF and on the final DEF, counts each
cluster's spares by type against the mix, and holds every spare input on a
tie cell of its cluster and every output open. The spare flip-flops' Q pins
drive the next scan input of their chain and nothing else.

The three equivalence checks were run on the first netlists with spares, and
each passed without a setting for them. The project's own equivalence of the
stitched netlist with the RTL pairs no spare flip-flop with a register of the
RTL, leaves the 57 of them unpaired, and sets aside the 57 diode pins, which
only load a net. The open outputs of the other spares lie in no compared
cone. Sign-off's ``equiv`` and ``rtl`` compared the routed netlist's 6,738
registers that the reference has, as in release 1.3, and passed. The spare
flip-flops have no counterpart in the reference and feed no output, register
or macro input, so neither check lists them.

Revision C
----------

Revision C adds a BPM disable mask, so that software can take a monitor whose
readings are wrong out of the correction at once, while the matrices for the
reduced set of monitors are computed and loaded. It is a functional ECO on a
copy of revision B's routed design, for parts made after the lead part's
correlation. It keeps revision B's constraints (0.06 ns of hold uncertainty
and a maximum transition of 0.9 ns), apart from the timing of ``hresetn``, and
revision A's limits. Revisions A and B and the 125 MHz grade stay as
released, and a rebuild of each gives the same netlist and routed DEF, byte
for byte.

Revision C and metal revision 1 of the grade also take
``eco/errata_rtl.patch``, which mends two faults. The sections "Sample
sequence" and "Clocks, resets and modes" describe the mended behaviour.
Revisions A and B keep the earlier behaviour because the customer's
requirements freeze their function, and the grade's base layers keep it
because metal revision 1 is built on them:

- ``hresetn`` is released through a two-stage synchronizer on ``hclk``, so
  the slave takes transfers from the third rising edge of ``hclk`` after
  ``hresetn`` rises. A transfer in the first two cycles is answered OKAY with
  no wait state and is not performed, and the master must keep ``htrans`` at
  IDLE until then.
- A tick while ``CONTROL.ENABLE`` is clear is ignored. A sample that is
  taking input then stays open and can be completed by the words of a later
  period.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset (core)
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x46424532
     - block identifier of revision C (revisions A and B and the grade read
       0x46424531)
   * - 0x28, 0x2C, 0x30, 0x34
     - ``BPM_DISABLE0`` to ``BPM_DISABLE3``
     - RW
     - 0
     - bit ``b`` of ``BPM_DISABLEn`` disables BPM ``32n + b``
   * - 0x38
     - ``BPM_DISABLE4``
     - RW
     - 0
     - bits 15:0 disable BPMs 128 to 143; bits 31:16 read zero and ignore
       writes
   * - 0x3C
     - unused
     - RO
     - 0
     - reads zero, writes are ignored with an OKAY response

BPMs are numbered ``n = 72 * plane + index``, as in the orbit SRAM: BPMs 0 to
71 are x BPMs 0 to 71 and BPMs 72 to 143 are y BPMs 0 to 71. So
``BPM_DISABLE2`` bits 7:0 are x BPMs 64 to 71 and bits 31:8 are y BPMs 0 to
23, ``BPM_DISABLE3`` holds y BPMs 24 to 55, and ``BPM_DISABLE4`` bits 15:0
hold y BPMs 56 to 71. Every other register is revision A's.

Function
~~~~~~~~

The residual of a disabled BPM is zero: the orbit input forms ``e = 0`` in
place of ``sat18(position - target)``, so the BPM adds nothing to controller
pass 0, to the residual store or to any later pass. Nothing else changes. The
BPM's prediction is still computed and written back as the prediction and the
target, so its residual is right again from the first sample after its bit is
cleared. With every bit clear, which is the reset state, revision C behaves
exactly as revisions A and B, apart from the value of ``ID``, the read-back
of the five new registers and the two mended faults.

The mask covers a monitor whose readings are wrong, not one whose word is
missing. The disabled BPM's word must still arrive in its place in the
stream, with its right plane and index. A missing or misnumbered word still
leaves the sample incomplete exactly as in revisions A and B: a word with an
unexpected plane or index is counted in ``BAD_WORDS`` and dropped, the same
word stays expected, and the next tick abandons the sample. This is a limit
of revision C. Skipping a disabled slot would change the order of the words in
the orbit input, the residual store and controller pass 0, which all run in
step with the words, and that is a redesign, not an ECO.

Where the bit is read
~~~~~~~~~~~~~~~~~~~~~

A BPM word accepted in ``clk`` cycle ``t`` (``bpm_valid`` and ``bpm_ready``
high) has its target read in cycle ``t``, as in revision A. Its disable bit is
selected in cycle ``t + 1`` from the mask as it stands in that cycle, by the
word's plane and index, and registered. Two cycles later the residual is
formed from the position and the target, and it is zero if the bit was set.
The residual register takes it at the end of cycle ``t + 3``, as in revision
A, so the mask adds no cycle to the sample or to the latency.

The mask registers are written from the core side of the access port, like
``CONTROL``: a write takes effect at the end of the ``clk`` cycle in which the
access port decodes it, the same edge at which a write of ``CONTROL`` takes
effect. Let that cycle be ``c``. Then:

- a word accepted in cycle ``c`` or later uses the new bit;
- a word accepted in cycle ``c - 1`` or earlier uses the old bit.

Each bit acts on one BPM's residual only, so a write that meets a running
sample changes, word by word, only the residuals of the BPMs whose bits it
changes. Of those, each word accepted before cycle ``c`` keeps the old bit
and each word accepted from cycle ``c`` on takes the new one. The sample is
neither restarted nor abandoned, and every other BPM's residual is as without
the write. From the bus, the decode cycle ``c`` lies after the write's address
phase and before its OKAY response. So a word accepted after the write's
response uses the new bit, and a word accepted before its address phase the
old one. A word accepted in between may use either, and the order is free.

A read of a mask register returns the mask as it stands in the cycle in which
the access port decodes the read.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - The mask
     - Why
   * - ``rst_n`` (core reset)
     - cleared to 0, with ``CONTROL`` and ``SHIFT``
     - ``CONTROL.ENABLE`` is cleared by the same reset, so no sample starts
       until software has set ``ENABLE`` again, and it can rewrite the mask
       first. A faulty BPM cannot come back into the loop through a core reset
       alone.
   * - ``hresetn`` (fabric reset)
     - unchanged
     - The mask registers are on ``clk`` and the core reset alone clears them,
       as it does ``CONTROL``.

A core reset in the middle of a sample stops it as in revision A. The next
sample starts only on a tick after software sets ``ENABLE``, and its residuals
are formed with the mask that software has written since the reset.

Logic and size
~~~~~~~~~~~~~~

The new unit ``fofb_bpm_mask`` holds the 144 mask bits in five words of 32,
32, 32, 32 and 16 flip-flops with the core reset. Each word is loaded
through the design's clock gate wrapper, one gate for each eight bits (18
gates), so that no gated clock net has more than eight loads. The gates'
enable is the register write of the word, decoded from the access port's
state, synchronized request, held address and direction registers. A 144-to-1
selection by the word's plane and index, taken from the orbit input's
``stage_plane[0]`` and ``x_word_index`` registers, feeds one pipeline
register, and a second register carries the bit to the cycle in which the
residual is formed. The unit also forms the read data of the five mask
words and the change of ``ID`` for the read selection.

The mask changes revision A's logic in three places:

- the orbit input zeroes the residual when the unit's bit is set;
- the access port's read data takes the unit's read data for offsets 0x28
  to 0x38;
- ``ID`` reads 0x46424532.

Both read changes are one correction of the read data register's input: the
unit gives a 32-bit pattern that is zero except on a register read at offset
0x00 (where it is 0x00000003) or at 0x28 to 0x38 (where it is the mask word),
and the read data register takes the exclusive-or of revision A's value and
this pattern. Revision A reads zero at 0x28 to 0x38 and 0x46424531 at 0x00,
so the result is the mask word and 0x46424532.

The unit adds 146 scan flip-flops, 18 clock gates and about 300 gates, the
read correction 32 gates and the residual zeroing 18, before clock, reset,
scan-enable and hold buffers: about 1.7% of revision A's 36,558 placed
instances and about 12,000 um2, which raises the utilization at the floorplan
from 51.9% to about 52.3%.

ECO
~~~

The RTL, testbench and model changes are patches that the build applies to
copies of revision A's files, which stay as they are. The ECO starts from a
copy of revision B's routed database and saves a database after each step:

1. The new unit is synthesized on its own, and its cells are added with the
   flip-flops turned into their scan twins.
2. The residual zeroing and the read correction are gate edits: a gate is put
   between each changed register's old input net and its data pin. The
   errata are edits of the same kind. A ``nand2`` and a ``nor2`` form the
   stop (tick, ``taking_input`` and ``ENABLE`` clear) and an ``or2`` its
   complement; an ``or2`` before ``abandon_event`` and ``flush`` and an
   ``and2`` before ``sample_busy``, ``input_done`` and ``taking_input`` take
   it in. The fabric reset's test mux gets ``hresetn`` on the input that the
   synchronizer drove, so it passes ``hresetn`` in both modes.
3. New cells are placed in free sites next to the cells that they connect to.
   Every other cell is locked, except where legalization must move one.
4. The new clock gates and pipeline registers are hung on existing ``clk``
   tree nets whose arrival puts them near the mean of the registers that they
   talk to, with at most eight loads on any clock net. Each gate drives eight
   mask flip-flops.
5. The new scan flip-flops are stitched into at least four ``clk`` chains,
   each joined at its link nearest the new cells, so that no ``clk`` chain has
   more than 943 flip-flops. The bound is 5% over 899, the longest ``clk``
   chain of an earlier plan; revision A's released ``clk`` chains hold 878 or
   879 flip-flops, so each can take up to 64 more.
6. Revision B's repair rounds run at 0.06 ns of hold uncertainty and 0.9 ns of
   transition, timed with sign-off's views and extraction, and only the nets
   that changed are routed again.

Revision B's clock tree stays as it is apart from the new leaves, so
coefficient SRAMs 1 and 5 keep their clock advance of 0.502 and 0.504 ns at
the slow corner, 2 and 4 ps over the window of 0.3 to 0.5 ns, as in
revisions A and B.

The ECO may touch at most 3% of revision A's instances, 1,096, fill aside,
counting every cell that it adds, removes, resizes or moves, as for revision
B. The ports, the pin shapes, the pin order and the outline are frozen and
held by sign-off against revision B's routed DEF. The SRAMs' places and
orientations and the supply straps are frozen and held by the project's own
check. Everything else stays as revision B has it: the clocks, the modes, the
ports, the cycle budget and the latency.

The resynthesized patched RTL is the reference of sign-off's equivalence,
and the project's own equivalence proves the ECO's netlist equal to the
patched RTL with ``scan_en`` low.

Metal revision 1 of the 125 MHz grade
-------------------------------------

Metal revision 1 (``fofb_engine_125_m1``) is the first change of the grade
that is made in the metal and via layers alone, on the grade's routed
database. It changes three register functions and, like revision C, mends
the two faults that the section Revision C lists. Nothing else changes. Its
ports, pins, outline, cells, their places, the fill and the clock tree are the
grade's, and its cycle counts and setpoints are the grade's wherever the
grade does not meet the two faults. The changes are
patches in ``eco/`` to copies of the grade's RTL, testbench and model, and
the grade's own files stay as they are.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - RTL
     - Cells used
   * - ``STATUS.INIT_BUSY`` also reads 1 while an initialization pass is
       pending
     - bit 0 of ``STATUS`` reads ``init_busy | init_pending``
     - one ``or2`` at the register read selection
   * - ``CONTROL.CLEAR`` also clears ``SAMPLE_CYCLES``, with priority over
       the end of a sample
     - ``clear_counters`` forces the next value of ``sample_cycles`` to 0
       after its existing update
     - an AND of each of the 32 registers' next state with the inverted
       clear, one inverter and buffers for the 32 new loads
   * - ``ID`` reads 0x46424533
     - ``BLOCK_ID`` bit 1 set
     - revision bit 1 moves from its tie-low to its tie-high cell

STATUS window
^^^^^^^^^^^^^

``CONTROL.INIT`` sets ``init_pending``. A pass that is requested during a
sample starts once the engine is idle. Let N be the cycle in which
``sample_finish`` is high. The table gives what a register read whose decode
falls in each cycle returns.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine
     - Grade
     - Metal revision 1
   * - before N, after the request
     - sample running, pass pending
     - 0x2, then 0x6 once the input is done
     - 0x3, then 0x7
   * - N
     - the sample ends at the close of this cycle
     - 0x6
     - 0x7
   * - N+1
     - idle with the pass pending, ``init_start`` high
     - 0x0
     - 0x1
   * - N+2 to the end of the pass
     - ``init_busy`` set
     - 0x1
     - 0x1

Software that polls ``STATUS`` for idle after writing ``INIT`` can take the
grade's 0x0 in cycle N+1 for the end of the pass and load matrices while it
runs. With metal revision 1, ``STATUS`` never reads idle between the write
and the end of the pass.

Clear of SAMPLE_CYCLES
^^^^^^^^^^^^^^^^^^^^^^

``clear_counters`` is high for exactly one cycle C, the cycle after the
decode of the ``CONTROL`` write. ``sample_cycles`` takes the sample's count
at the close of cycle N.

.. list-table::
   :header-rows: 1

   * - Clear
     - Grade
     - Metal revision 1
   * - C before N
     - keeps the earlier count, then takes the new one at N
     - 0 from C+1, then the new count at N
   * - C equal to N
     - the new count
     - 0, as for the event counters, whose clear also beats an increment
   * - C after N
     - the new count
     - 0 from C+1

A nonzero ``SAMPLE_CYCLES`` read after a clear therefore shows that a sample
has ended since.

Revision bits and identifier
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``ID`` bits 3:0 read 0001 in the grade and 0011 in metal revision 1. The
change moves the net of revision bit 1 from its ``u_tie_low`` cell to its
``u_tie_high`` cell, and no spare is used. The identifier differs from the
grade's in bit 1 only and from revision C's 0x46424532 as well, so that
software can tell the three parts apart.

ECO method
~~~~~~~~~~

The ECO stage (``make m1``) works on a copy of the grade's routed database
and adds, removes, moves and resizes no cell. It checks this against the
grade's instance list, masters and places, and stops on any difference.

1. Each change's spares are found by query: the nearest free spare of the
   needed function to the loads, among the ``spare_*`` instances that still
   sit on their tie cells.
2. Their inputs are moved from the tie cells to the functional nets and their
   outputs to the loads. The STATUS OR takes a true copy of ``init_busy``,
   because the register holds the complement of its reset value of 1, and
   drives the single pin at which ``init_busy`` enters bit 0 of the read
   selection. The clear's inverter drives four ``buf_4`` spares, and each of
   these drives at most eight of the 32 ANDs, each between a
   ``sample_cycles`` register's next-state net and its D pin. An ``and2`` or
   a ``mux2`` with one data input left on its tie-low cell serves as an AND,
   and the spares are paired with the registers so that the longest wire is
   as short as it can be.
3. Revision bit 1's net moves to its tie-high cell.
4. The errata take eight spares: a ``nand2``, a ``nor2`` and an ``or2`` form
   the stop and its complement, and an ``or2`` before ``abandon_event`` and
   ``flush`` and an AND before ``sample_busy``, ``input_done`` and
   ``taking_input`` take it in. The fabric reset's test mux gets ``hresetn``
   on the input that the synchronizer drove, so the synchronizer's flip-flops
   drive only the scan chain and the buffer after them drives nothing.
5. The wires of every touched net are removed, including the tie nets that
   lost loads, and those nets alone are routed again by incremental global
   routing and detailed routing.
6. Antennas are checked. A violation may be mended only by a spare diode or
   by the router's layer changes.
7. Each round is timed with sign-off's views and extraction at the grade's
   limits: setup at the slow corner, hold at both corners with 0.06 ns of
   uncertainty and 0.9 ns of transition. A miss is mended with spares (a
   free ``buf_4``, or an ``or2`` or ``xor2`` with one input left on its tie
   cell, as a buffer) or by routing, never with a new cell.

The change reaches only the metal and via masks. Sign-off's ``frozen`` check
holds the cells, their places and the fill (``base_layers``) and the clock
tree against the grade's routed DEF, and the own check ``check-masks-m1``
compares the GDS with the grade's layer by layer. The nets that were routed
again had wires on every routing layer, so all five metal masks and the four
via masks below TopMetal1 change. The Metal5 and TopMetal1 supply straps and
every front-end layer stay as the grade has them.

Verification
~~~~~~~~~~~~

The patched testbench keeps the twelve released runs. One check changes with
the function: a ``STATUS`` read that starts during a sample's input with a
pass requested may now read 0x3 or 0x7. The patched model reads ``ID`` as
0x46424533, clears its ``SAMPLE_CYCLES`` with ``CONTROL.CLEAR`` and accepts a
pending pass as busy. The run ``+test=metal_revision`` adds these trials:

- Ten clears placed across a sample's end, from five cycles before it to four
  after it. The bench finds the cycle in which each clear took effect from
  the ``DISCARDED_WORDS`` count of words sent after the input, and checks
  ``SAMPLE_CYCLES`` against the rule of the table above.
- Twenty-six samples with ``INIT`` written during the input and ``STATUS``
  polled back to back, the polls not timed from the tick. A sample ends only
  on every third ``clk`` cycle, so stepping the tick alone moves the end by
  three cycles or none. The bench therefore shifts the tick and each trial's
  start together, so that the end moves by one cycle from trial to trial and
  sweeps more than one poll period. ``STATUS`` must never read idle between
  the write and the end of the pass.
- A read of ``ID``.

The run fails on the grade's base RTL on each of the three changes
(``make VARIANT=m1 test-m1-bench-base``)::

  ERROR metal revision: ID read 46424531, expected 46424533
  ERROR metal revision: SAMPLE_CYCLES 1526 after a clear in the cycle of the sample's end, expected 0
  ERROR metal revision: STATUS read idle between the INIT write and the initialization pass, in a read that ended 12 cycles after the sample's end

The patched RTL reaches 99.1% of lines and 99.5% of branches. Sign-off's
mutation check catches 29 of 30 mutants and 19 of 20 on control logic. Its
survivors are revision A's 23 and 95, and their proofs pass on the patched
RTL (``make prove-survivors-m1``). The patched bench also runs on the
resynthesized and the final netlists (own check ``bench-m1-netlists``).
Sign-off's ``equiv`` compares the routed netlist with the resynthesized
patched RTL. The scan chains are the grade's, and the scan shift runs
through every chain of the final netlist.
