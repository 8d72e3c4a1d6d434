Hold gap of the 125 MHz grade at a scan input
=============================================

The grade's routed design is repaired for hold by the flow's last stage
(``flow/eco.tcl``), which times with sign-off's Liberty and with sign-off's
extraction at the slow and fast corners. On the input port paths its hold figures
were better than sign-off's. The path that shows it best is ``scan_in[6]``
into the scan input of ``u_corrector_unit.push_index[6]`` at the fast corner,
with 60 ps of hold uncertainty, which is also sign-off's worst hold path.

The runs below were made on the grade's layout of releases 1.1 and 1.2 in
``build/grade_125`` (routed DEF ``70ac8d31...``) and on its whole sign-off
run of that time, with copies of the stage databases in ``build/hold_gap``.
The figures of +0.066 and +0.028 ns that ``runs/signoff_125.rst`` gives for
this path were read on the layout of ``fb5a4a1``, which is no longer built.
On the layout of releases 1.1 and 1.2 the gap is 46.6 ps. The layouts of
release 1.3 and later have no hold path from ``scan_in[6]`` to this flop,
and the script then fails on the path that it is given.

Both figures
------------

Sign-off's way was repeated in OpenROAD with ``scripts/hold_gap_signoff.tcl``.
It loads one corner as the sign-off command's ``timing/func/fast_1p32V_m40C/sta.tcl``
does: the four Liberty files of that script (the platform's standard cells,
the kit's 1024x32 and 512x32 views and sign-off's mended 256x64 copy), the
routed DEF, sign-off's SPEF, then the SDC with the clocks propagated, on-chip
variation, and the SPEF read a second time::

  HOLD_GAP_DEF=build/hold_gap/pnr/final.def \
  HOLD_GAP_SPEF=build/grade_125/signoff_full/parasitics/fast_1p32V_m40C.spef \
  HOLD_GAP_SDC=constraints/fofb_engine_125_func.sdc HOLD_GAP_LIBS="..." \
  HOLD_GAP_CORNER=fast_1p32V_m40C HOLD_GAP_MODE=func \
  HOLD_GAP_FROM='scan_in[6]' HOLD_GAP_TO='u_corrector_unit.push_index[6]$_DFFE_PP0P_/SCD' \
  HOLD_GAP_REPORT=build/hold_gap/signoff/func_fast.rpt \
  openroad -no_init -exit -threads 4 scripts/hold_gap_signoff.tcl

It gave +0.0325 ns, equal to sign-off's own ``hold.rpt`` and to
``hold_slack_func_fast_1p32V_m40C_ns`` in its ``report.json``. Sign-off's
shift mode has the same figure on this path.

The flow's way was repeated with ``scripts/hold_gap_flow.tcl`` under
``$(PNR_RUN)``. It sources ``flow/setup.tcl`` with a copy of the grade's
settings as they built this layout, loads the stage as the ECO does, extracts
each corner with ``write_signoff_spef`` and reads the SPEFs::

  LAYOUT_DIR=build/hold_gap/pnr LAYOUT_SDC=constraints/fofb_engine_125_func.sdc \
  LAYOUT_SETTINGS=build/hold_gap/flow/grade_125_released.tcl LAYOUT_REFERENCE=build/pnr/floorplan.def \
  HOLD_GAP_STAGE=final HOLD_GAP_FROM='scan_in[6]' HOLD_GAP_TO='u_corrector_unit.push_index[6]$_DFFE_PP0P_/SCD' \
  HOLD_GAP_PINS='u_matrix_array.gen_lane[7].u_mac_lane.accumulator[37]$_DFFE_PP_/CLK' \
  HOLD_GAP_FACTS=build/grade_125/signoff_full/timing/func/fast_1p32V_m40C/sta.tsv \
  HOLD_GAP_REPORT=build/hold_gap/flow_run/func_fast.rpt $(PNR_RUN) scripts/hold_gap_flow.tcl

It gave +0.0791 ns. The ECO stage itself, run again with ``flow/eco.tcl`` on
a copy of ``route.odb`` in ``build/hold_gap/base``, wrote the same final DEF,
netlist and path reports as the grade's build (equal sha256) and printed
``eco: before, setup 0.134 ns, hold 0.073 ns``. Its ``final_hold_paths.rpt``
rounds this path to 0.08 ns.

Cause
-----

The two reports differ in one element, the arrival from which the input
delay counts. The SDC gives every port budget a reference register through
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which picks the register
whose clock arrival lies nearest the mean at the moment the SDC is read. The
ECO reads the SDC in ``load_stage route``, before any SPEF is in the session,
so the router's timer sees no wires on the clock tree then. It picked
``u_matrix_array.gen_lane[2].operand[0]``, which sits on the mean of the
tree without wires and arrives 50.5 ps after the mean once the extraction is
read. Sign-off
reads its SPEF first and picks a register on the extracted mean. The launch
of the hold path, whose input delay is 0.0 ns, thus starts 50.9 ps later in
the flow than in sign-off.

Flow, ``build/hold_gap/flow_run/func_fast.rpt``::

                      0.0421    0.0065    0.7275 ^ u_matrix_array.gen_lane[2].operand[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.0000    0.7275 v input external delay
       1    3.2135    0.0112    0.0014    0.7289 v scan_in[6] (in)
                                          0.8127   data arrival time
                      0.0332    0.0016    0.7748 ^ u_corrector_unit.push_index[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                          0.0791   slack (MET)

Sign-off, ``build/grade_125/signoff_full/timing/func/fast_1p32V_m40C/hold.rpt``::

                      0.0348    0.0011    0.6766 ^ u_matrix_array.gen_lane[7].u_mac_lane.accumulator[37]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.0000    0.6766 v input external delay
       1    3.1345    0.0112    0.0015    0.6781 v scan_in[6] (in)
                                          0.7615   data arrival time
                      0.0327    0.0015    0.7701 ^ u_corrector_unit.push_index[6]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                          0.0325   slack (MET)

The arrivals that the helper saw, from the flow script's log::

  hold_gap: no wires clk fast mean 0.4858 ns over 6653 registers
  hold_gap: no wires fast u_matrix_array.gen_lane[2].operand[0]$_DFFE_PP_/CLK 0.4861 ns, +0.0003 ns off the mean
  hold_gap: extracted clk fast mean 0.7154 ns over 6653 registers
  hold_gap: extracted fast u_matrix_array.gen_lane[2].operand[0]$_DFFE_PP_/CLK 0.7658 ns, +0.0505 ns off the mean
  hold_gap: extracted slow u_matrix_array.gen_lane[2].operand[0]$_DFFE_PP_/CLK 1.7196 ns, +0.0917 ns off the mean

Every other element agrees within 5 ps.

.. list-table::
   :header-rows: 1

   * - Element
     - Flow
     - Sign-off
     - Slack, flow less sign-off
   * - SDC
     - ``constraints/fofb_engine_125_func.sdc``
     - the same file
     -
   * - Reference register, early arrival
     - ``gen_lane[2].operand[0]``, 0.7275 ns
     - ``gen_lane[7].u_mac_lane.accumulator[37]``, 0.6766 ns
     - +50.9 ps
   * - Input delay, driving cell, port slew
     - 0.0 ns, ``sg13g2_buf_4``, 0.0112 ns
     - the same
     -
   * - Port net, port buffer and wire to SCD
     - 3.21 fF, 0.0852 ns
     - 3.13 fF, 0.0849 ns
     - +0.3 ps
   * - Capture clock, propagated
     - 0.7748 ns
     - 0.7701 ns
     - -4.7 ps
   * - Uncertainty, reconvergence
     - 0.060, 0.000 ns
     - the same
     -
   * - Library hold time
     - -0.1012 ns
     - -0.1011 ns
     - +0.1 ps
   * - Derates
     - 0.95 early, 1.05 late
     - the same
     -
   * - Standard-cell Liberty
     - platform's ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - the same file
     -
   * - SPEF
     - the flow's extraction, scaled by 0.88
     - sign-off's extraction, scaled by 0.88
     -
   * - Slack
     - +0.0791 ns
     - +0.0325 ns
     - +46.6 ps

The 4.7 ps on the capture clock come from the extraction. OpenROAD with the
flow's fast SPEF in place of sign-off's
(``build/hold_gap/signoff/func_fast_flow_spef.log``) read the capture clock
at 0.7748 ns and the path at +0.0313 ns.

Fix
---

The ECO should read the constraints once the extraction is in, as sign-off
does. ``flow/eco.tcl`` is shared with revision A, so the change is kept
under a setting that only the grade's settings set:

.. code-block:: tcl

   # in flow/eco.tcl, in place of "load_stage route"
   set late_constraints [expr {[info exists eco_constraints_after_extraction] && $eco_constraints_after_extraction}]
   load_stage route [expr {!$late_constraints}]

   # in flow/eco.tcl, right after the first "read_extracted eco"
   if {$late_constraints} {
     read_sdc $sdc_file
     apply_layout_settings
   }

   # in flow/grade_125.tcl, under "Routed-design ECO"
   set eco_constraints_after_extraction 1

A second read of the SPEFs after the SDC, as sign-off does, changed no
figure in the router (one session on the same copy gave +0.03125 ns on the
path and +0.13355 ns of setup either way), so the change leaves it out.

The patched ``eco.tcl`` and a copy of the grade's settings with the new line
were run as the final stage on copies of the routed databases, with
``$(PNR_RUN) build/hold_gap/flow/eco.tcl``. The grade's copy is in
``build/hold_gap/fix`` and revision A's in ``build/hold_gap/reva``.
``scripts/hold_gap_flow.tcl`` with ``HOLD_GAP_ORDER=after`` repeats the same
order and compares every port path of the fast corner with sign-off's
``sta.tsv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Reference register of ``clk``
     - ``scan_in[6]`` path
     - Worst hold
   * - Sign-off, ``signoff_full``
     - ``gen_lane[7].u_mac_lane.accumulator[37]``
     - +0.0325 ns
     - +0.0325 ns
   * - ECO as built, ``build/hold_gap/base``
     - ``gen_lane[2].operand[0]``
     - +0.0791 ns
     - +0.073 ns
   * - ECO with the fix, ``build/hold_gap/fix``
     - ``u_sequencer.init_number[6]``
     - +0.0313 ns
     - +0.031 ns

The path figures of the two ECO rows are those of ``scripts/hold_gap_flow.tcl``
in the same order (``HOLD_GAP_ORDER`` before and after), since the ECO's own
report gives two digits (0.08 and 0.03 ns).

With the fix the ECO's three worst hold paths are sign-off's three
(``scan_in[6]``, ``scan_in[4]`` and ``scan_in[5]`` into the corrector unit's
scan inputs), it still finds nothing to repair against its 0.01 ns target,
and it writes the same DEF and netlist as before (``70ac8d31...`` and
``4fa654c4...``). Its worst setup stays +0.134 ns.

.. list-table::
   :header-rows: 1

   * - Port paths, fast corner, flow less sign-off
     - ECO as built
     - With the fix
   * - 101 input port paths, mean
     - +21.7 ps
     - -1.0 ps
   * - Input port paths, range
     - -2.4 to +55.7 ps
     - -22.4 to +7.8 ps
   * - 76 output port paths, mean
     - -56.0 ps
     - -26.0 ps
   * - Output port paths, range
     - -94.7 to -7.7 ps
     - -41.8 to -5.3 ps

Revision A's final stage with the patched ``eco.tcl`` and no setting wrote
the same ``final.def`` (``f3a47268...``), ``final.v`` and path reports as
``build/pnr`` (equal sha256), with ``eco: before, setup 1.513 ns, hold 0.055
ns``. Revisions B and C do not source ``flow/eco.tcl`` or ``flow/setup.tcl``.
A change of ``flow/eco.tcl`` redoes the final stage of every build once, and
a change of the grade's settings redoes all of the grade's stages, since
every stage's stamp holds them.

Left open
---------

- With the fix the flow is up to 7.8 ps optimistic on an input port path
  (``scan_in[0]`` into a scan input of the residual store), within the ECO's
  10 ps target, and that was not traced. The flow picks one reference
  register for both corners where sign-off picks one in each corner's
  session, which is about 1 ps at the fast corner on the traced path. The
  slow corner's port paths were not compared.
- The flow stays 5 to 42 ps pessimistic on output port hold. That is the
  router's view of output hold described in ``tools/README.rst``, and it was
  not traced here.
- The ECO times the functional mode only. Shift mode gives sign-off the same
  figure on this path, and its other paths were not compared.
- The fix did not meet a design that needs repair, so repair with the
  constraints read late was not exercised. Port setup paths under the new
  reference register were not compared with sign-off.
- The 38 ps of the ``fb5a4a1`` layout were not reproduced, since that layout
  is no longer built.

The script ran in the router alone at first. It read the clock arrivals
through the sign-off SDC helper's procedures that exist only in the router's
sessions, so in OpenROAD it stopped (``invalid command name
"::clock_arrival::sinks"``). It now takes whichever procedure the session has,
and fails on an SDC without reference pins. On the layout of ``70ac8d31...``
the router's run gives +0.0313 ns as before, and a run in OpenROAD alone
gives +0.0335 ns, with every port path within 1.0 ps of sign-off's. On the
released grade of ``8de64fc`` the worst hold path is ``scan_in[5]`` into
``u_residual_store.gen_plane[0].entries[13][4]``, +0.0291 ns in the flow
against +0.0319 ns in sign-off.
