Sixteenth pass: the base's global route
=======================================

The base of ``a11a848`` stopped in global routing on the fifteenth pass
(``26_fifteenth_pass.rst``), and ``make signoff`` from a clean checkout of
``00ad28b`` stopped there too::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

This pass finds where the last tracks were short, changes the router's
reserve on M4 (``f51aac1``) and carries the base on to detailed routing.
Each run is built from a clean clone of ``00ad28b`` with the flow's eight
threads. Placement and the tree stage repeat the fifteenth pass exactly:
setup -14.2 ps, hold +4.57 ps and 3,183 hold buffers after the tree stage.

Cause
-----

After 20 to 45 passes the gcells over capacity were all one track over,
nearly all horizontal, in four places (``congestion_fifteenth_pass.png``):

- two columns inside the descriptor queue's first array, at x = 115.7 and
  126.5 um, from y = 162 to 220 um,
- the array's west edge at x = 106.6 um,
- the keep-out's west edge at x = 118.0 um, at its south end,
- the north-west corner of the first transition table's macro, at
  (115.7, 48.5) um, where the gcell lies half over the macro.

The two columns inside the array are the columns of two M5 power straps
(VSS at 115.80 and 126.60 um, VDD 0.19 um east of each). Each strap
reaches down to the M2 rails through via stacks in every row, and the
router counts those vias as obstructions on M3 and M4. The strap at
126.6 um also runs along the slot clock gates of the span bits and the
slot clock buffers under them, the densest column of pins in the array.
Over the array M2 is taken by the flops' pin access, and north of the
keep-out's column only the horizontal layers cross the band, so the array
and the keep-out's edge are where the horizontal tracks run out::

   violation type: Horizontal congestion
        comment: capacity:19 usage:20 overflow:1
        bbox = (126.5400, 162.4500) - (127.1100, 163.0200) on Layer -
   violation type: Horizontal congestion
        comment: capacity:7 usage:10 overflow:3
        bbox = (115.7100, 48.4500) - (116.2800, 49.0200) on Layer -

Fix
---

The router's reserve is a margin for the detailed router's pin access. M4
carries no cell pin and no strap of the core grid, and the strap vias on it
are already counted, so ``f51aac1`` gives it the 15% of M5 to M7 in place
of 20%. M2 and M3 keep the platform's 25%.

.. list-table::
   :header-rows: 1

   * - Base, gcells over capacity after 5, 10, 15, 20, 25 and 30 passes
     - Fifteenth pass, M4 reserve 20%
     - Sixteenth pass, M4 reserve 15%
   * - Gcells over
     - 523, 111, 86, 72, 53, 48 (37 after 45)
     - 319, 58, 49, 21, 21, 10
   * - End
     - stopped in pass 49
     - no overflow after 33 passes (65 min), 2,766,623 um of wire

The router's final report on the sixteenth pass::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1280709        784076           61.22%             0 /  0 /  0
   M4             1558710        843968           54.15%             0 /  0 /  0
   M6             1367714        568395           41.56%             0 /  0 /  0
   Total          9202156       4062818           44.15%             0 /  0 /  0

Two other changes ran beside it from the same floorplan. Half-density
strips 5.4 um wide along the west edges of the first array and of the
keep-out, for global placement only, left the route at 500, 89 and 54
gcells over after 5, 10 and 15 passes, and their placement was slower
(setup -122.0 ps after the tree stage against -14.2 ps), so we stopped that
run in pass 17. A reserve of 20% on M2 as well as 15% on M4 converged
faster (216, 37 and 9 after 5, 10 and 15 passes), but it takes pin-access
tracks from the detailed router, and we stopped it in pass 18, once the
smaller change had converged.

Global-route stage
------------------

.. figure:: global_route_sixteenth_pass.png

   Base at the end of the global-route stage: macros purple, flip-flops
   green, other cells blue, keep-out red, pins orange.

The stage's repair then ran on the global route, as its log reports it
(global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Base, global route
     - Before the stage's repair
     - At the stage's end
   * - Setup
     - -521.1 ps (1,923 endpoints)
     - -226.7 ps (TNS -12.7 ns)
   * - Hold
     - -78.3 ps (444 endpoints)
     - -40.9 ps
   * - ``core_clk`` registers, gated registers
     - 596.5 to 710.2 ps, 577.6 to 758.2 ps
     - 596.6 to 710.3 ps, 577.9 to 801.1 ps
   * - Clock slew
     - 288.7 ps
     - 412.1 ps

The whole stage took 2 h 27 min with a peak of 6.7 GB. Hold repair ended at
its 5 ps margin, but the detailed placement and incremental route after it
moved the gated registers' clock later, by up to 43 ps, and left hold at
-40.9 ps. The gated registers' clock slew grew with it. These are the clock
leaves routed round the keep-out and the macros that the fifteenth pass's
final showed, and they remain open.

What was not run
----------------

The base's detailed route started from this database at fourteen threads
and was in its fifteenth iteration when this record was written, with 122
violations and 2,373,816 um of wire after the fourteenth (128,061 after the
first iteration, 40,870 after the second)::

   [INFO DRT-0199]   Number of violations = 122.

Its end, the ECO, fill and sign-off have not been recorded, so this pass has
no routed timing and no sign-off verdict yet. The final revision has not been laid
out with the new M4 reserve. A third change, which moved each queue array
east so that its clock gate columns stand clear of the M5 straps, was
stopped during placement when the M4 change converged. It is not in the
flow and was not judged.
