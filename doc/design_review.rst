Design review record
====================

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock and
power plans, and the design's own hazards. Each finding below was shown with a
failing case and fixed in the plan, and each names the test or run that covers
it. Findings R1 to R11 come from the first review of the plan, and findings
C1 to C6 from a second review of the plan and the requirements. Findings R12
to R14 come from a review of the change from 12 to 8 lanes in the plan, and
findings L1 to L7 from a review of the specification as changed for 8 lanes,
made by reading it against the requirements before the RTL was changed.
Findings R15 to R19 come from a review of the plan for the 125 MHz speed
grade, made before the grade's RTL was written. Findings R30 to R32 come from a
review of the plan for the grade's spare cells, revision bits and metal
revision 1, made before the spare stage was written. Findings R33 and R34
are faults of the RTL that revision C and metal revision 1 mend.

Every bench run named here passes on the current RTL. A covering run that
has not yet been made is marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A reset of one domain clears the held crossing data while the other
       domain samples it, so the core writes zero to address zero.
     - high
     - Held address, data, direction and read data have no reset. Only flags
       and state machines are reset.
     - bench runs ``test=reset_phases``, ``test=core_reset`` and ``test=fabric_reset``
   * - R2
     - Nothing tells the fabric side that the core is in reset, so a register
       read waits for an acknowledge that never comes and freezes the bus.
     - high
     - A core-reset status crosses into ``hclk``. While it is set every
       transfer gets ERROR and a pending request is dropped.
     - bench runs ``test=core_reset`` and ``test=reset_phases``
   * - R3
     - BPM words identified only by arrival order stay shifted after a core
       reset or a lost word.
     - high
     - Each word carries plane and index. An unexpected word is dropped and
       counted, and an incomplete sample is abandoned at the next tick.
     - bench runs ``test=stream`` and ``test=core_reset``; the stream run
       also takes a word in the cycle of a tick while idle, during input
       (expected and unexpected) and as the 144th word
   * - R4
     - An AHB write to a corrector state between the unit's state read and
       its write is answered OKAY and then overwritten.
     - medium
     - No AHB access to the state SRAM is granted in that window.
     - bench run ``test=races``
   * - R5
     - At 8 lanes the sample missed its cycle budget and the last corrector
       updates collided with model pass 0 on the state SRAM.
     - medium
     - Controller pass 0 runs in step with the x words. The model sweep starts
       after the last state write. A tick during a sample is a counted overrun.
     - bench run ``test=workload`` (figures) and ``test=stream`` (overrun)
   * - R6
     - Nothing wrote targets or states before the first sample, and a new
       reference reached the residual one sample late.
     - medium
     - An initialization pass writes predictions, states and targets. An AHB
       reference write also writes the target.
     - bench runs ``test=registers`` and ``test=races``
   * - R7
     - At 10 lanes a model pass needed an x and a y state in one cycle from
       the single-port state SRAM.
     - medium
     - Model passes are per plane.
     - specification, coefficient layout at 12 lanes
   * - R8
     - Below 12 lanes a lane needs coefficients from a second macro across the
       block, which the read path cannot carry.
     - medium
     - The first synthesis was at 12 lanes. At 8 lanes each lane row reads
       only its own macro row, through registers at the macros' pin edges and
       a coefficient register in each lane, and the change was reviewed first
       (R12 to R14, L1 to L7).
     - sizing record at 12 and 8 lanes, and the placement record at 8 lanes
   * - R9
     - With logic south of the south macro row, about 150 nets and the clock
       trunk had no way north into the lanes' channel.
     - medium
     - Coefficient SRAMs stand along the north and south edges with pins
       facing inward, and the south pins use the free part of that edge.
     - global route record of the strap vias (no overflow) and the layout picture
   * - R10
     - A 350 um channel between the macro rows would hold the lanes at 65 to
       75% density.
     - medium
     - Lane rows are sized from the lanes' placed area at about 55% density.
     - placement record of the lane bands, and the congestion report at global route of the layout record, densest region at 94% of the tracks that detailed routing has there; no congestion picture was drawn
   * - R11
     - Revision B's budget was overstated, and the SRAM input hold times were
       understated.
     - high
     - The budget is 3% of revision A's placed instances, fill aside. Hold
       figures are corrected. Revision A leaves placement room.
     - open, revision B is not started
   * - C1
     - After a dropped tick the source still sends that sample's words. If
       ``bpm_ready`` fell once a sample's input was complete, the words of
       every later sample would wait one sample period.
     - high
     - ``bpm_ready`` stays high outside reset. Words that come while no sample
       takes input are discarded and counted. A sample's words follow its tick.
     - bench run ``test=stream`` (overrun with 144 words sent)
   * - C2
     - The core-reset status, asserted asynchronously, reaches several AHB
       registers in one ``hclk`` edge, which can give a one-cycle ERROR or a
       hung slave.
     - high
     - The status passes through two further ``hclk`` stages that ``rst_n``
       does not set. Both edges reach the AHB slave synchronously.
     - bench protocol monitor in every run, ``test=core_reset`` and ``test=reset_phases``; the structure passes the crossing check of the first whole sign-off run
   * - C3
     - After ``hresetn`` alone, an access that the core side still holds can
       be reported for a new transfer, which is then lost.
     - high
     - The core side cancels an access not yet started when the request
       falls. The minimum ``hresetn`` length covers that cancellation, or the
       completion of a started access and the fall of its acknowledge.
     - bench run ``test=fabric_reset``
   * - C4
     - An AHB reference write and the model write-back of the same BPM,
       interleaved on the orbit SRAM, leave a target that mixes old and new
       values.
     - medium
     - A reference write starts only when no write-back or initialization
       update is in progress, and none starts until its target is written.
     - bench run ``test=races``
   * - C5
     - An asynchronous core reset just after an SRAM clock edge changes the
       SRAM inputs inside their hold time and can corrupt a reference or pole.
     - high
     - The core reset is asserted and released synchronously to ``clk``. SRAM
       contents survive both resets.
     - bench run ``test=core_reset`` (SRAM contents survive); zero-delay simulation cannot show the hold hazard itself, and the synchronous reset passes the crossing check of the first whole sign-off run
   * - C6
     - With ``setpoint_ready`` held low, the corrector unit stalls between a
       state read and its write, and AHB accesses to the state SRAM wait
       without limit.
     - high
     - The unit reserves a setpoint FIFO entry before it reads a state, and
       AHB grants are allowed while it waits for an entry.
     - bench run ``test=backpressure``
   * - R12
     - The cycle without an engine read is not free. An AHB read of macro 1
       granted there changes its output, the capture register loads it, and
       lanes 0 and 1 of the next word multiply by AHB data. A read in a gap
       of pass 0 does the same to the hold register.
     - high
     - The capture and hold registers load only on the engine's reads,
       through a clock gate. AHB reads land in a host read register of each
       macro.
     - bench run ``test=coef_phases`` (AHB reads and writes in pass 0 gaps
       before words of every phase, and through whole samples)
   * - R13
     - The slot phase had no restart, so a sample abandoned after 40 x words
       left every later sample one slot off until a core reset, and pass 0
       read row ``i`` for x word ``i``.
     - medium
     - Row and phase follow from the word index ``w``, which restarts at
       every sample start, at the model sweep and at a core reset. Pass 0
       issues word ``i``.
     - bench runs ``test=stream`` (samples abandoned after 39, 40, 41 and 90
       words, each followed by a checked sample) and ``test=core_reset``
       (resets in the controller and model sweeps)
   * - R14
     - The east band was said to be too narrow for the upright state SRAM,
       and a turned SRAM's Metal4 supply pins run parallel to the Metal5
       stripes.
     - none in the design as built
     - The state SRAM is turned R270 and the orbit SRAM R90, and TopMetal1
       feeds both directly, as the specification's floorplan states.
     - floorplan check in CI, and sign-off ``grid`` and ``ir`` of the 8-lane
       sign-off run
   * - L1
     - The text restarted only the word index at an abandoning tick. A
       sample abandoned after 72 x and 40 y words would leave pass 0's kicks
       queued and pass 1 half accumulated for the next sample.
     - medium
     - The specification lists what a sample start clears: the pipeline's
       valid bits, result buffer, kick queue, pass counters and word index.
       The first product of a pass loads its accumulator, and the residual
       store refills by shifting.
     - bench run ``test=stream``, a sample abandoned after 72 x and 18 y
       words, when pass 0's kicks wait in the kick queue and pass 1 is half
       accumulated, then a checked sample
   * - L2
     - The interface said that in pass 0 a coefficient access waits for a
       cycle without an x word, which never comes while a source repeats a
       bad word, where the specification grants phase 2 cycles.
     - medium
     - The interface now says at most two cycles in every pass, and the
       specification says that pass 0 reads its row from a register a fixed
       time after the word.
     - bench run ``test=coef_phases``
   * - L3
     - The budget's last corrector updates (26 cycles) and last write-back
       (31) were short by about 8 and 2 cycles, since the last state write
       comes about 11 cycles after the last corrector starts.
     - low
     - The budget gives 34 and 33 cycles, about 1,515 cycles a sample and
       620 of latency, within 1,550 and 850.
     - bench run ``test=workload``, ``FIGURE sample_cycles`` and ``FIGURE
       latency_cycles``
   * - L4
     - With setpoint backpressure the corrector unit's ownership windows can
       follow each other, so an AHB access to the state SRAM can wait far
       longer than the stated 720 cycles.
     - low
     - The specification and interface state the wait: about 750 cycles with
       ``setpoint_ready`` high, and until the end of the sample's model sweep
       under backpressure. The design is unchanged.
     - bench run ``test=backpressure`` (state access during a long stall)
   * - L5
     - The text said that a gap in the BPM stream delays the sample by its
       length, which holds for x words but not for y words.
     - low
     - The specification gives both rules.
     - none; a statement of timing, not checked by a run
   * - L6
     - The hold register's load could be read as one edge after row ``2n +
       1`` is captured, which gives lane 0 of word 1 the wrong slot.
     - low
     - The specification says it loads on the same edge and takes row ``2n``.
     - bench run ``test=packing`` (one nonzero coefficient at each boundary
       word) and every run, with distinct coefficients in every slot
   * - L7
     - A lane-count parameter without a layout for other counts lets two
       implementations differ.
     - low
     - The specification states that 8 is the only lane count that the
       design supports.
     - none; a statement of scope
   * - R15
     - At 8.0 ns the orbit SRAM's derated read (6.75 ns) leaves about 1.0 ns,
       too little for the target adder behind ``A_DOUT``, so a reference
       write takes one cycle more. If the write-back of the same BPM started
       inside the longer access, it would write the new prediction, the
       host's target would then be formed with the old one, and the next
       sample's residual for that BPM would disagree with the model.
     - high
     - The longer reference write stays atomic. No write-back or
       initialization update starts during it, and an RTL assertion checks
       that.
     - bench runs ``test=races`` and ``test=random`` with AHB reference
       writes while samples run, on the grade's RTL (sign-off ``bench``) and
       on its synthesized netlist (sign-off ``gatesim``) at 8.0 ns, with the
       assertion ``reference_write_alone`` in every RTL run (run record
       "Sign-off of the 125 MHz grade")
   * - R16
     - The plan set the grade's RTL through top parameters from its design
       file. A design file carries no parameters and the testbench overrides
       none, so the bench, coverage, mutants and RTL equivalence would all
       have checked revision A's logic.
     - high
     - The grade's RTL is selected by the define ``FOFB_GRADE_125``, which
       only its design file sets. Revision A's netlist and routed DEF stay
       byte-identical to the release.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``rtl`` and ``equiv``
       of the grade on its own design file pass (run record "Sign-off of the
       125 MHz grade"); rebuilds of revision A after each change to a shared
       script gave the netlist and routed DEF of release 1.0.1 byte for byte,
       and the release run of release 1.1 rebuilds it from a clean checkout
   * - R17
     - The grade's power was scaled from revision A's 20.6 mW to about
       25 mW. The coefficient SRAMs' reads alone (6 x 960 reads of 48.27 pJ
       a sample) take 22.2 mW at 80 kHz, and revision A's figure holds only
       0.42 mW for its eight SRAMs.
     - medium
     - Power comes from sign-off's power check on the workload at 8.0 ns,
       read against the SRAM reads' own figure. The static IR drop is
       checked on the placed grade before routing.
     - sign-off ``power`` (28.78 mW) and ``ir`` (0.175%) of the grade on
       ``fb5a4a1``. The drop was not checked on the placed grade before
       routing, because the early sign-off run judges only constraints and
       taps. The macros' figure in the power check was not reconciled with
       the read energy.
   * - R18
     - The limits bounded the die area from above only, so a smaller die, or
       revision A's die with its pins moved 50 um, would have passed.
     - medium
     - The die-area goal is bounded from both sides. The grade's
       configuration has a frozen table that starts from revision A's routed
       DEF and keeps the ports, pins, pin order and outline, and the
       floorplan check holds the macro places and orientations to revision
       A's.
     - sign-off ``frozen`` (0 changes in ports, pins, pin order and
       outline) and ``goals`` of the grade; ``check-floorplan-125`` holds
       the macros to revision A's and fails on a copy with the orbit SRAM
       moved 10 um (``make VARIANT=125 test-grade-checks``)
   * - R19
     - The cell-count bar allowed 1.5 times the cells setting, so a netlist
       of 93,000 cells passed.
     - low
     - Both limits files set ``size_ratio = 1.0``, so the synthesized netlist
       may have at most 62,000 cells.
     - sign-off ``size`` of every configuration. Revision A's and revision
       B's pass on commit ``458fdfc``, and the grade's on ``fb5a4a1``
       (29,887 cells).
   * - R20
     - A BPM whose word is missing or misnumbered is not helped by the mask.
       With bit 82 set and y BPM 10's word carrying a wrong index, the word is
       dropped as bad, the sample stays incomplete and the next tick abandons
       it, on every tick, so the loop stays open.
     - medium
     - Kept as a stated limit. Skipping a disabled slot would change the
       order of the words in the orbit input, the residual store and
       controller pass 0, which is a redesign. The specification, the
       interface and the integration notes say that the mask covers wrong
       readings and that a disabled BPM's word must still arrive in its place
       with its right plane and index.
     - bench run ``test=mask`` of revision C, on the patched RTL and on
       both netlists (own check ``bench-mask-revc``): a disabled BPM with a
       misnumbered word, the sample abandoned and the counters as in revision
       A, then a good sample checked against the model
   * - R21
     - A core reset alone clears the mask, so a faulty BPM would drive the
       correctors through the full matrix again until software rewrites the
       mask.
     - checked, no fault
     - The core reset also clears ``CONTROL.ENABLE``, so no sample starts
       until software writes the registers again. The specification states
       this in the resets table of revision C.
     - bench run ``test=mask`` of revision C, on the patched RTL and on
       both netlists (own check ``bench-mask-revc``): a core reset in mid-sample
       clears the mask and ``ENABLE``, no tick starts a sample until
       ``ENABLE`` is set, and a fabric reset alone leaves the mask
   * - R22
     - The new flip-flops all sit near the orbit input and the access port,
       which one or two chains cross, so about 150 flops on the nearest
       chains would give up to 1,029 flops against the 5% bound of 943.
     - low
     - The ECO spreads the new flops over four ``clk`` chains, each joined
       at its link nearest the new flops, and no ``clk`` chain may exceed 943
       flops.
     - the ECO's stitching report (four chains of 914 or 915 flops on the
       build of ``187f0d7``); the own checks ``check-revc-chains`` and
       ``scan-shift-revc`` through every chain of revision C
   * - R23
     - Moving coefficient SRAMs 1 and 5 back into the 0.3 to 0.5 ns window
       has no failing timing case (sign-off passes), and it would change the
       clock of the block's tightest read and hold paths inside a functional
       ECO.
     - low
     - Dropped. Revision C keeps revision B's clock tree apart from the new
       leaves, and the two SRAMs stay listed for revision C as for revisions
       A and B.
     - own check ``metrics-revc``, with its two rows in the pending list
   * - R24
     - Revision C's configuration included only revision A's limits, so
       transition would be judged at 1.2 ns, not the correlated 0.9 ns. The
       likeliest violators are the new gated clock nets, which repair leaves
       alone, and one gate driving a 32-flop word would also break the limit
       of eight loads on a clock net.
     - medium
     - Revision C takes revision B's constraints, whose
       ``set_max_transition 0.9`` sign-off's electrical check judges beside
       the limits' 1.2 ns. Each mask word has four clock gates of eight
       flops, so no gated clock net has more than eight loads.
     - sign-off ``electrical`` of revision C with revision B's constraints;
       the own check ``metrics-revc`` on the loads and transitions of the
       changed clock nets
   * - R25
     - The power handed to the chip came from the released workload, twelve
       samples in 1.272 ms (9.4 kHz). Its 69,120 coefficient reads take
       2.6 mW, while the grade at 80 kHz reads 461 million words a second,
       22.2 mW. The traced figure, the lanes and the corrector unit would all
       be about one seventh of the part's power in operation, and so would
       the current of the IR re-check.
     - high
     - The grade's power is given at its 80 kHz rate by scaling the traced
       energies and switching by the ratio of sample rates, and the IR drop
       is checked against that current.
     - own check ``power-trace-125`` and its record "Power of the 125 MHz
       grade at 80 kHz"; sign-off ``ir``
   * - R26
     - The plan bounded the tree builder's skew with an option that OpenROAD's
       builder does not have. Without it nothing bounds the spread of the
       other 6,197 registers, and the clones are aimed at the builder's mean,
       so the 0.30 ns rests on whatever the builder gives.
     - medium
     - The tree stage measures the builder's register skew after it runs and
       stops above 0.18 ns, which is 0.30 ns less the clone groups' tolerance
       (0.04 ns) and the skew that routing added (0.08 ns). The builder is
       steered by OpenROAD's own options only.
     - the tree stage's report ``clock_branch.rpt``; ``test-tree-stop-125``,
       which sets the figure to 0.05 ns and sees the stage stop; own check
       ``metrics-125`` on the routed grade
   * - R27
     - A second placement of the same netlist with the same settings gives
       the same placement, so the plan's robustness check passed whenever the
       first did. The release failed after an RTL change moved its
       placement, which a rerun does not exercise.
     - medium
     - The second placement is that of the grade's netlist from its RTL
       before the sequencer's cycle count started at 2, the change that made
       the released tree miss.
     - ``tree-second-placement-125``, whose tree stage judges itself and
       stops on a miss; record "Clock tree of the 125 MHz grade"
   * - R28
     - Revision C's plan said the grade stays as released and rebuilds byte
       for byte, but the clones under the grade's define change its netlist,
       layout and views under the same name, so release 1.1's grade could
       not be rebuilt from main.
     - medium
     - The grade is not yet in production, so release 1.3 supersedes its 1.1
       netlist, layout and views under the same name and footprint. The
       integration notes say what changed and that release 1.1's grade is
       rebuilt from its release commit. Revisions A, B and C stay byte for
       byte.
     - byte comparisons of revision A's netlist and DEF and of revisions
       B's and C's DEFs in the release run; the integration notes' change
       list
   * - R29
     - The trace compared the check's macro power with the typical corner's
       48.27 pJ a read, while sign-off's corners are slow (36.08 pJ) and fast
       (61.97 pJ).
     - medium
     - The energies come from the Liberty that the check read, and the chip
       gets its figure at a named corner, the fast corner for supply and IR
       sizing.
     - the power trace table, macro by macro, with the corner of each figure
   * - R30
     - The global routing stage removes every buffer and inverter that
       drives nothing, and a fixed placement status does not stop it. Each
       cluster's two ``inv_2`` and its ``buf_4`` have open outputs, so about
       180 spares would be lost on every build, and metal revision 1 would
       find no inverter for the clear and no buffer for its 32 new loads.
     - high
     - Every removal of unloaded cells leaves the ``spare_*`` instances
       alone, and a check on the final DEF counts each cluster's spares by
       type against the stated mix.
     - own check ``check-spares`` on the grade's spare-stage and final DEFs
       and on metal revision 1's DEF; ``test-spares``, which removes one
       spare from the final DEF and sees the check fail
   * - R31
     - Spare scan flops kept off the chains make the scan shift
       simulation's count of scan flops in the netlist differ from the
       chains' count, so the grade's and metal revision 1's scan shift
       checks fail. The chains stage also stitches every scan flop that it
       finds after placement, which would undo tied scan inputs, and the
       requirements ask for full scan.
     - medium
     - The spares are placed after the first global placement and before
       the chains stage, and each spare flop is stitched into its nearest
       ``clk`` chain like every other scan flop, with only D tied low.
     - scan shift simulation through every chain of the grade and of metal
       revision 1, with the chain lengths in the record "Spare cells of the
       125 MHz grade"
   * - R32
     - The first plan's 55 clusters at 150 um pitch do not agree. The free
       standard-cell area of about 1.78 mm2 holds about 79 grid points at
       150 um (about 2.7% of the cell area), while 55 clusters give about
       180 um of pitch and 127 um of reach. The spares are about half a point
       of utilization, not one, and the floorplan check never sees them. The
       bus polling of ``STATUS`` must also step the tick by one ``clk`` cycle
       over at least one poll period, since a read's decode falls in only two
       of every five ``clk`` cycles.
     - low
     - About 60 clusters at about 170 um pitch, about 2% of the cell area,
       with a reach of about 120 um. The floorplan check's utilization is
       taken before the spares enter, and the routed figure includes them.
       The patched testbench steps the tick as stated.
     - the spare check's count, area share and largest distance from a core
       cell to a cluster on the grade's final DEF; the patched testbench's
       ``metal_revision`` run, which ``test-m1-bench-base`` sees fail on the
       grade's base RTL
   * - R33
     - ``hresetn`` is released just after a rising edge of ``hclk``, as
       AHB-Lite allows, and the master drives a NONSEQ write to ``SHIFT`` in
       that cycle. The slave is still held by its two-stage reset
       synchronizer, so the write is answered OKAY and lost, and a read of
       ``ID`` in that cycle returns 0.
     - high
     - Revision C and metal revision 1 take ``eco/errata_rtl.patch``. Their
       slave is cleared by ``hresetn`` directly, and the rise of ``hresetn``
       is timed as an AHB input, with recovery and removal. Revisions A and B
       and the grade's base layers keep the fault, and the specification
       gives the master's rule for them.
     - bench run ``test=fabric_reset`` of revision C and metal revision 1;
       ``make test-errata-bench-revc`` and ``test-errata-bench-m1`` see it
       fail on the RTL without the mend
   * - R34
     - ``CONTROL.ENABLE`` is cleared while a sample waits for a lost word
       y 40. The next tick is ignored, and the next period's words y 40 to
       71 complete the old sample, so 80 setpoints follow from the readings
       of two periods.
     - high
     - Revision C and metal revision 1 take ``eco/errata_rtl.patch``. A tick
       ends a sample that is still taking input whether or not ``ENABLE`` is
       set, and ``ABANDONED`` counts it. With ``ENABLE`` clear no sample
       starts. Revisions A and B and the grade's base layers keep the fault.
     - bench run ``test=stream`` of revision C and metal revision 1;
       ``make test-errata-bench-revc`` and ``test-errata-bench-m1`` see it
       fail on the RTL without the mend
