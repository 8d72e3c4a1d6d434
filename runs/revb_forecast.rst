Revision B forecast on the final revision A
===========================================

Revision B raises the hold uncertainty from 40 to 60 ps and lowers the
maximum transition from 1.2 to 0.9 ns. ``make revb-forecast`` reads the
routed design of the 8-lane sign-off run (commit ``87c2109``) without
changing it, with the parasitics that sign-off extracted, one corner a
session: the slow corner for transition and the fast corner for hold. It
counts every net whose worst pin slew exceeds 0.9 ns, and every hold endpoint
with less than 20 ps of slack today, which the larger uncertainty would turn
negative, sorted into SRAM inputs, port paths and others::

  forecast_transition 0 of 36950 nets over 0.90 ns; worst 0.836 ns on _16242_
  forecast_hold 0 endpoints under 0.020 ns of slack (SRAM inputs 0, port paths 0, others 0); worst 0.0412 ns

.. list-table::
   :header-rows: 1

   * - Hold slack today, fast corner
     - Endpoints
     - SRAM inputs
     - Port paths
     - Others
   * - under 20 ps (revision B misses)
     - 0
     - 0
     - 0
     - 0
   * - under 30 ps
     - 0
     - 0
     - 0
     - 0
   * - under 50 ps
     - 2
     - 2
     - 0
     - 0
   * - under 100 ps
     - 117
     - 32
     - 2
     - 83

The rows beyond 20 ps came from the same script with other margins, in the
same session setup. On this forecast revision B needs no hold buffer and no
transition repair at the two corners read. The hold repair of revision A
keeps 0.1 ns in hand at the SRAM inputs, which is why the about 680 SRAM
input endpoints that the plan expected to end just met have more than 20 ps.

One difference from sign-off should be kept in mind. The forecast's worst
hold slack is 41 ps, where sign-off reported 50 ps on the same path (state
SRAM write data bit 5). The layout flow and this session read the kit's
standard-cell Liberty files (revision 0.1.4), while sign-off reads the copies
in the layout flow's platform views, which are of an earlier revision. That
is not the whole cause: with those copies the forecast gives 38.6 ps. On the
path itself the two sessions give the ``clk`` port different loads (17.4 fF
on the launch side and 20.6 fF on the capture side here, 19.2 fF on both in
sign-off's report), and that was not traced further. The forecast is the more
cautious of the two. Revision B's own sign-off configuration, with the
[frozen] table and the 3% instance budget, is not written yet, and the
forecast does not stand in for it.

The forecast was repeated on the build of commit ``d491a1b`` on a replaced
machine, after its sign-off run, and gave the same two lines.
