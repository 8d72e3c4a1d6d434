Revision A extra DRC rules
==========================

The kit's DRC deck with its extra rules was started once on the final 8-lane
GDS with ``signoff run signoff/fofb_engine_drc.toml --only drc``, in an output
folder of its own. The GDS came from a build of the same RTL, constraints and
layout scripts as the sign-off run of commit ``87c2109``, whose layout is
repeatable byte for byte.

The main, front-end, back-end and well parts of the deck finished in about 11
minutes, and their markers are the ones that sign-off's ``drc`` check counts
(0 in the sign-off run). The extra rules, which run on one core, had not
finished after 86 minutes, when the work was stopped, and they wrote nothing
before that. Their result on the 8-lane layout is therefore unknown. On the
first 12-lane layout the same rules ran clean in 74 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - main, front end, back end, wells
     - about 11 minutes
     - written, as in sign-off's ``drc``
   * - extra rules
     - over 86 minutes, not finished
     - unknown

The run must be repeated to completion, outside CI, before the extra rules
can count as checked at 8 lanes.
