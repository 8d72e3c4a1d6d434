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

Correlation of the ECO's timing with sign-off
---------------------------------------------

Before revision B's ECO was written, the two gaps above were traced on the
routed design of commit ``d173256`` (the same layout as ``87c2109``) against
that commit's whole sign-off run (SIGNOFF PASS, 30 passed). Every session
read the same DEF, the same functional constraints and sign-off's own
fast-corner SPEF, and changed one thing at a time:

.. list-table::
   :header-rows: 1

   * - Timer
     - Cell Liberty
     - Worst hold, fast corner
     - Path
     - ``clk`` port load
   * - the router's
     - kit, revision 0.1.4
     - 0.0412 ns
     - state SRAM ``A_DIN[5]``
     - 17.4 / 20.6 fF
   * - the router's
     - platform copy, revision 0.1.3
     - 0.0386 ns
     - output port ``setpoint_data[0]``
     - 19.2 fF
   * - OpenSTA
     - kit, revision 0.1.4
     - 0.0410 ns
     - state SRAM ``A_DIN[5]``
     - 17.4 / 20.6 fF
   * - OpenSTA
     - platform copy, revision 0.1.3
     - 0.0504 ns
     - state SRAM ``A_DIN[5]``
     - 19.2 fF
   * - sign-off
     - platform copy, revision 0.1.3
     - 0.0504 ns
     - state SRAM ``A_DIN[5]``
     - 19.2 fF

The load difference comes from the cell Liberty. Revision 0.1.4 of the kit's
files gives the clock buffers' inputs a capacitance range (``sg13g2_buf_16``
pin ``A``: ``rise_capacitance_range (0.0168169, 0.020073)`` at the fast
corner), where the platform's copies of revision 0.1.3 give a range of one
value (0.0186318). The timer takes the low end of the range on early paths
and the high end on late ones, so the ``clk`` port's net reads 17.4 fF
on early paths and 20.6 fF on late ones, the launch clock comes earlier and the capture
clock later than with one value, and the SRAM path loses 9 ps of hold.

The second gap belongs to the router's timer alone. With sign-off's views it
times the register-to-SRAM path as sign-off does (0.0505 ns), but it reads
hold at an output port 57 ps more pessimistically: the port budgets count
from a reference register's clock pin, and it takes that pin's late arrival
with the late derate and a reconvergence credit, where OpenSTA takes the
early arrival (0.8394 ns against 0.7592 ns on ``setpoint_data[0]``). Its worst
hold, 0.0386 ns, is therefore 11.8 ps from sign-off's, outside the 10 ps
that the ECO must keep.

Revision B's ECO therefore times each round in OpenSTA, one mode and corner
a session, with the platform's copies of the cell Liberty, the kit's SRAM
views (sign-off reads the platform's 256x64 view with its read data limit
mended from ``"6.4e-14"`` to 0.064 pF, which makes it equal to the kit's),
and parasitics that it extracts itself as sign-off does
(the kit's OpenRCX rules, sign-off's resistance for each cut layer, and the
slow and fast corners at 1.12 and 0.88 times the capacitance). The router
only makes the edits. On the same database this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (``d173256``)
     - ECO timing (``make revb``)
   * - SPEF, slow and fast corners
     - extracted by sign-off
     - equal to sign-off's apart from the date line
   * - Setup, functional, slow / fast
     - 1.5633 / 3.4378 ns
     - 1.5633 / 3.4378 ns
   * - Hold, functional, slow / fast
     - 0.1966 / 0.0504 ns
     - 0.1966 / 0.0504 ns
   * - Setup, shift, slow / fast
     - 7.6024 / 8.9497 ns
     - 7.6024 / 8.9497 ns
   * - Hold, shift, slow / fast
     - 0.1966 / 0.0504 ns
     - 0.1966 / 0.0504 ns
   * - Worst slew against its limit, slow
     - 0.3206 of 0.5952 ns (SRAM ``A_DIN[18]``)
     - 0.3206 of 0.5952 ns

Every figure agrees to the 0.1 ps to which the two reports were compared,
so the ECO keeps only 1 ps in hand (the specification's section on
revision B).

The ECO's extraction and view lists, and those of the hand-off views, now
come from one file, ``flow/signoff_views.tcl``. After that change ``make
revb`` gave the same round and ``make handoff`` the same views apart from
the date lines, and both read-back checks passed.
