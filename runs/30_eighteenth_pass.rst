Eighteenth pass: threshold-voltage swaps in the ECO, and a clean build's length
===============================================================================

This pass lays out both revisions of main's RTL (``a11a848``) again from
clean clones of ``47433e5``, with the flow's eight threads, and changes the
ECO so that a cell swapped to another threshold voltage keeps its wires
(``0fa6331``). The flow before the ECO is that of the seventeenth pass
(``29_south_channel_mouths.rst``): the base keeps its south channel mouths
at half density for global placement and the final keeps them free. The
build caches of the earlier passes were gone, so every run began at
synthesis.

The ECO's threshold-voltage swaps
---------------------------------

The ECO (``flow/eco.tcl``) decides which nets to route again by comparing
each net's pins before and after its repair, cell master included. A cell
moved from LVT to SLVT therefore counted as resized: it was free to move in
the ECO's legalization, and every net on it lost its wire and went back to
the detailed router. Most of the resizer's moves on this design are such
swaps. In this pass's placement repair of the base, for instance, it
resized 1,588 cells, 1,195 of them to another threshold voltage::

   [INFO RSZ-0051] Resized 1588 instances: 393 up, 0 up match, 0 down, 1195 VT

The kit's three threshold-voltage libraries share each cell's size, pin
shapes and routing-layer obstructions and differ only in the implant layers
(``LVTN``, ``RVTN``, ``SLVTN`` and their P twins). ``0fa6331`` compares
cells by that footprint instead of by name. A swapped cell stays locked
during legalization and its nets keep their wires, and the ECO's report
counts the swaps apart from resizes.

We ran both scripts on the kit's ``gcd`` example, routed by the stock flow
with all three threshold voltages and then timed against a 240 ps clock,
so that the ECO had setup to repair. The repair swapped seven cells and
sized none:

.. list-table::
   :header-rows: 1

   * - ``5_2_eco.rpt`` on ``gcd``
     - ``47433e5``
     - ``0fa6331``
   * - Cells reported as resized, swapped
     - 7, not counted
     - 0, 7
   * - Nets routed again
     - 14
     - 0
   * - Setup WNS at the slow corner, before and after
     - -486.1 ps, -486.5 ps
     - -486.1 ps, -486.5 ps
   * - Router violations after the ECO's route
     - 0
     - 0

Both detailed routes read 9 violations in their first three iterations and
none from the fourth, although the second had no net to route. A routed
database read back into the router shows such violations even when nothing
has changed. Read back with no change at all, ``gcd``'s routed database
gave 11 after two iterations, all metal spacings on the clock root net,
which carries the tree builder's non-default rule, ten of them on M1 at its
buffer's pin. We have not measured the change on this design, since no ECO
has run in this pass by the time of writing.

Stage times of a clean build
----------------------------

The table gives each stage's wall time in this pass, with the two
revisions side by side on the machine, and the later stages' times from the
runs that last took them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final
     - Run
   * - Synthesis
     - 9 min 46 s
     - 10 min 43 s
     - this pass
   * - Floorplan
     - 2 min 57 s
     - 2 min 44 s
     - this pass
   * - Placement
     - 41 min 39 s
     - 35 min 59 s
     - this pass
   * - Tree stage
     - 36 min 40 s
     - 29 min 50 s
     - this pass
   * - Global-route stage
     - 2 h 26 min, peak 6.7 GB
     - 2 h 18 min, peak 6.8 GB
     - this pass
   * - Detailed routing, fourteen threads
     - 3 h 39 min, peak 48.0 GB
     - 2 h 07 min, peak 44.5 GB
     - sixteenth pass (base), fifteenth pass (final)
   * - ECO
     - not seen to end on main's RTL
     - not seen to end on main's RTL
     - its route ran as long as a full route on the sixteenth pass
   * - Fill, final report, GDS and sign-off
     - 1 h 42 min
     - not run
     - sixteenth pass

The stages up to the end of global routing add up to 3 h 57 min for the
base and 3 h 37 min for the final. With detailed routing, fill and
sign-off a clean build of the base takes about 9 h 20 min before the ECO,
and the final about 7 h 25 min if its sign-off takes as long as the
base's. The ECO comes on top: its route ran about as long as the detailed
route itself on the sixteenth pass (``28_base_route_signoff.rst``).
Detailed routing and the ECO's route each need nearly all of the machine's
memory, so the two revisions cannot route at the same time.

Both revisions through the global route
---------------------------------------

Both revisions repeated their earlier runs exactly. The base repeated the
seventeenth pass and the final the run of ``4f3f3e8`` that record 28
quotes, whose flow the final keeps:

.. list-table::
   :header-rows: 1

   * - SS, placement and global-route parasitics
     - Base
     - Final
   * - Setup at the end of placement repair
     - -68.7 ps (461 endpoints)
     - -200.2 ps (618 endpoints)
   * - Setup and hold after the tree stage
     - -14.03 ps, +4.99 ps, 2,716 hold buffers
     - -83.60 ps, +3.85 ps, 3,319 hold buffers
   * - Global route
     - no overflow after 15 extra passes, 2,710,824 um
     - no overflow after 17 extra passes, 2,825,618 um
   * - Setup and hold before the stage's repair
     - -329.4 ps (1,215 endpoints), -81.7 ps (1,983 endpoints)
     - -458.5 ps (1,889 endpoints), -46.3 ps (561 endpoints)
   * - The stage's repair
     - 1,485 buffers on 824 nets for slew and capacitance; 1,772 cells resized for setup, 1,493 of them swapped in threshold voltage; 9 hold buffers
     - 1,527 buffers on 835 nets; 2,577 resized, 2,070 of them swapped; 575 hold buffers
   * - At the stage's end
     - -172.9 ps (TNS -10.2 ns), -12.7 ps
     - -162.2 ps (TNS -51.7 ns), -14.1 ps
   * - Clock at the stage's end
     - gated registers 656.2 to 782.1 ps, clock slew up to 166.9 ps
     - gated registers 572.0 to 700.8 ps, clock slew up to 181.7 ps

The floorplan and scan check, run on the base's global-route database with
``make check-floorplan CHECK_DB=build/base/results/asap7/jpf/base/5_1_grt.odb``,
holds every target on the placement with the mouth blockage::

   PASS  utilization            51.0% by the specification (23883 um2 of scan netlist cells over 46862 um2), target 50%
   PASS  scan_chains            30497 of 30497 scan flops in 12 chains
   check_floorplan: all targets held

.. figure:: global_route_eighteenth_pass_final.png

   Final revision at the end of the eighteenth pass's global-route stage:
   macros purple, flip-flops green, other cells blue, keep-out red, pins
   orange.

Detailed routing
----------------

The final's detailed route started from its global route at fourteen
threads as soon as that stage ended. Its first iteration ended with about
as many violations as the fifteenth pass's (130,044), and reached the
router's peak of memory::

   [INFO DRT-0199]   Number of violations = 129076.
   [INFO DRT-0267] cpu time = 11:42:20, elapsed time = 00:55:52, memory = 3705.75 (MB), peak = 47810.07 (MB)

Its second iteration had reached 80% after about an hour, with 55,705
violations, when this record was written, two hours into the route. The
fifteenth pass's route ended without a violation after 2 h 07 min, so this
one runs slower.

The base's detailed route did not start in this pass, since the two
routes do not fit in the machine's memory together.

What failed or was not run
--------------------------

Neither revision has reached the end of ``make signoff`` in this pass, and
``runs/signoff.csv`` still holds the third pass's figures. The base's
detailed route, its ECO and its sign-off did not run, so whether the mouth
blockage removes the sixteenth pass's 79 violations and 11 shorts is still
not known. The ECO with ``0fa6331`` has run only on ``gcd``, where the
repair made threshold-voltage swaps alone. We have not seen how many nets
it spares on this design, where the ECO also sizes cells up and adds hold
and slew buffers.
