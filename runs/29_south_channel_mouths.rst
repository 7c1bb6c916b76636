Seventeenth pass: the south channels' mouths
============================================

The sixteenth pass's base routed to 79 violations, all at the mouth of the
first south channel (``28_base_route_signoff.rst``). This pass keeps the
four south channels' mouths at half density for global placement
(``b025b2b``) and lays out both revisions of main's RTL (``a11a848``) with
it. The change stays on the base alone (``46b7827``), since the final's
global route failed with it. Every run here starts from a clean clone of ``4f3f3e8``, with the flow's
eight threads, and the runs with the change carry ``b025b2b``'s
``flow/queue_array.tcl``. The two revisions ran side by side with and
without the change, four runs at a time until the global route.

Cause
-----

Each dictionary stands west of its transition table, and the two macros'
pins face each other across a channel 10 um wide. The wires of both
macros' pins leave the channel at its north end, between the dictionary's
top (44.2 um) and the table's (49.0 um). Global placement packed the key
hash's cells against the first table's north-west corner, so that the
mouth held both their pins and the channel's wires. The sixteenth pass's
global route was last over capacity there, and its detailed route left
every one of its 79 violations in the 10 by 10 um above it.

Fix
---

``flow/queue_array.tcl`` now places a blockage of 50% over each south
channel's mouth before global placement, as it does for the north channels.
It spans the channel and 4 um to either side, from the dictionary's top to
12 um above the table's::

   [INFO FLW-0307] 4 north channels kept at half density
   [INFO FLW-0311] 4 south channel mouths kept at half density

``flow/post_global_place.tcl`` removes every partial blockage after global
placement, so detailed placement and the later stages see none of them.

Base
----

The run without the change repeats the sixteenth pass exactly (setup
-14.17 ps and hold +4.57 ps after the tree stage, and 319, 58 and 49 gcells
over capacity after 5, 10 and 15 passes), so we stopped it in its global
route. The table counts the gcells that the router's reports give over
capacity, in all and in the box x = 100 to 120 um, y = 40 to 62 um around the
first mouth.

.. list-table::
   :header-rows: 1

   * - Base, SS, placement and global-route parasitics
     - Sixteenth pass
     - Seventeenth pass, mouths at half density
   * - Setup at the end of placement repair
     - -85.3 ps (134 endpoints)
     - -68.7 ps (461 endpoints)
   * - Setup and hold after the tree stage
     - -14.17 ps (23 endpoints), +4.57 ps
     - -14.03 ps (104 endpoints, TNS -0.52 ns), +4.99 ps
   * - Gcells over after 5, 10 and 15 passes
     - 319, 58, 49
     - 367, 59, 1
   * - Of those, at the first mouth
     - 15, 10, 10
     - 0, 0, 0
   * - Global route
     - no overflow after 33 passes, 2,766,623 um
     - no overflow after 16 passes, 2,710,824 um
   * - Setup and hold before the stage's repair
     - -521.1 ps (1,923 endpoints), -78.3 ps (444)
     - -329.4 ps (1,215 endpoints), -81.7 ps (1,983)
   * - At the stage's end
     - -226.7 ps (TNS -12.7 ns), -40.9 ps
     - -172.9 ps (TNS -10.2 ns), -12.7 ps
   * - Clock slew, largest at the stage's end
     - 412.1 ps
     - 166.9 ps

The global-route stage took 2 h 41 min with a peak of 6.7 GB, on a machine
that was running the other three layouts beside it.

.. figure:: global_route_seventeenth_pass.png

   Base at the end of the seventeenth pass's global-route stage: macros
   purple, flip-flops green, other cells blue, keep-out red, pins orange.

Final revision
--------------

The final without the change also repeated its earlier run exactly
(setup -83.60 ps and hold +3.85 ps after the tree stage, no overflow after
17 passes with 2,825,618 um of wire). Its first mouth was never over
capacity. With the change, the final's placement came out better and its
global route worse:

.. list-table::
   :header-rows: 1

   * - Final, SS
     - Without the change
     - With the change
   * - Setup at the end of placement repair
     - -200.2 ps (618 endpoints)
     - -40.2 ps (129 endpoints)
   * - Setup and hold after the tree stage
     - -83.60 ps (629 endpoints), +3.85 ps
     - -75.90 ps (422 endpoints), +3.50 ps
   * - Gcells over after 5, 10, 15 and 20 passes
     - 260, 51, 1, none after 17
     - 538, 146, 27, 2
   * - Global route
     - no overflow after 17 passes, 2,825,618 um
     - no overflow after 21 passes, 2,826,809 um
   * - Setup and hold before the stage's repair
     - -458.5 ps (1,889 endpoints), -46.3 ps (561)
     - -506.5 ps (3,414 endpoints), -81.2 ps (1,685)

The extra gcells over capacity lay in the descriptor queue's first array
(x = 100 to 140 um, y = 160 to 220 um), far from the south channels, where
the changed placement moved the array's neighbours. The stage's repair ran
to its end, its last hold pass at +4.9 ps by its own estimate, but the
incremental route after it ended over capacity, and the stage stopped after
3 h 23 min::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

So ``make signoff VARIANT=final`` at ``b025b2b`` would stop in its global
route. ``46b7827`` makes the mouths' density a setting,
``SOUTH_MOUTH_DENSITY``, which is 50 for the base and 0 for the final, so
the final's flow is again that of ``4f3f3e8``, whose global-route stage
ended without overflow at -162.2 ps of setup and -14.1 ps of hold
(``28_base_route_signoff.rst``). The final's run without the change was
taken on from its tree stage with ``46b7827``.

What was not run
----------------

The base's detailed route started from this pass's global route at
fourteen threads, and the final's global-route stage ran again beside it
from the tree stage. Neither
revision has reached the ECO, fill or sign-off on this pass, so
``make signoff`` has still not been seen to end on main's RTL. We have not
read whether the detailed route leaves any violation at the mouths, and
the placement with the change has not been through the floorplan check
outside CI, which passed on ``b025b2b``.
