Fifteenth pass: the layout of ``a11a848``
=========================================

This pass lays out both revisions of the RTL of ``a11a848``, which holds
``oldest`` while the head reads entries again after a host reset
(``25_replay_after_reset.rst``), with the flow of ``941f2b8``. That flow gives
the global router 80 congestion passes in place of 50, since the fourteenth
pass's base route was still converging when it stopped. Each run is
``make grt`` from a clean clone of ``a11a848`` at the flow's eight threads.

Floorplan check
---------------

The base's scan netlist fills 50.96% of the outline by the specification's
measure (23,883 um2 over 46,862 um2), and the final's 53.6% (25,102 um2).
``make check-floorplan`` holds every target on both.

Placement and tree stage
------------------------

SS corner, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base, fourteenth pass
     - Base, fifteenth pass
     - Final, fourteenth pass
     - Final, fifteenth pass
   * - Setup after placement repair
     - -111.3 ps (TNS -11.3 ns), from -432.6 ps
     - -87.9 ps (TNS -2.13 ns), from -391.2 ps
     - -192.3 ps (TNS -48.7 ns), from -499.3 ps
     - -201.4 ps (TNS -45.0 ns), from -545.2 ps
   * - Setup and hold after the tree stage
     - -37.5 ps (118 endpoints), +4.49 ps
     - -14.2 ps (23 endpoints, TNS -0.04 ns), +4.57 ps
     - -61.2 ps (901 endpoints), +3.82 ps
     - -83.6 ps (629 endpoints, TNS -15.9 ns), +3.85 ps
   * - Hold buffers
     - 1,146
     - 3,183
     - 3,438
     - 3,319
   * - ``core_clk`` registers, gated registers, clock slew
     - 539.2 to 584.8 ps, 546.9 to 595.3 ps, 59.6 ps
     - 576.7 to 628.3 ps, 543.5 to 629.6 ps, 61.1 ps
     - 557.9 to 605.4 ps, 555.2 to 611.9 ps, 59.6 ps
     - 542.4 to 596.3 ps, 551.8 to 602.8 ps, 59.2 ps

The base's tree repair ended with ten leaves over 60 ps after its third
round (8, 7 and 10 by round), and one gated register read 61.1 ps of clock
slew at SS.

Global route
------------

.. figure:: congestion_fifteenth_pass.png

   Base, gcells over capacity after 45 passes (``flow/congestion.py``):
   macros lilac, keep-out red, one track over yellow, two orange, three or
   more dark red.

The final's route converged after 15 passes in 22 minutes, with 2,850,700 um
of wire. The base's did not converge. The gcells over capacity after 5 to 45
passes were 523, 111, 86, 72, 53, 48, 49, 54 and 37, most of them horizontal
and one track over, at the west edge of the descriptor queue's first array,
beside the keep-out's west edge and at the north-west corner of the first
transition table's macro::

   comment: capacity:15 usage:17 overflow:2
   bbox = (106.5900, 186.3900) - (107.1600, 186.9600) on Layer -

We stopped it in pass 49, when the final's detailed route and a trial of
the tree stage (below) beside it had filled memory and 20 of the 24 GB of
swap. Its tree-stage database is kept for a restart of the global route.

The final's stage ended as follows (SS, global-route parasitics).

.. list-table::
   :header-rows: 1

   * - Final
     - Fourteenth pass
     - Fifteenth pass
   * - Before repair: setup, hold
     - -375.0 ps (4,177 endpoints), -77.3 ps (133 endpoints)
     - -438.1 ps (1,811 endpoints), -108.7 ps (1,009 endpoints)
   * - After repair: setup, hold
     - -200.2 ps (TNS -117.9 ns), -16.7 ps
     - -342.6 ps (TNS -103.4 ns), -8.0 ps
   * - ``core_clk`` registers, gated registers, clock slew at the end
     - 570.2 to 703.8 ps, 575.2 to 654.4 ps, 172.4 ps
     - 576.2 to 684.4 ps, 596.0 to 763.6 ps, 228.7 ps
   * - Stage time
     - 1 h 52 min
     - 1 h 45 min, peak 6.8 GB

Setup repair reached -122.5 ps, and hold repair (1,084 buffers) then cost
setup back to -342.6 ps. The hold misses and the late gated registers come
from a few clock leaves. On the global route 16 clock pins read over 80 ps
of slew, all on four leaf nets::

   clknet_3_6_0_u_predicates.predicate[9].constant_clock   pins 115.8 to 166.7 x 107.3 to 137.6 um, 228.7 ps
   clknet_3_0__leaf_u_config.trans_high_clock               pins 108.7 to 170.4 x 29.3 to 35.5 um, 166.1 ps
   clknet_3_6_0_u_predicates.predicate[3].constant_clock   pins 108.7 to 169.7 x 106.8 to 121.6 um, 147.1 ps
   clknet_3_6_0_u_predicates.predicate[8].constant_clock   pins 106.0 to 133.1 x 103.5 to 130.5 um, 120.4 ps

The three predicate leaves have sinks west and east of the keep-out (118.6
to 147.6 x 107.7 to 136.7 um), and the configuration leaf has sinks in the
channels either side of the first transition table's macro and the second
dictionary's. Placement parasitics draw their wires straight over the
obstacle, so the tree stage's slow-leaf split, which works at 60 ps on those
parasitics, does not see them. The router takes them round it. The
thirteenth pass's sign-off found its worst clock slew, 194 ps, at predicate
2's constant registers, on such a leaf.

Leaves split at their obstacle
------------------------------

The tree stage now splits each clock leaf whose sinks lie on both sides of
the keep-out or of a macro, across its span, at the obstacle's centre line,
in the same way as a slow leaf: a buffer driver moves to the centre of one
side and a copy drives the other, and a leaf under a clock gate gets a
buffer for each side. We ran the final's tree stage and global route again
with it, from the fifteenth pass's placement.

The trial split 26 leaves in its first round and none in its second, and
the slow-leaf rounds then found 7, 6 and 9 leaves over 60 ps, against 13, 8
and 12. Its tree stage ended at -105.4 ps of setup (660 endpoints) and
+4.13 ps of hold, with the registers at 542.4 to 596.3 ps and the gated
registers at 551.4 to 602.2 ps. Its global route converged after 15 passes
with 2,852,196 um of wire. Before the stage's repair it read:

.. list-table::
   :header-rows: 1

   * - Final, global route before repair (SS)
     - Fifteenth pass
     - Leaves split at their obstacle
   * - Setup
     - -438.1 ps (1,811 endpoints)
     - -362.0 ps (1,863 endpoints)
   * - Hold
     - -108.7 ps (1,009 endpoints)
     - -167.0 ps (3,184 endpoints)
   * - ``core_clk`` registers, gated registers, clock slew
     - 576.3 to 671.5 ps, 596.0 to 764.4 ps, 159.9 ps
     - 564.5 to 674.0 ps, 610.0 to 836.9 ps, 166.2 ps

The four leaves above were gone from the slow pins, but others around the
keep-out's corners took their place. The worst,
``clknet_3_5__leaf_u_predicates.predicate[11].constant_clock``, has 20 sinks
from 122.0 to 154.3 x 104.4 to 120.6 um, south and east of the keep-out's
south-east corner, which the split's test (sinks on both sides across the
obstacle's span) does not catch, and 19 of them read 148 to 166 ps. The
trial's gated registers spread wider. Its setup repair on the global route
ended at -202.6 ps, against -122.5 ps on the pass's own database, and its
hold repair was still at -40.3 ps after 4,290 iterations when we stopped
it. The trial is therefore not in the flow. Its change is kept as
``runs/clock_leaf_split.patch`` (on ``flow/clock_repair.tcl`` of
``a11a848``).

Detailed route of the final
---------------------------

.. figure:: routed_fifteenth_pass_final.png

   Final after its detailed route (``flow/picture.tcl`` on ``5_2_route.odb``):
   macros purple, flip-flops green, other cells blue, keep-out red, pins
   orange.

The final's detailed route ran from its global-route database at fourteen
threads and ended without a violation at iteration 16. It is the first
finished detailed route of the final revision::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2465037 um.
   [INFO DRT-0267] cpu time = 21:25:27, elapsed time = 02:07:23, memory = 5729.43 (MB), peak = 44535.90 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 10
     - 12
     - 16
   * - Violations
     - 130,044
     - 36,655
     - 32,820
     - 2,962
     - 750
     - 209
     - 70
     - 9
     - 1
     - 0

The trial above and, for the route's first 40 minutes, the base's global
route ran beside it, with up to 20 GB of swap in use. The flow's ECO and
sign-off started on the routed database right after it. The ECO's first
step extracts the routed wires and times them at both corners::

   ECO before: setup WNS slow (ps)                -431.1
   ECO before: setup TNS slow (ps)             -205091.7
   ECO before: hold WNS slow (ps)                    4.5
   ECO before: setup WNS fast (ps)                 -11.9
   ECO before: hold WNS fast (ps)                  -12.3
   ECO before: hold TNS fast (ps)                  -61.8
   ECO before: slew violations                       581
   ECO before: capacitance violations                  5

So the routed final misses setup by 431 ps at SS and hold by 12 ps at FF
before the ECO, as the thirteenth pass's base did (-413.5 ps and -28.0 ps).

What was not run
----------------

The ECO's repair and route, fill, the final report and sign-off of the
final had not ended when this record was written, so the timing after the
ECO is not recorded here. The base has no global route, and neither revision of this
RTL has a sign-off.
