Release 1.2 run
===============

Release 1.2 is commit ``cad9ced``. It adds revision C, the BPM disable mask
as a functional ECO on revision B, to revisions A and B and the 125 MHz
grade. A clean checkout of it, placed beside the locked limits so that
sign-off's ``lock`` check compares them, with its build folder linked to an
empty folder, was built and judged with ``make signoff
SIGNOFF_FLAGS=--release`` in 2 h 23 min 7 s (8,587 s). The command ended
with exit 2, because the own checks fail on their listed misses and revision
B's sign-off fails on ``frozen``, as in release 1.1::

  FAIL: own-checks signoff-revb own-checks-revb own-checks-revc grade_125

Byte comparisons
----------------

.. list-table::
   :header-rows: 1

   * - File
     - sha256
     - Against
   * - Revision A, synthesized netlist ``build/synth/fofb_engine.v``
     - ``38c540ca...``
     - equal to releases 1.0.1 and 1.1
   * - Revision A, routed ``build/pnr/final.def``
     - ``f3a47268...``
     - equal to releases 1.0.1 and 1.1
   * - Revision B, routed ``build/revb/final.def``
     - ``f3a47268...``
     - equal to revision A's and to release 1.1's
   * - Grade, routed ``build/grade_125/pnr/final.def``
     - ``70ac8d31...``
     - equal to release 1.1's
   * - Revision C, routed ``build/revc/final.def``
     - ``f92e8d9b...``
     - equal to the build whose ``--record`` run wrote revision C's rows

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
     - Revision C
     - Speed grade
   * - Scan shift through 8 chains
     - pass
     - pass
     - pass
     - pass
   * - Sign-off command, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 30 passed, ``frozen`` failed
     - SIGNOFF PASS, 31 passed (``record`` 17 of 17 against the rows of
       ``187f0d7``)
     - SIGNOFF PASS, 31 passed
   * - Own checks
     - reset simulations pass, ``metrics`` fails on two SRAMs
     - reset simulation, instance budget, macros, constraints and
       equivalence pass, ``metrics-revb`` fails on two SRAMs
     - budget, macros and straps, chains, scan shift, both reset
       simulations and equivalence pass, ``metrics-revc`` fails on two SRAMs
     - reset simulations, floorplan, scan shift and equivalence pass,
       ``metrics-125`` fails on the skew and one SRAM
   * - Own checks on bad inputs
     -
     - ``test-revb-checks`` passes
     - ``test-revc-checks`` and ``test-equiv-revc`` pass
     -
   * - Hand-off views, read back
     - pass
     - pass
     - pass (64 checks), footprint equal to revision A's
     - pass, footprint equal to revision A's

Lines from the reports::

  SIGNOFF PASS fofb_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fofb_engine_revb (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_revc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS fofb_engine_125: 31 passed; not applicable: rebuilt, levels, faults
  FAIL metrics_revc_sram_clock_advance_slow_coef_memory_1 u_coef_memory.gen_macro[1].u_sram.u_macro at 1.350 ns, 0.511 ns ahead of its 108 registers (0.3 to 0.5 ns)
  FAIL metrics_revc_sram_clock_advance_slow_coef_memory_5 u_coef_memory.gen_macro[5].u_sram.u_macro at 1.343 ns, 0.513 ns ahead of its 108 registers (0.3 to 0.5 ns)
  PASS handoff_c_footprint_pins 190 pins and 386 shapes, each on the layer and in the place of build/handoff/revision_a/fofb_engine.lef

What the release bars judged of revision C
------------------------------------------

Revision C's mask run is an extra bench (``[[extra_bench]]``) of the same
patched testbench, because the command allows twelve runs in a design file.
The command says that an extra bench counts for coverage and mutants but not
at a release, and in this run its ``bench`` and ``gatesim`` items list the
twelve released runs only. The release bars therefore judged revision C on
the twelve runs, on the patched RTL and on both netlists. The mask run was
judged by the own check ``bench-mask-revc``, which came after the release
commit (``31cabee``): run with the scripts of ``666c951`` on this run's build
folder, it passed on the patched RTL, the resynthesized netlist and the final
netlist::

  PASS bench_mask_revc_rtl BENCH PASS in 3 s
  PASS bench_mask_revc_synth BENCH PASS in 11 s
  PASS bench_mask_revc_final BENCH PASS in 10 s

Revision C's ``mutants`` check gave 29 of 30 and 19 of 20 in this run, with
survivors 24 and 95; the recording run on ``187f0d7`` gave 29 of 30 and 18 of
20, with survivor 100 as well. The command's verdicts on these mutants vary
with the machine's load. ``make prove-survivors-revc`` proves all three
unobservable on the patched RTL.

Figures of revision C
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
   * - Setup, worst, slow corner
     - +0.7022 ns, ``u_access_port.host_mem_addr[13]`` through the mask's
       read selection into ``u_access_port.held_rdata[31]``
   * - Hold, worst, fast corner
     - +0.0304 ns, ``u_state_arbiter.wdata[5]`` into the state SRAM, as in
       revision B
   * - Worst transition against its limit
     - 0.885 of 0.9 ns, on a gate input of the mask
   * - ECO and rounds (``build/revc/rounds/rounds.tsv``)
     - 652 cells added by the ECO; round 1: 3 added, 19 resized, 0 moved, 0
       removed, setup 0.7039 / 3.4178 ns, hold 0.1766 / 0.0304 ns (slow /
       fast), worst transition 1.046 ns; round 2: 3 added, 3 resized, setup
       0.7022 / 3.4181 ns, hold 0.1766 / 0.0304 ns, worst transition
       0.885 ns
   * - Instances touched (own check)
     - 658 of 1,096, all added, 37 of them clock-tree cells; sign-off
       counts 658 added, 0 removed, resized or moved
   * - ``clk`` chains
     - 0 to 3 at 915, 915, 915 and 914 flops with the 146 new flops, 4 to 6
       at 878, 878 and 879
   * - Changed clock nets
     - 47 nets whose loads changed, at most 8 loads each: on revision B's
       tree nets a worst transition of 0.197 ns, on the 18 nets behind the
       mask's clock gates 0.368 ns (``u_bpm_mask._0018_``), at the slow
       corner, against 0.9 ns
   * - SRAM clock advance, slow corner
     - coefficient SRAMs 0.450, 0.511, 0.414, 0.404, 0.389, 0.513 ns;
       orbit 0.493 ns; state 0.337 ns; SRAMs 1 and 5 miss 0.5 ns
   * - ``clk`` insertion and skew
     - slow: 1.573 to 2.218 ns, skew 0.645 ns; fast: 0.686 to 0.926 ns,
       skew 0.240 ns
   * - Utilization, hold cells
     - 57.1% (sign-off), 57.7% of the core less the keep-out (own
       metrics); hold cells 0.48% of cell area (353 cells)
   * - Cells
     - 29,600 synthesized from the patched RTL (28,739 without buffers and
       ties), 37,208 placed
   * - IR drop, power on the workload
     - 0.156% on VDD, 0.157% on VSS; 20.76 mW
   * - Coverage
     - 99.08% of lines, 99.25% of branches
   * - Model read-back, largest difference from flat timing
     - 3.4 ps (``bpm_valid`` setup, shift mode, slow corner)

Revisions A and B and the grade gave the figures of release 1.1 (run record
"Release 1.1 run"): setup +1.5633 ns for A and B and +0.1408 ns for the
grade, hold +0.0504 ns (A), +0.0304 ns (B) and +0.0325 ns (grade).

Earlier starts
--------------

A first start on ``e3e69c6`` was made from a checkout under the cache
folder, away from the locked limits. Its revision A sign-off gave SIGNOFF
PASS with ``lock`` not applicable, since the command found no lock there,
and its netlist and DEF hashes equal the ones above. It was stopped during
revision B's sign-off and started again beside the limits, and again on
``cad9ced`` within three minutes, so that the release holds the survivor
proofs of revision C. Neither stopped start counts.

Before the release, revision C's sign-off with ``--release`` on the build of
``187f0d7`` gave SIGNOFF PASS with 31 passed. During that run another make
call applied revision C's patches and ran its ECO again in the same folder,
with the same content, so that run is not counted either.

What is not signed off
----------------------

Revision B's ``frozen`` item still cannot run: its start is revision A's
routed database, and the command's OpenROAD cannot read the router's
database schema (0.139 against 0.129). It was tried again with sign-off
1.6d on this release's day, on its own, with the same error. It stands in
``signoff/pending`` as a ``tool:`` row, and the release bars fail on it.
Coefficient SRAMs 1 and 5 miss the specification's 0.5 ns of clock advance
in revisions A and B (0.502 and 0.504 ns) and C (0.511 and 0.513 ns), and
the grade misses its skew and one SRAM window; each stands as a row of
``signoff/pending`` with its cause.

After the release
-----------------

Commits after ``cad9ced`` add the own check ``bench-mask-revc``, the survivor
proofs' bad mutants on revision C's RTL, and procedures that revisions B and
C now share in their ECO scripts and layout checks (``31cabee`` to
``46d08da``). In the working build folder, whose layouts equal the
release's, ``make revc`` with ``018d13c`` rebuilt revision B's DEF
(``f3a47268...``) and revision C's DEF (``f92e8d9b...``) byte for byte, and
with ``46d08da`` the budget, macro and chain checks printed the same lines
as before and ``test-revb-checks`` and ``test-revc-checks`` passed. No whole sign-off was run on these commits.
