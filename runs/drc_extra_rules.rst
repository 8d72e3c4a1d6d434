Revision A extra DRC rules
==========================

The kit's DRC deck with its extra rules ran once to completion on the final
8-lane GDS, with ``signoff run -j 4 signoff/fofb_engine_drc.toml --only drc``
in an output folder of its own. It found no marker in any part of the deck.
The GDS came from ``make gds`` on commit ``d491a1b``, whose routed
``final.def`` is equal byte for byte to that of the sign-off builds of
``87c2109`` and ``d491a1b``. The run started at 15:19 and ended after 8,741 s
(2 h 26 min).

::

  PASS  drc          3 of 3 items passed, 8737 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
        note: density was not checked
  SIGNOFF PARTIAL fofb_engine_drc (not signed off): 1 passed; not run: ...

The sign-off command splits the extra rules into six parts, each on one core.
The latch-up rules ``LU.c`` and ``LU.c1`` alone took 8,001 s, so they set the
length of the run. The deck's own timing lines give:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time (s)
     - Markers
   * - main, front end, back end, wells
     - the rules of sign-off's ``drc``
     - about 2,600 (ended at 16:14)
     - 0
   * - extra part 0
     - ``NW.a`` to ``LBE.f``
     - 4,769
     - 0
   * - extra part 1
     - ``LU.a``
     - 951
     - 0
   * - extra part 2
     - ``LU.d``
     - 841
     - 0
   * - extra part 3
     - ``LU.d1``
     - 932
     - 0
   * - extra part 4
     - ``LU.c``, ``LU.c1``
     - 8,001
     - 0
   * - extra part 5
     - ``M1.c`` to ``Slt.h4``
     - 472
     - 0

The configuration gives every tool four times its usual time-out
(``patience = 4``), since the first attempt showed the extra rules running
for well over an hour.

First attempt
-------------

The first start, on the layout of ``87c2109``, was ended after 86 minutes by
the end of the working session, with the main parts done and the extra rules
still running. It wrote no result for them. On the first 12-lane layout the
same rules had run clean in 74 minutes.

Not checked
-----------

The SRAMs are the kit's black boxes and are not checked inside. The kit's
density rules were not run.
