Interface
=========

``fofb_engine`` has a BPM input stream on its west edge, a setpoint output
stream on its east edge, and an AHB-Lite slave, the sample tick, clocks,
resets and test ports on its south edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 9.708 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``bpm_valid``
     - in
     - 1
     - ``clk``
     - BPM word valid
   * - ``bpm_ready``
     - out
     - 1
     - ``clk``
     - BPM word taken when valid and ready are high
   * - ``bpm_data``
     - in
     - 32
     - ``clk``
     - BPM word
   * - ``sample_tick``
     - in
     - 1
     - ``clk``
     - one cycle high per sample
   * - ``setpoint_valid``
     - out
     - 1
     - ``clk``
     - setpoint word valid
   * - ``setpoint_ready``
     - in
     - 1
     - ``clk``
     - setpoint word taken when valid and ready are high
   * - ``setpoint_data``
     - out
     - 32
     - ``clk``
     - setpoint word
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs, each straight from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; reset synchronizers pass their reset port through
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk`` and 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs

Streams
-------

Both streams transfer a word in each ``clk`` cycle in which valid and ready
are high. ``setpoint_valid`` does not wait for ``setpoint_ready``, and a word
stays unchanged until it is taken. ``bpm_ready`` is low in three of the four
cycles of an AHB reference write, never more than two in a row, and is low
while the core is in reset. ``setpoint_valid`` is low while the core is in reset.

Address map
-----------

The slave decodes ``haddr[15:0]``. Every access is a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Contents
   * - 0x0000 to 0x003F
     - registers
   * - 0x0800 to 0x0FFF
     - orbit SRAM word ``w`` at ``0x0800 + 4w``
   * - 0x1000 to 0x17FF
     - state SRAM entry ``e``: bits 31:0 at ``0x1000 + 8e``, bits 63:32 at
       ``0x1004 + 8e``
   * - 0x8000 to 0xDFFF
     - coefficient SRAM ``m``, row ``r`` at ``0x8000 + 0x1000m + 4r``
   * - any other
     - unmapped, ERROR response

Coefficient layout
------------------

Software loads the inverse response matrix ``K`` (corrector ``k``, BPM ``i``
of the corrector's plane) and the response matrix ``R`` (BPM ``72q + b`` of
plane ``q``, corrector ``40q + j``) as 1,440 coefficient words of eight signed
16-bit coefficients, one for each lane ``l``:

.. list-table::
   :header-rows: 1

   * - Word ``w``
     - Coefficient of lane ``l``
   * - ``72p + i``, ``p`` 0 to 9, ``i`` 0 to 71
     - ``K[8p + l][i]``
   * - ``720 + 360q + 40p + j``, ``q`` 0 to 1, ``p`` 0 to 8, ``j`` 0 to 39
     - ``R[72q + 8p + l][40q + j]``

With ``n = floor(w/3)`` and the lane's position ``r = l mod 4``, the
coefficient lies in row ``2n`` or ``2n + 1`` at slot ``s``:

.. list-table::
   :header-rows: 1

   * - ``w mod 3``
     - ``r``
     - Row
     - Slot ``s``
   * - 0
     - 0 to 3
     - ``2n``
     - ``r``
   * - 1
     - 0, 1
     - ``2n``
     - ``4 + r``
   * - 1
     - 2, 3
     - ``2n + 1``
     - ``r - 2``
   * - 2
     - 0 to 3
     - ``2n + 1``
     - ``2 + r``

Slot ``s`` of lanes 0 to 3 is in macro ``m = floor(s/2)``, and of lanes 4 to 7
in macro ``m = 3 + floor(s/2)``, at bits 15:0 for an even slot and 31:16 for an
odd one. The word is at byte address ``0x8000 + 0x1000m + 4 * row``. For
example, ``K[9][5]`` (lane 1 of pass 1, ``w = 77``, ``n = 25``, phase 2)
is slot 3 of row 51, bits 31:16 of macro 1 at 0x90CC. Rows 960 to 1023 are
not used by the engine.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x46424531
     - block identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: ticks start samples. Bit 1 ``INIT``: write 1 to run
       the initialization pass once the engine is idle; reads 1 until it has
       started. Bit 2 ``CLEAR``: write 1 to clear the four event counters;
       reads 0.
   * - 0x08
     - ``SHIFT``
     - RW
     - 0
     - bits 4:0 ``CTRL_SHIFT``, bits 12:8 ``MODEL_SHIFT``
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``INIT_BUSY``, bit 1 ``SAMPLE_BUSY``, bit 2 ``INPUT_DONE``
       (the running sample has all its words)
   * - 0x10
     - ``SAMPLES``
     - RO
     - 0
     - completed samples, wraps at 2^32
   * - 0x14
     - ``OVERRUNS``
     - RO
     - 0
     - dropped ticks, saturates at 0xFFFF
   * - 0x18
     - ``ABANDONED``
     - RO
     - 0
     - abandoned samples, saturates at 0xFFFF
   * - 0x1C
     - ``BAD_WORDS``
     - RO
     - 0
     - BPM words with an unexpected plane or index, saturates at 0xFFFF
   * - 0x20
     - ``DISCARDED_WORDS``
     - RO
     - 0
     - BPM words taken while no sample took input, saturates at 0xFFFF
   * - 0x24
     - ``SAMPLE_CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last completed sample, counting the tick's cycle
       and the cycle of its last write

Offsets 0x28 to 0x3C read zero, and writes to them and to read-only registers
are ignored with an OKAY response. Undefined bits of ``CONTROL`` and ``SHIFT``
are ignored on write and read zero. ``STATUS`` reads 0x1 from the end of the
core reset until the initialization pass ends, about 460 cycles later. Between
the end of a sample and the start of a pending initialization pass it can read
0 for one cycle.

AHB-Lite behaviour
------------------

The slave answers a transfer (``hsel`` high, ``htrans`` NONSEQ or SEQ,
``hready`` high) in its data phase.

- A read or write of a mapped word with ``hsize`` of 2 and ``haddr[1:0]``
  of 0 crosses to the core and inserts wait states until the core answers,
  then gives OKAY. A register access takes a few cycles of each clock. A
  memory access waits as the specification's memory arbitration section says.
- Any other size, an unaligned address or an unmapped address gets a two-cycle
  ERROR response and nothing is performed.
- While the core is in reset every transfer gets an ERROR response and
  nothing is performed. The response is the two-cycle one, except near an
  edge of ``rst_n`` and in the first two cycles after ``hresetn`` rises,
  where it depends on the edge of ``hclk`` at which the transfer comes, as
  given below.
- IDLE and BUSY transfers get a zero-wait OKAY response.
- Each beat of a burst is taken as a single transfer. ``hburst`` and ``hprot``
  are ignored.

``hrdata`` holds the last read data, and the fabric reset clears it to 0.
Write data is taken from ``hwdata`` in the data phase. A register access
takes six or seven wait states, as the clock phases fall, and a memory access
that the engine grants at once takes about eight.

``hresetn`` clears the slave directly. It may fall at any time and must rise
on a rising edge of ``hclk``, as AHB-Lite requires. The slave performs a
transfer whose address phase is at the first rising edge of ``hclk`` after
``hresetn`` rises like any later one, with its usual wait states. Revisions A
and B and the grade's base layers release the slave later, and the master
must then follow the rule that the specification gives in the section
Revision C.

The core-reset status follows ``rst_n`` through synchronizers, so each edge
of ``rst_n`` is seen by the slave a few ``hclk`` cycles late. In the table,
edge ``n`` is the ``n``-th rising edge of ``hclk`` after the edge of
``rst_n``, and a transfer is placed by the edge that ends its address phase.
Each window allows one edge for metastability in the synchronizer.

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - Transfer
     - Response
   * - falls
     - in its data phase at the fall
     - OKAY if the core answers first, otherwise ERROR from edge 3 or 4
   * - falls
     - at edge 1, 2 or 3
     - ERROR after at most three wait states
   * - falls
     - at edge 4 or later
     - two-cycle ERROR
   * - rises
     - at edge 4 or earlier
     - two-cycle ERROR
   * - rises
     - at edge 5
     - two-cycle ERROR, or performed with OKAY
   * - rises
     - at edge 6 or later
     - performed with OKAY

The table holds from the third rising edge of ``hclk`` after ``hresetn``
rises, because the fabric reset clears the core-reset status (specification,
section Clocks, resets and modes). A transfer whose address phase ends at
the first or the second edge after ``hresetn`` rises is answered by when
``hresetn`` rose, counted in the table's edges after the rise of ``rst_n``:

.. list-table::
   :header-rows: 1

   * - ``hresetn`` rises
     - Transfer at the first edge after it
     - Transfer at the second edge after it
   * - while ``rst_n`` is low, or at edge 1 or earlier
     - ERROR after two wait states
     - ERROR after one wait state
   * - at edge 2
     - ERROR after two wait states, or performed with OKAY
     - ERROR after one wait state, or performed with OKAY
   * - at edge 3 or later
     - performed with OKAY
     - performed with OKAY

A transfer answered with ERROR here is not performed. If ``hresetn`` rises at
edge 3 or later, no transfer after it gets ERROR for the core reset until
``rst_n`` falls again, and a fall is answered as the table's rows for a fall
give. On revisions A and B and the grade's base layers, the slave's own
release, two edges after ``hresetn`` rises, takes the place of the rise of
``hresetn`` in this paragraph and its table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB read of a coefficient SRAM during a sweep
     - waits for a cycle without an engine read, at most two cycles in every
       pass; returns the stored word and changes no coefficient that the
       sweep uses
   * - AHB write of a coefficient SRAM during a sweep
     - waits as a read does; the engine takes the new word if it reads that
       row after the write, and the old one otherwise, so the order is free
   * - AHB access to the state SRAM while the corrector unit owns it
     - waits until the unit's state write leaves a free cycle; the unit never
       holds the macro while it waits for a setpoint FIFO entry, but with
       setpoint backpressure its windows can follow each other until the
       model sweep ends
   * - AHB access to the state SRAM during the model sweep
     - waits until the sweep leaves a cycle free, at most about 750 cycles
       with ``setpoint_ready`` high
   * - AHB write of a reference word while a sample runs
     - writes the reference and its target atomically, between write-back
       groups; a write answered before a tick is used by that sample
   * - AHB write of a state word while a sample runs
     - written in a free cycle, never between a corrector's parameter read and
       its state write: it lands before that read and is used, or after that
       write and stands until the next update
   * - AHB write of a prediction or target word while a sample runs
     - written in a free cycle; the engine may overwrite it, and the order is
       free
   * - AHB write of ``SHIFT`` during a sample
     - each result uses the value in force when the drain rounds it, so the
       results of one pass can mix the old and the new value
   * - ``sample_tick`` during a sample's input
     - the sample is abandoned and counted in ``ABANDONED``. A new one starts
       if ``CONTROL.ENABLE`` is set. Otherwise none starts, and the words
       that follow are discarded and counted.
   * - ``sample_tick`` with ``ENABLE`` set after a sample's input is
       complete, during initialization, or while an initialization pass is
       pending and no sample takes input
     - counted in ``OVERRUNS`` and dropped
   * - ``sample_tick`` with ``ENABLE`` clear and no sample taking input
     - ignored, not counted
   * - AHB write that clears ``ENABLE`` during a sample
     - a sample that has all its words runs to its end, and one still taking
       input ends at the next tick
   * - BPM word with an unexpected plane or index
     - consumed, counted in ``BAD_WORDS``, dropped
   * - BPM word while no sample takes input
     - consumed, counted in ``DISCARDED_WORDS``, dropped
   * - AHB transfer during ``rst_n`` or until the core-reset status clears
     - ERROR response, nothing performed, at the edges that AHB-Lite
       behaviour gives
   * - AHB transfer during ``hresetn``
     - not answered; the bus is in reset
   * - ``rst_n`` or ``hresetn`` while an access is in flight
     - the access may or may not be performed

125 MHz speed grade
-------------------

The speed grade ``fofb_engine_125`` has revision A's ports, pins, address
map, coefficient layout and registers, and computes the same setpoints from
the same words. Only ``clk`` and the timing of a few events in ``clk``
cycles differ, as listed below. The stream protocols, the register reset
values and the rules for unexpected, discarded and abandoned words are those
of revision A. The counts are from the testbench's workload run on the
grade's design file.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Speed grade
   * - ``clk`` period
     - 9.708 ns
     - 8.0 ns
   * - First cycle with ``bpm_ready`` high after the core reset
     - the first cycle in which the core reset synchronizer releases the
       engine
     - the second such cycle, because ``bpm_ready`` comes from a register
   * - BPM word taken at the pins to its first use
     - judged in the cycle in which it is taken
     - one cycle more, in the pin register
   * - ``sample_tick`` at the pin to the start of a sample
     - the sample starts in the tick's cycle
     - one cycle more, in the pin register
   * - AHB reference write, granted to done
     - four ``clk`` cycles, ``bpm_ready`` low in the first, third and fourth
     - five ``clk`` cycles, ``bpm_ready`` low only while target reads wait,
       as described below
   * - Last BPM word to last setpoint
     - 621 cycles in the testbench's workload run of release 1.0.1
     - 623 cycles
   * - ``SAMPLE_CYCLES`` after a sample
     - 1,523 in the testbench's workload run of release 1.0.1
     - 1,527 (12,216 ns), counted from the tick's cycle at the pin as in
       revision A

The pin registers take the BPM stream and ``sample_tick`` side by side, so a
word taken in the cycle of a tick is still judged by the state before the
tick, as in revision A. The testbench's stream run checks each such case.
The count of ``SAMPLE_CYCLES`` includes the cycle that the tick spends in
its pin register.

A reference write still writes the reference and its target atomically
between write-back groups. No write-back or initialization update starts
while it runs, so the target always holds the prediction that the engine
wrote last. The write holds the orbit SRAM in its first, third and fifth
cycles, but these cycles no longer drop ``bpm_ready`` by themselves. The
target read of an expected word waits in a two-entry queue while the host
holds the SRAM, and ``bpm_ready`` is low only in a cycle in which a word
offered could find two reads waiting. A source that sends one word a cycle
during a sample's input therefore sees ``bpm_ready`` low in the third and
fifth cycles of a reference write that finds the queue empty. If a read is
still waiting from an earlier host access in the same unbroken stream,
``bpm_ready`` is low in every cycle in which the write or any other access
holds the SRAM. While no sample takes input, ``bpm_ready`` stays high through
host accesses. It is never low two cycles in a row, and is low while the
core is in reset.

Values of ``SAMPLE_CYCLES`` and the latency are counted in ``clk`` cycles at
8.0 ns. A sample of 1,550 cycles takes 12.4 us, within the 12.5 us of an
80 kHz sample rate.

Revision C
----------

Revision C has revision A's ports, pins, address map and coefficient layout.
It adds the BPM disable mask at register offsets 0x28 to 0x38, which read
zero in the other parts, and its ``ID`` differs, so that software can tell
the parts apart. The 125 MHz grade does not have the mask.

.. list-table::
   :header-rows: 1

   * - Part
     - ``ID`` (0x00)
     - 0x28 to 0x38
     - 0x3C
   * - Revisions A and B
     - 0x46424531
     - read zero, writes ignored
     - reads zero, writes ignored
   * - Revision C
     - 0x46424532
     - ``BPM_DISABLE0`` to ``BPM_DISABLE4``
     - reads zero, writes ignored
   * - 125 MHz grade
     - 0x46424531
     - read zero, writes ignored
     - reads zero, writes ignored
   * - 125 MHz grade, metal revision 1
     - 0x46424533
     - read zero, writes ignored
     - reads zero, writes ignored

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x28
     - ``BPM_DISABLE0``
     - RW
     - 0
     - bit ``b`` disables x BPM ``b`` (BPMs 0 to 31)
   * - 0x2C
     - ``BPM_DISABLE1``
     - RW
     - 0
     - bit ``b`` disables x BPM ``32 + b`` (BPMs 32 to 63)
   * - 0x30
     - ``BPM_DISABLE2``
     - RW
     - 0
     - bits 7:0 disable x BPMs 64 to 71, bits 31:8 y BPMs 0 to 23
   * - 0x34
     - ``BPM_DISABLE3``
     - RW
     - 0
     - bit ``b`` disables y BPM ``24 + b``
   * - 0x38
     - ``BPM_DISABLE4``
     - RW
     - 0
     - bits 15:0 disable y BPMs 56 to 71; bits 31:16 read zero and ignore
       writes

The core reset clears the mask, and the fabric reset leaves it. A disabled
BPM's residual is zero, so it adds nothing to the correction, but its word
must still arrive in its place with its right plane and index. A missing or
misnumbered word leaves the sample incomplete, as in revision A.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write of a mask register while a sample takes input
     - each word accepted after the write's OKAY response uses the new bit,
       and each word accepted before its address phase the old one; a word
       in between may use either, and only the BPMs whose bits change are
       affected
   * - AHB write of a mask register between samples
     - used by the next sample
   * - ``rst_n`` with BPMs disabled
     - the mask is cleared with ``CONTROL.ENABLE``, so no sample starts
       until software sets ``ENABLE`` again
   * - ``hresetn`` with BPMs disabled
     - the mask is unchanged
   * - word of a disabled BPM with an unexpected plane or index
     - consumed, counted in ``BAD_WORDS`` and dropped as in revision A; the
       sample stays incomplete

Metal revision 1 of the 125 MHz grade
-------------------------------------

Metal revision 1 (``fofb_engine_125_m1``) is the 125 MHz grade with three
register changes, made in the metal and via layers alone. Like revision C,
it takes a transfer in the first cycle after ``hresetn`` rises, and a tick
with ``ENABLE`` clear ends a sample that is still taking input. Its ports,
pins, address map, coefficient layout, setpoints and cycle counts are the
grade's.

.. list-table::
   :header-rows: 1

   * - Register
     - 125 MHz grade
     - Metal revision 1
   * - ``ID`` (0x00)
     - 0x46424531
     - 0x46424533
   * - ``STATUS.INIT_BUSY`` (0x0C, bit 0)
     - 1 while the initialization pass runs
     - 1 while the pass runs and while ``CONTROL.INIT`` is pending
   * - ``SAMPLE_CYCLES`` (0x24)
     - kept through ``CONTROL.CLEAR``
     - cleared to 0 by ``CONTROL.CLEAR``, as the four event counters are

With metal revision 1, ``STATUS`` never reads 0x0 between a write of
``CONTROL.INIT`` and the end of the pass that it requests. In the grade, a
pass requested during a sample starts in the second cycle after the sample's
end, and ``STATUS`` reads 0x0 in the cycle between. Software that polls
``STATUS`` for idle after writing ``INIT`` must therefore also read
``CONTROL.INIT`` on the grade, and need not on metal revision 1.

A clear takes priority over the end of a sample. A clear that takes effect in
the cycle in which a sample ends leaves ``SAMPLE_CYCLES`` at 0, and the next
sample to end writes its own count. A nonzero ``SAMPLE_CYCLES`` read after a
clear therefore tells that a sample has ended since.
