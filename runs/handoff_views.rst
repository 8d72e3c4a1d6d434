Hand-off views of revisions A and B
===================================

``make handoff`` writes the views that the chip integration takes for
``fofb_engine``, one folder for each revision, and reads each view back
against sign-off. Revision A's views come from the routed build in
``build/pnr``, the one whose DEF (sha256 ``f3a47268...``) sign-off judged in
``build/signoff_full``. Revision B's come from ``build/revb`` and its own
constraints. The figures of the first version came from ``make -j2
handoff-a``, ``make -j2 -k handoff-b`` and ``make test-handoff-check`` on the
working tree of that change. The shift-mode models and the model settings of
release 1.0.1 (section "Timing models") were run with ``make -j2 handoff`` on
the build of ``cd0f4e2`` with those changes, for both revisions. The views
of the 125 MHz speed grade came later, and their figures come from the
development run in section "Speed grade at 125 MHz". A figure from a session
by hand says so.

Views
-----

Each folder ``build/handoff/revision_a``, ``revision_b`` and
``revision_125`` contains the files below. Sessions, logs and the check's own files go to
``build/handoff_work``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``fofb_engine.gds``
     - copy of the layout's merged GDS
     - make
   * - ``fofb_engine.lef``
     - abstract with the pins as placed, the keep-out open on every layer
     - the router
   * - ``fofb_engine.v``
     - netlist without fill cells (36,550 cells)
     - the router
   * - ``fofb_engine_slow_1p08V_125C.spef``, ``_fast_1p32V_m40C.spef``
     - parasitics at maximum and minimum RC
     - OpenROAD
   * - ``fofb_engine_func.sdc``, ``_shift.sdc``
     - standalone constraints of each mode
     - OpenROAD
   * - ``fofb_engine_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing model of the functional mode, one session a corner
     - the router
   * - ``fofb_engine_shift_slow_1p08V_125C.lib``, ``_shift_typ_1p20V_25C.lib``,
       ``_shift_fast_1p32V_m40C.lib``
     - timing model of the scan shift mode, one session a corner
     - the router

The abstract is written after the floorplan's six obstructions over the
keep-out (Metal1 to TopMetal1, from the core's north-east corner at
1870.08, 1286.64 um out to the die edge) are cleared in the session, so that
the top level can route over that corner. The other obstructions stay, and
cover 97.9% of the die on Metal1, 76.7% on Metal2, 76.8% on Metal3, 69.4% on
Metal4, 35.9% on Metal5 and 96.0% on TopMetal1.

The parasitics are derived as sign-off derives its corners. The routed DEF
is extracted once in OpenROAD with the kit's ``IHP_rcx_patterns.rules``,
after the cut resistances that sign-off sets (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohms), and the capacitance unit is then set to
1.12 pF for the slow corner and 0.88 pF for the fast one. The unscaled file
is kept in the work folder for the typical model. Both hand-off files are
identical to ``build/signoff_full/parasitics/*.spef`` apart from the date
line.

The standalone SDC is written with write_sdc after the project's SDC has
been read on the routed design with all three corners and their parasitics
loaded. The port budgets then count from one reference pin for every corner
(``u_ahb_slave.hrdata[0]$_DFFE_PP0P_/CLK`` for ``hclk`` and
``u_residual_store.gen_plane[1].entries[45][12]$_DFF_P_/CLK`` for ``clk``),
where sign-off picks one pin at each corner. Sign-off's settings that are
not SDC (on-chip variation, recovery and removal checks, clock gating
checks) are set by the reading session, as sign-off sets them.

The timing models are written from a copy of each mode's SDC without
any set_driving_cell, with only that corner's Liberty and parasitics
loaded, and with the router's setting that times each gate input on its own
(see "Timing models"). The standard cells are read from the platform's Liberty, as
sign-off reads them. The kit's 256x64 SRAM view is byte for byte the copy
that sign-off mends, so it is read directly.

Read-back check
---------------

``scripts/check_handoff.tcl`` runs in OpenROAD, one session for each mode
and corner, and prints ``PASS`` or ``FAIL`` lines. It times the hand-off
netlist with the hand-off SPEF and SDC and compares worst setup and hold with
sign-off's figures, after checking that the sign-off report was made from the
same DEF and the same constraints. For revision A it gave:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func, slow
     - 1.5633
     - 1.5633
     - 0.1966
     - 0.1966
   * - func, typical
     - 2.8325
     - 2.8318
     - 0.1068
     - 0.1068
   * - func, fast
     - 3.4386
     - 3.4378
     - 0.0504
     - 0.0504
   * - shift, slow
     - 7.6024
     - 7.6024
     - 0.1966
     - 0.1966
   * - shift, typical
     - 8.4728
     - 8.4728
     - 0.1068
     - 0.1068
   * - shift, fast
     - 8.9497
     - 8.9497
     - 0.0504
     - 0.0504

Slacks are in ns. The largest difference is 0.8 ps, from the reference pin,
against a tolerance of 5 ps. The eight inputs that nothing reads
(``hburst``, ``hprot``, ``htrans[0]``) have no wire and no parasitics, and
every other driver is annotated.

The model check times each mode and corner's model in a top of its own and
the flat netlist with the same constraints, both without driving cells and
without reference pins, so that every port counts from the clock edge, and
compares the setup and hold slack of each port. ``rst_n`` and ``hresetn``
are bounded in the functional mode by set_max_delay ``-ignore_clock_latency``,
which a model cannot hold, and their model slacks are 0.15 to 0.33 ns over the
flat bound. They are printed and not judged.

Timing models
~~~~~~~~~~~~~

In release 1.0 the most pessimistic model slack was ``setpoint_ready`` hold,
29.8 ps under flat timing at the slow corner, and the check allowed 40 ps on
that side. ``report_dcalc`` on the path's a22oi gate (``_23846_``, B1 rising
to Y falling) in a session by hand showed the cause. Both timers read
155.8 ps from the same table at the same slew and load, but the router, which
writes the models, then took 27.5 ps off that delay, because it assumes that
two inputs of a gate driven by the same net change at the same moment.
OpenSTA, and so sign-off, times each input on its own. The correction applies only to early
delays, so it could make a model pessimistic and never optimistic, but it is
not bounded by anything that the check could hold for every arc.

The cause is removed. The sessions that write the models now turn the
correction off (the router's setting is in the tools folder), and the
pessimistic allowance is back to 10 ps, the same bound and the same reason
as the optimistic one. Largest differences of model from flat port slack, in
ps, revision A (the largest in size, and the largest on the optimistic side):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.0, largest
     - Release 1.0.1, largest
     - Release 1.0.1, most optimistic
   * - func, slow
     - -29.8 (``setpoint_ready`` hold)
     - -3.0 (``hsel`` setup)
     - +0.6 (``scan_in[2]`` hold)
   * - func, typical
     - -18.8
     - -3.2 (``hready`` setup)
     - +0.8
   * - func, fast
     - -13.4
     - -1.9 (``hsel`` setup)
     - +0.3
   * - shift, slow
     - no model
     - +3.9 (``bpm_valid`` setup)
     - +3.9
   * - shift, typical
     - no model
     - -3.2 (``hsel`` setup)
     - +2.0 (``bpm_valid`` setup)
   * - shift, fast
     - no model
     - -1.9 (``hsel`` setup)
     - +0.6 (``bpm_valid`` setup)

Revision B's models gave the same most optimistic figures, and at most
2.5 ps in size where revision A's largest difference is pessimistic. 348 port slacks were compared in each mode
and corner. The worst setup and hold that the writing sessions printed are
unchanged by the setting (slow corner, functional mode: 1.563 and 0.197 ns).

Shift-mode models
~~~~~~~~~~~~~~~~~

The shift models are written from the standalone shift SDC, in which the
tester's 40 ns clocks run and ``scan_en``, ``test_mode``, ``rst_n`` and
``hresetn`` are held at 1 by case analysis. They hold 356 arc sets against
the functional models' 359. The three missing sets are the ``rst_n`` and
``hresetn`` checks, since both resets are constant in shift. Neither model
has an arc from ``scan_en`` or ``test_mode``, which both modes hold constant.
A model cannot carry case analysis, so the chip's shift analysis must hold
those four ports at 1 itself, and its functional analysis ``scan_en`` and
``test_mode`` at 0, as the standalone SDC files do. The change of ``scan_en``
between shift and capture is timed in neither mode, by the block or by the
models.

Two findings on the models need the integrator's attention. The router's
clock-to-output arcs are nominal, while its setup and hold arcs include the
SDC's 5% derates. In a first version of the check, which left the derates off
the model, every output slack came out optimistic by 5% of its delay (``bpm_ready`` setup 0.213 ns at the slow
corner, 4.486 ns flat against 4.272 ns in the model). With the SDC's
set_timing_derate on the model, as the top level sets it on its own cells,
the outputs agree to the figures above. OpenROAD's own write_timing_model
was tried once by hand on the same inputs at the slow corner, and its model
was then put through the model check. It writes one late arc per output and
scalar checks, and all 348 port slacks missed, by up to 1.45 ns
(``bpm_ready`` hold), so the router's models are kept.

The router's write_sdc could not serve for the standalone SDC. With three
corners loaded it names the slow corner's Liberty library on every
set_driving_cell, a name outside the views, so OpenROAD writes the SDC.

Revision B
----------

Revision B's rules were first run on a copy of ``build/pnr`` in the work
folder, with ``REVB_DIR`` pointing at it, since ``build/revb`` did not exist
then. ``build/revb`` appeared during this work with a first ECO round that
changed no cell (its ``final.odb`` and ``final.def`` equal revision A's), and
``make -j2 -k handoff-b`` was then run on it as well. The views in
``build/handoff/revision_b`` come from that run, in 1 to 36 s a session and
2 min 2 s in all. The model check passed at every corner, with the same
largest differences as revision A. Timed with revision B's constraints, the
hand-off views give these worst slacks in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - slow
     - 1.5633
     - 0.1766
     - 7.6024
     - 0.1766
   * - typical
     - 2.8325
     - 0.0868
     - 8.4728
     - 0.0868
   * - fast
     - 3.4386
     - 0.0304
     - 8.9497
     - 0.0304

There is no ``build/signoff_revb/report.json`` yet, so the check fails on the
missing report and the missing sign-off parasitics, as it must, and
``make handoff`` fails until revision B is signed off. Pointed at revision A's
report instead (``HANDOFF_REPORT_b``, on the stand-in), it failed for the
right reasons: the report was not made with revision B's constraints, and
every hold slack was exactly 20 ps below sign-off's, which is the raised hold
uncertainty. Setup agreed within 0.8 ps.

Since revision B's sign-off runs have written ``build/signoff_revb``, the
check has passed for revision B as well.

Speed grade at 125 MHz
----------------------

The grade's views are written by the same rules as the revisions', into
``build/handoff/revision_125``, from the layout in ``build/grade_125/pnr``,
the constraints ``constraints/fofb_engine_125_func.sdc`` and
``fofb_engine_125_shift.sdc``, and the report of the grade's sign-off run in
``build/grade_125/signoff_full``. The build folder is named by
``GRADE_BUILD`` and not by ``VARIANT``, because ``make handoff`` runs from the
top, where ``BUILD`` is revision A's. ``make handoff-125`` runs the grade
alone. ``make handoff`` does not build the grade's layout, so a missing
``final.odb``, ``final.def`` or ``final.gds`` stops the grade at once with a
pointer to ``make VARIANT=125 gds``.

The grade's read-back has one more step, ``footprint``. It reads the grade's
abstract and revision A's as text and requires the same SIZE and, for every
pin, the same direction, use, layer and rectangles, in database units. The
antenna figures of the pins are left out, since they belong to the routing
inside, and a line that the reader does not know fails the step.

Development run
~~~~~~~~~~~~~~~

The grade's layout was being closed during this work and had no sign-off run
yet. The routed design of the grade's build at hand (``final.def`` sha256
``450a0356...``, with its ``final.odb`` and ``final.v``) was copied out of
``build/``, and its GDS was merged from that DEF with the project's KLayout
script. A partial sign-off run judged the copy::

    signoff run -j 4 signoff/fofb_engine_125.toml -D synth_dir=... -D layout_dir=... \
        --only lock,design,parasitics,slack --out ...

It ended SIGNOFF PARTIAL with the four checks passed (period 8 ns, worst setup
0.12851 ns, worst hold 0.034998 ns) in 116 s. The command records in
``report.json`` only the inputs that lie under the project's root, and the
timing step looks there for the checksum of the DEF it reads. A first run with
the copy's absolute path recorded no DEF, so the copy was given again through
a path under the root (``build/../``), and that report carries it.

The views and checks of all three parts then ran from empty work folders
with::

    make -j2 -k handoff GRADE_BUILD=<copy> HANDOFF_REPORT_125=<partial run>/report.json \
        HANDOFF_DIR=<work>/handoff HANDOFF_WORK=<work>/handoff_work \
        -o build/pnr/final.odb -o build/pnr/final.def -o build/pnr/final.gds

The ``-o`` options keep make from looking at revision A's layout stages, so
that nothing under ``build/`` was written. It took 6 min 29 s and failed on
one item of the grade, below. A second run redid only that check (4.2 s).

Results
~~~~~~~

Every view check passed. The GDS equals the layout's, both SPEF files equal
the partial run's apart from the date line, and the abstract is 2,054.88 x
1,470.42 um with its 190 pins on the layout's shapes and the keep-out open.
Its obstructions cover 97.9% of the die on Metal1, 76.8% on Metal2, 76.4%
on Metal3, 69.7% on Metal4, 35.4% on Metal5 and 96.0% on TopMetal1. The
netlist holds 37,042 cells without fill (revision A's 36,550). The functional
models hold 359 arc sets and the shift models 356, as revision A's. The
footprint step gave::

    PASS handoff_125_footprint_size 2054.880 x 1470.420 um, as .../revision_a/fofb_engine.lef
    PASS handoff_125_footprint_pins 190 pins and 386 shapes, each on the layer and in the place of .../revision_a/fofb_engine.lef

Worst slack of the hand-off views against the partial run, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - func, slow
     - 0.1285
     - 0.1285
     - 0.2004
     - 0.2004
   * - func, typical
     - 1.2844
     - 1.2831
     - 0.0983
     - 0.0983
   * - func, fast
     - 1.8113
     - 1.8127
     - 0.0350
     - 0.0350
   * - shift, slow
     - 6.3875
     - 6.3875
     - 0.2004
     - 0.2004
   * - shift, typical
     - 7.0283
     - 7.0283
     - 0.0983
     - 0.0983
   * - shift, fast
     - 7.4012
     - 7.4012
     - 0.0350
     - 0.0350

The largest difference is 1.4 ps (setup at the typical and fast corners),
against 5 ps. The standalone SDC files count the port budgets from
``u_ahb_slave.held_wdata[17]$_DFFE_PP_/CLK`` for ``hclk`` and
``u_matrix_array.gen_lane[7].u_mac_lane.product[28]$_DFF_P_/CLK`` for
``clk``. Largest differences of model from flat port slack, in ps, over 348
port slacks a mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Largest
     - Most optimistic
   * - func, slow
     - -1.9 (``scan_out[4]`` setup)
     - +0.6 (``scan_in[2]`` hold)
   * - func, typical
     - -1.3 (``hsel`` setup)
     - +0.8 (``bpm_ready`` setup)
   * - func, fast
     - -0.9 (``scan_out[7]`` setup)
     - +0.5 (``scan_out[0]`` hold)
   * - shift, slow
     - +13.2 (``bpm_ready`` hold), over the limit
     - +13.2
   * - shift, typical
     - +6.2 (``bpm_ready`` hold)
     - +6.2
   * - shift, fast
     - +2.6 (``bpm_ready`` hold)
     - +2.6

The slow shift model therefore fails::

    FAIL handoff_125_model_port_shift_slow_1p08V_125C bpm_ready hold slack: model 2.2460 ns, flat 2.2329 ns, difference +0.0132 ns (tolerance +0.010/-0.010)

Optimistic ``bpm_ready`` hold in the shift models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early path to ``bpm_ready`` in shift starts at
``u_orbit_arbiter.hold$_DFF_PP0_`` (``sg13g2_sdfrbpq_2``), whose output net
carries 62 fF and reaches ``_23649_/A`` (``sg13g2_nor2b_1``) with 0.224 ns of
slew at the slow corner. The gate's other input, ``B_N``, comes from the core
reset multiplexer, which ``test_mode`` turns to ``rst_n``, and the shift mode
holds ``rst_n`` at 1. ``report_dcalc`` in sessions by hand, with the hand-off
views in OpenSTA and with the router's own database, gave both timers the
same ``A`` arc (104.8 ps, and 68.8 ps of slew at ``Y``). For the early slew at
``_23649_/Y`` OpenSTA takes the fastest of both arcs, the held ``B_N`` one
included (42.7 ps), while the router leaves the held input out and keeps the
``A`` arc's 68.8 ps. The output buffer then takes 153.1 ps in the router's
path against 139.9 ps in OpenSTA's, which is the whole difference of 13.2 ps.
In the functional mode ``B_N`` is not held, and the models agree within 2 ps.

The model, written by the router, is the optimistic side against sign-off's
timer, so the finding stands and the tolerance was left as it is. The size
of the difference follows the slew on the register's output net, which
belongs to the grade's layout, still being closed. Revision A's shift models
stay within 3.9 ps on every port.

On the grade's layout of ``9eff892``, ``make handoff-125`` against a sign-off
run of that layout with ``--only lock,design,parasitics,slack`` passed every
step. Every port slack of the six models lay within 3.2 ps of flat timing
(the largest ``hready`` setup at the typical corner), and ``bpm_ready`` no
longer stood out. The router's handling of a held input has not changed, so
the difference can come back with another layout, and the 10 ps check will
then show it.

Revisions A and B after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the grade added, ``make -j2 -k handoff-a handoff-b`` wrote both
revisions' views anew into a work folder, from ``build/pnr``, ``build/revb``
and their sign-off runs (with the same ``-o`` options). Every file equals its
copy in ``build/handoff`` apart from the ``*DATE`` line of the two SPEF files
and the date comment of the two SDC files, and the checks of both revisions
passed. ``make test-handoff-check`` passed on those views too.

Check on bad inputs
-------------------

``make test-handoff-check`` passes only if the check fails for the expected
reason on three bad inputs:

- revision A's slow model with the setup of ``bpm_valid`` 0.1 ns shorter
  (``tests/cases/handoff/shift_arc.tcl``), rejected with a model slack
  0.1002 ns over flat timing and no other finding,
- revision A's slow shift model with the setup of ``bpm_valid`` 0.02 ns
  longer, rejected with a model slack 0.0161 ns under flat timing (the model
  had been 0.0039 ns over) and no other finding,
- the functional SDC with the ``clk`` period 0.1 ns shorter
  (``tests/cases/handoff/shorter_period.sed``), rejected with a setup slack
  of 1.4633 ns against sign-off's 1.5633 ns.

That target linked the views for the third case through ``abspath`` of a
shell variable, which made a wrong link whenever ``HANDOFF_DIR`` was an
absolute path. It now takes ``abspath`` of the list of views, and in the
work folder of revisions A and B above the third case failed for the right
reason again.

``make test-handoff-footprint`` does the same for the footprint step, on two
copies of the grade's abstract:

- ``clk`` moved 10 um east (``tests/cases/handoff/move_pin.tcl``), rejected
  with that pin alone::

      FAIL handoff_125_footprint_pins pin clk: 1 shapes, 1 not in the reference, first Metal4 (1683.660 0.000) (1683.860 0.720); 1 missing, first Metal4 (1673.660 0.000) (1673.860 0.720)

- the outline 0.48 um wider (``tests/cases/handoff/wider_outline.sed``),
  rejected with ``footprint_size`` alone (2,055.36 against 2,054.88 um).

By hand, the step also failed on an abstract with a POLYGON in a pin, on a
truncated abstract and on a missing reference.

Revision C
----------

Revision C's views are written by the same rules into
``build/handoff/revision_c``, from ``build/revc`` (its final database, DEF,
netlist and GDS), revision B's constraints and the report of revision C's
sign-off in ``build/revc/signoff``. ``make handoff-c`` runs it alone, and
``make handoff`` runs it with the others. Like the grade's, its read-back
has the ``footprint`` step, which holds its abstract to revision A's SIZE
and to every pin's direction, use, layer and rectangles.

The figures below come from the release 1.2 run of ``cad9ced`` (run record
"Release 1.2 run"). All 64 checks passed. Timed with revision B's
constraints, the hand-off views give these worst slacks in ns, each within
1.5 ps of sign-off's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - slow
     - 0.7022
     - 0.1766
     - 7.5935
     - 0.1766
   * - typical
     - 2.7616
     - 0.0868
     - 8.4676
     - 0.0868
   * - fast
     - 3.4170
     - 0.0304
     - 8.9468
     - 0.0304

Every port slack of the six models agreed with flat timing within 3.4 ps
(``bpm_valid`` setup in the slow shift model), and the footprint step found
190 pins and 386 shapes, each on the layer and in the place of revision A's
abstract, and the same size, 2,054.88 x 1,470.42 um. The sessions took as
long as revision B's: the abstract 1 s, extraction 15 s, each SDC 30 to 32 s,
each model 1 to 2 s, each timing and flat session of the check 10 to 13 s,
the view check 8 s and the footprint step 1 s.

Run times
---------

From empty folders, ``make -j2 handoff-a`` took 1 min 43 s of wall time:
the abstract under 1 s, extraction 14 s, each SDC 27 s, each model 2 s,
each timing session of the check 10 to 12 s and each model comparison 1 s.
A second run after touching the scripts redid nothing (1.8 s). The tests
took 13 s. With the shift models, ``make -j2 handoff`` for both revisions
took 3 min 40 s with every view redone, with 1 to 2 s for each model
session and 0 to 1 s for each model comparison. In the development run the
grade's sessions took as long as the revisions': the abstract 1 s, extraction
15 to 18 s, each SDC 28 to 40 s, each model 1 to 2 s, each timing and flat
session of the check 10 to 16 s, the view check 6 to 8 s and the footprint
step under 1 s.

What is not checked
-------------------

- The shift-mode models hold no arc from the four ports that the mode holds
  constant, and neither mode's models time the change of ``scan_en``.
- The models carry no power data, and the check does not compare pin
  capacitances or transition limits with the flat design.
- Revision B's views were written from an ECO round that changed nothing.
- The GDS is the layout's own file, checked for equality and its header
  record only.
- The grade's views were read back on a copy of a layout that is still being
  closed, against a partial sign-off run (lock, design, parasitics and
  slack). The grade's build has no ``final.gds`` and no
  ``build/grade_125/signoff_full`` yet, so ``make handoff`` fails on the
  grade until both are made.
- The grade's slow shift model is 13.2 ps optimistic on ``bpm_ready`` hold.
- Only the grade's abstract is compared with revision A's. Revision B's is
  compared with its own layout.
