Tenth pass detailed route to one violation, and the ECO script
==============================================================

The tenth pass's detailed route (``15_tenth_pass_detailed_route.rst``) was
stopped with the machine's other runs in its twelfth iteration, before it
had written ``5_2_route.odb``. We started ``make signoff`` again in the same
clone, from the same ``5_1_grt.odb``, at twelve threads with the 24 GB swap
file in place. While it ran, we tried the flow's ECO script on a small design,
found that it could not have run to its end, and fixed it before the router
reached it.

Detailed routing
----------------

The router repeats its work exactly. Each iteration left the same count of
violations as in the earlier run, and the first three were faster than then
(53, 57 and 46 minutes against 58, 66 and 49), where the earlier run had the
final revision's stages beside it. The peak was 47.8 GB, with about 4 GB in
swap.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after each
     - Minutes each
   * - 0 to 2
     - 180,748, 61,890, 55,773
     - 53, 57, 46
   * - 3 to 5
     - 9,274, 3,813, 2,192
     - 26, 12, 6
   * - 6 to 11
     - 1,340, 892, 609, 449, 176, 85
     - 3 to 6
   * - 12 to 15 (guides tiles)
     - 43, 32, 31, 31
     - 1 to 3
   * - 16 (stubborn tiles)
     - 1
     - 13
   * - 17 to 42
     - 1
     - under 3 each
   * - 43 and 46 (stubborn tiles)
     - 1
     - 44 and 42
   * - 44, 45 and 47 to 52
     - 1
     - under 6 each

The one violation left from the sixteenth iteration on is a short between a
signal net and the supply on M3::

   violation type: Short
           srcs: net:_012589_ net:VDD
           bbox = (121.4070, 190.3330) - (121.4100, 190.3670) on Layer M3

The router then kept cycling through its optimization, guides and stubborn
iterations without clearing it. Most took under three minutes, but the 43rd
and 46th (stubborn tiles) took 44 and 42 minutes, most of that on one thread
in their last region.

We read the place of the short from the global-route database
(``short.log``, one thread). The net ``_012589_`` joins the ``QN`` of
``u_recbuf.queue_bank[0].slot[42].span[19]`` to the ``SI`` of
``slot[42].span[20]`` and to an ``OA22x2`` input, in bank 0's queue array.
The other shape is the M3 landing of a VDD via stack from the M2 rail to
the M5 stripe at x 121.39 to 121.51 um. The power grid puts such a landing,
90 by 34 nm, at every rail under every M5 stripe, so each stripe chops
the M3 tracks below it every 0.54 um. The net's guide keeps its M3 wire in
the gcell column from x 120.84 to 121.41 um, whose east edge meets the
landing::

   VDD M3 121407 190333 121497 190367     (landing, in nm)
   guide M3 120840 189810 121410 190950   (net _012589_)

M3 tracks lie every 36 nm at x = 9 + 36k nm, so the wire on the track at
x 121.401 um overlaps the landing by 3 nm. In that gcell column the VDD
landing and the VSS landings of the stripe beside it cut 5 of the 16 M3
tracks at the rail rows, in the queue array's congested area. The router
did not find another way for that wire in the 36 iterations after the sixteenth, so the short
stayed. A
fix has to change either the guide (a global route that keeps such nets out
of the stripe's column) or the grid's landings, and we have not tried
either yet.

The ECO script
--------------

``make signoff`` runs ``flow/eco.tcl`` on the router's database before fill.
That script had only run up to its incremental global route, on the third
pass's layout. We ran the rest on the flow's small ``gcd`` example, routed
with this design's cell restrictions, layers and routing hook at three
threads, with its clock shortened so that there was something to repair.
As it stood, the script failed in two places:

* Setup repair stopped the run. On a routed database the resizer's
  buffering moves read global routes that the loaded database does not hold::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'dpath.b_reg.out\[0\]$_DFFE_PP_/QN' and net '_004_' ... found route to 1 pins, expected 2

  With the routes made available, a later pass failed on a buffer that an
  earlier pass had removed (GRT-0013), and pin swaps left the extracted
  parasitics on the wrong pins.
* Extraction broke the routing. ``extract_parasitics`` writes every routed
  wire back in its own order and drops the router's patches, and dropping
  the parasitics does not restore them. The router then found 23 broken nets
  and stopped with a segmentation fault. Extraction followed by
  ``detailed_route`` on an unchanged database left 5,857 violations, where
  ``detailed_route`` alone left 6.

From ``32694d9`` the script keeps each routed wire as its net's global wire
while it extracts and puts it back afterwards, and its setup repair only
swaps threshold voltages and sizes cells up. On ``gcd`` with a 660 ps clock
and 40 ps of hold uncertainty, it then ran to its end in 64 seconds:

.. list-table::
   :header-rows: 1

   * - ``5_2_eco.rpt`` on ``gcd``
     - Before
     - After
   * - Setup WNS, slow (ps)
     - -25.5
     - -26.6
   * - Hold WNS and TNS, slow (ps)
     - -23.2 and -399.1
     - +3.8 and 0
   * - Hold WNS and TNS, fast (ps)
     - -3.3 and -18.1
     - +5.5 and 0
   * - Router violations
     - 0
     - 0
   * - Cells added, nets routed again
     -
     - 38 and 76

On ``gcd`` the script has two weaknesses that this design may meet. Detailed
placement of the new cells with every other cell held in place can fail
(DPL-0036 at 87% utilization), and the script does not catch that. And
slew repair on the extracted database, given an artificial 25 ps slew
limit, grew to 20 GB in 19 minutes without ending.

Hold on the global route
------------------------

Record 14 left the hold miss at the global-route stage's end (-50.0 ps)
untraced. A timing report on that stage's database with global-route
parasitics (``diag_hold.log``, two threads, beside the router) counts 264
hold and 183 setup endpoints. Past the worst, no hold miss exceeds
24.5 ps, and the 40 worst lie on the constant flops (``constant_order``) of
predicates 4 and 8 to 11, the ingress entries' data flops and the record
buffer's SRAM stage flops. The worst is at predicate 8, at the fast
corner::

   Startpoint: u_events.group[945]$_DFF_P_
   Endpoint: u_predicates.predicate[8].constant_order[36]$_DFF_P_
      20   12.5   10.8   16.6  321.2 ^ clkbuf_leaf_180_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
   ...
       4   53.1   33.7   50.5  306.3 ^ clkbuf_leaf_149_core_clk/Y (BUFx12f_ASAP7_75t_L)
       2   10.9   13.3   70.7  462.4 ^ clkbuf_2_3_0_u_predicates.predicate[8].constant_clock/Y (BUFx12f_ASAP7_75t_L)
                  37.7   10.7  489.5 ^ u_predicates.predicate[8].constant_order[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -50.0   slack (VIOLATED)

The capture clock arrives 167 ps after the launch clock. Three clock
buffers on the capture side drive routed nets that are slow for their load
(70.7 ps into 10.9 fF, 56.4 ps at ``clkbuf_2_0_1_core_clk`` and 50.5 ps
into 53.1 fF), so the hold misses left after the incremental route come
from clock wires that the route lengthened, as the setup misses before it
did.

A saved database before the router's end
----------------------------------------

From ``21743e0`` the flow's detailed route stops after iteration 16 (``DETAILED_ROUTE_END_ITERATION``) and
writes ``5_2_route.odb``, and the ECO then routes from that database to the
router's own end, whenever the routing stage's report lists a violation,
even with timing met. On this run iteration 16 ended with the one short,
about 4 hours 20 minutes after the start, so a run stopped later still
leaves a routed database to go on from. We tried the two paths of the
changed ECO on ``gcd``. Routed to iteration 0 only (32 violations) with a
relaxed clock, the ECO repaired nothing, routed on and ended with none::

   ECO before: router violations                      32
   [INFO FLW-0501] ECO repairs router violations
   [INFO FLW-0503] repair added 0 cells, removed 0 and resized 0
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Run again on its own clean result, it left the database unchanged. The
short on this design is a different matter. If the ECO's route circles it
as the routing stage did, the ECO will take as long as that stage's tail.

Not run yet
-----------

The router was in its 53rd iteration, of at most 64, when this record was
written. Its end, the ECO on this design, fill, extraction and the whole
sign-off run had not run, so this layout has no routed timing, DRC, LVS or
IR figure yet. The short to VDD would fail LVS if the router leaves it.

The whole detailed route, from the global route to the router's end, takes
longer than we can keep one run going on this machine (eight hours): over four hours to the sixteenth
iteration, and then up to 48 more iterations on the one short, some of them
taking most of an hour. The router writes no database until it ends, so
this run, stopped, leaves nothing to resume from. That is the reason for the
saved database above.
