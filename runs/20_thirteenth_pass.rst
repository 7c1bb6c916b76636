Thirteenth pass: room in the north channels, on the RTL of ``a540d43``
======================================================================

On the twelfth pass (``19_twelfth_pass.rst``) the channels between the
record-buffer macros on the north edge were full after global placement.
Hold repair at the tree stage then put the delay cells of the SRAM stage
registers across a macro from them, which the base's global-route stage paid
for with -1,880 ps, and the final's legalization failed. This pass gives those
channels room at global placement and lays out both revisions of the RTL of
``a540d43``, which holds the mends of ``f41f659`` (the packer's count of
record ends and the resume candidate after a rewind) and the three resume
candidates of ``d4a0d83``. A first run of both revisions on ``f41f659``, before
the resume candidates, tried the flow change, and we report it as the trial.

The change
----------

``1fa0033`` puts a partial placement blockage at 50% density over each of the
four north channels, the gaps of at most 12 um between neighbouring
record-buffer macros, before global placement (``flow/queue_array.tcl``), and
removes the blockages after it (``flow/post_global_place.tcl``). Detailed
placement takes a partial blockage as a full one, so with the blockages left
in place it could not place the 610 cells that global placement had left in
the channels (twelfth pass). With them removed, detailed placement passed on
both revisions and both netlists::

   [INFO FLW-0307] 4 north channels kept at half density
   [INFO FLW-0305] 10752 queue array cells released after global placement
   [INFO FLW-0308] 4 partial blockages removed after global placement

The base's scan netlist fills 50.9% of the outline by the specification's
measure at global placement (23,845 um2 over 46,862 um2), under the
floorplan check's 51.0%, and the final's 53.5%. ``make check-floorplan``
holds every target on both.

Placement and tree stage
------------------------

Each column is ``make cts`` from a clean clone (SS, placement parasitics).
The twelfth pass ran its tree stage on the eleventh pass's placement.

.. list-table::
   :header-rows: 1

   * - Base
     - Twelfth pass (``8bacd49``)
     - Trial (``f41f659``)
     - Thirteenth pass (``a540d43``)
   * - Setup after placement repair
     - -50.8 ps
     - -24.4 ps (TNS -0.17 ns), from -342.0 ps
     - -71.4 ps (TNS -0.61 ns), from -376.8 ps
   * - Hold endpoints before hold repair, worst
     - 2,566, -95.0 ps
     - 2,302, -91.0 ps
     - 2,598, -92.3 ps
   * - Hold buffers
     - 3,289
     - 2,737
     - 2,826
   * - Hold cells on SRAM stage registers, across a macro from them
     - 946, 76
     - 430, 4
     - 541, 21
   * - Setup and hold after the tree stage
     - +0.34 ps, +4.78 ps
     - -23.7 ps (10 endpoints), +3.09 ps
     - -46.9 ps (21 endpoints, TNS -0.53 ns), +4.79 ps
   * - ``core_clk`` registers, gated registers, clock slew
     - 546.6 to 600.2 ps, 544.6 to 601.9 ps, 57.6 ps
     - 568.7 to 631.5 ps, 587.3 to 631.5 ps, 58.7 ps
     - 540.5 to 602.1 ps, 552.1 to 602.9 ps, 57.7 ps

.. list-table::
   :header-rows: 1

   * - Final
     - Twelfth pass (``8bacd49``)
     - Trial (``f41f659``)
     - Thirteenth pass (``a540d43``)
   * - Setup after placement repair
     - -155.8 ps
     - -172.7 ps (TNS -27.8 ns), from -412.0 ps
     - -67.7 ps (TNS -16.7 ns), from -508.8 ps
   * - Hold endpoints before hold repair, worst
     - not read
     - 2,653, -91.2 ps
     - 2,119, -103.1 ps
   * - Hold buffers
     - 3,173, then legalization failed (DPL-0036) and was repeated in a 100 um window
     - 2,937, legalized in the default window
     - 2,764, legalized in the default window
   * - Hold cells on SRAM stage registers, across a macro from them
     - 845, 85
     - not read
     - 320, 5
   * - Setup and hold after the tree stage
     - -237.3 ps (974 endpoints), +0.73 ps
     - -73.0 ps (625 endpoints, TNS -14.7 ns), +0.91 ps
     - -68.5 ps (153 endpoints, TNS -1.58 ns), +1.49 ps
   * - ``core_clk`` registers, gated registers, clock slew
     - not read
     - 545.3 to 594.5 ps, 562.9 to 607.0 ps, 59.2 ps
     - 616.2 to 663.2 ps, 571.5 to 665.6 ps, 60.2 ps

We counted the hold cells that end on an SRAM stage register's output path
(up to four cells deep) and those among them for which a macro lies between
cell and register, so that their net has to go round it. That count fell
from 76 to 21 on the base (4 on the trial) and from 85 to 5 on the final,
and none of the base's cells stands more than 30 um from its register. The
final needed no wider legalization.

The base's setup after the tree stage is worse than on the twelfth pass,
because its placement ended at -71.4 ps where the twelfth pass began from
the eleventh pass's -50.8 ps. Before placement repair the worst path ended
at the descriptor queue's read selects (``u_recbuf.fetch_select``), and after
it at the packer's ``beats_ahead``. The final's slow-leaf split found more leaves each round
(14, 19 and 32) and stopped at its three rounds with one clock pin at 60.2 ps,
as it did at ``3c56042``.

The picture shows the base after the tree stage (``flow/picture.py``; macros
purple, flip-flops green, other cells blue, keep-out red, pins orange). The
thin columns of cells between the north macros are the SRAM stage registers
with their hold cells beside them:

.. image:: tree_thirteenth_pass.png

``make check-scan`` passes on the base's tree-stage database (30,483 scan
flops in 12 chains, every bit out as shifted in)::

   PASS  trace_flops    30483 of 30483 scan flops on the 12 chains
   scan_bench: all 12 chains shifted over 5522 edges
   check_scan: PASS on build/base/results/asap7/jpf/base/4_cts.odb

Global route
------------

Every global route of this pass ended without overflow, and sooner than
the twelfth pass's (32 passes and 85 minutes on the base, and the final's
still 8 tracks over after 40). Tracks over capacity after each fifth pass
(sum over the congestion report's gcells):

.. list-table::
   :header-rows: 1

   * - Passes
     - 5
     - 10
     - 15
     - 20
     - Ended without overflow
   * - Base, twelfth pass
     - 603
     - 150
     - 135
     - 68
     - after 32 passes, 85 minutes
   * - Base, trial
     - 597
     - 139
     - 89
     - 26
     - after 24 passes, 57 minutes
   * - Base, thirteenth pass
     - 685
     - 97
     - 11
     - none
     - after 18 passes, 33 minutes
   * - Final, twelfth pass
     - 3,621
     - 657
     - 136
     - 367
     - still 8 tracks over after 40 passes
   * - Final, trial
     - 868
     - 137
     - 29
     - 3
     - after 23 passes, 56 minutes
   * - Final, thirteenth pass
     - 542
     - 46
     - 1
     - none
     - after 16 passes, 30 minutes

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1281043        809714           63.21%             0 /  0 /  0
   M4             1411839        821772           58.21%             0 /  0 /  0
   Total          9055619       4179904           46.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2832323 um
   [INFO GRT-0303] Global routing runtime = 00:32:31

The base's global route has 2,832,323 um of wire and the final's 2,866,409 um.
Before the stage's repair, timing on the global route (SS for setup, FF for
hold) reads:

.. list-table::
   :header-rows: 1

   * - Before repair
     - Base, twelfth pass
     - Base, thirteenth pass
     - Final, thirteenth pass
   * - Setup, failing endpoints
     - -543.3 ps, 2,855
     - -416.6 ps, 1,572
     - -510.8 ps, 4,082
   * - Hold, failing endpoints
     - -67.7 ps, 1,508
     - -63.5 ps, 2,189
     - -66.9 ps, 835
   * - ``core_clk`` registers, gated registers
     - 627.1 to 688.5 ps, 623.6 to 775.7 ps
     - 555.0 to 639.4 ps, 585.8 to 707.2 ps
     - 637.8 to 796.3 ps, 638.1 to 788.5 ps
   * - Clock slew at the gated registers
     - 177.5 ps
     - 183.0 ps
     - 253.4 ps

The routed clock nets are again slower than the tree stage's estimate. On
the trial's base we traced its worst hold path, from ``u_events.group[918]``
into the SRAM stage register of bank 1's bit 33 (-104.4 ps at FF). The
register's clock comes through bank 1's stage gate and three buffers of its
own tree, and the last of them drives nine registers down the channel
between banks 0 and 1 over a net that reads 29.3 fF, 61 ps of wire delay and
184.5 ps of slew at FF. So the capture clock arrives 181 ps after the
launch clock::

   9   29.3    7.7   15.3  453.1 ^ clkbuf_4_10__f_u_recbuf.bank[1].u_sram.stage_clock/Y (BUFx12f_ASAP7_75t_L)
                 184.5   61.3  514.4 ^ u_recbuf.bank[1].u_sram.stage_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -104.4   slack (VIOLATED)

The stage's repair on the trial's base
--------------------------------------

The trial's base ran the whole global-route stage (``flow/route_repair.tcl``)
in 2 hours 48 minutes, 96 minutes of it repair. Design repair buffered 1,194
nets for slew and capacitance (2,242 buffers, 49 minutes), setup repair
brought the worst slack to -48.8 ps (356 endpoints), and the hold repair that
keeps setup met hold with 3 buffers. Legalization then moved no cell more
than 28.7 um. After
the incremental global route the stage ended at setup -237.2 ps (TNS
-22.5 ns, 525 endpoints) and hold -17.1 ps, against -1,880.1 ps and -70.7 ps
on the twelfth pass::

   [INFO RSZ-0038] Inserted 2242 buffers in 1194 nets.
       final |      14 |    1996 |      116 |      0 |    98 |    +0.0% |  -48.804 |    -5746.4 |    -5325.5 |    356 | u_pack.beats_ahead\[0\]$_SDFFE_PP1P_/D
   max displacement           28.7 u
   tns max -22534.33
   wns max -237.17
   worst slack min -17.11
   core_clk   register     9610    596.8    686.9     90.2    128.4
   core_clk   gated       20352    604.4    763.1    158.7    187.7

The worst paths now run through the descriptor queue's read multiplexers,
from the one-hot read selects (``u_recbuf.fetch_select``) to ``read_span``
and ``read_match`` (-237.2 to -161.3 ps), and into two dictionary SRAMs'
``wd_in[53]``. On the worst one the launching register's clock arrives at
626.8 ps and the capturing register's at 540.6 ps, so 86 ps of the miss is
skew that the routed clock nets added. The register tree spreads over
90.2 ps on the global route against 62.8 ps at the tree stage, and the
gated registers reach 763.1 ps with up to 187.7 ps of clock slew::

                      626.8  626.8   clock network delay (propagated)
     4   14.1   83.0  352.1 1248.5 v _236063_/Y (BUFx2_ASAP7_75t_SL)
                      540.6 1483.6   clock network delay (propagated)
                            -237.2   slack (VIOLATED)

So with room in the channels the hold cells across a macro, which ruined
the twelfth pass's stage, are almost gone, and what is left is the gap between the tree
stage's clock estimate and the routed clock nets, at the slot rows and at
the SRAM stage trees in the north channels. We did not start detailed
routing on it.

We thought first of routing the clock nets on the upper layers, but the
platform already keeps them on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), which
the database confirms (``getMinLayerForClock`` reads 4). So the slow leaf
nets are long rather than resistive.

We then read the route of the trial's slow leaf net. Its buffer stands at
x 67 um, in the channel between banks 2 and 3, and its nine registers at
x 89 to 92 um, east of bank 3, so the net runs down to y 133 um under the
macro row and back up. Those are bank 1's stage registers, whose macro pins
are at x 27.9 um, about 60 um away across banks 2 and 3. At half density the
channels no longer held all the stage registers of the two banks that face
them, and global placement put the rest beyond the next macro. Counted on
the tree-stage databases, 440 of the base's 1,088 SRAM stage registers stand
more than 15 um in x from their macro's pin edge, against 138 on the twelfth
pass, and 378 on the final. 86 clock nets of the base reach sinks across a
macro from their driver (540 sinks), most of them leaves of the SRAM stage
trees (11 to 15 sinks each), which clock tree synthesis clusters without
regard to the macros::

   clock nets 4163, with sinks across a macro from their driver 86, such sinks 540
     {clknet_4_13__leaf_u_recbuf.bank\[1\].u_sram.stage_clock} 15
     {clknet_4_10__leaf_u_recbuf.bank\[0\].u_sram.stage_clock} 14

So the blockage kept other cells out of the channels but also pushed out
the stage registers that belong there. The next pass needs the stage
registers held beside their macro's pins and only the other cells kept
back, and the tree stage needs to keep a leaf's sinks on one side of a
macro.

The trial's final ended the same stage at setup -393.5 ps (TNS -132.4 ns)
and hold -44.1 ps, with its gated registers at up to 804.3 ps and 346.0 ps of
clock slew.

The thirteenth pass's own global-route stage, on ``a540d43``, ended the
same way on both revisions. Setup repair reached -58.5 ps on the base and
-94.5 ps on the final, hold repair met hold, and after legalization and the
incremental route both ended near -285 ps, with the register tree spread
wider than before the repair::

   base   tns max -53874.52   wns max -286.19   worst slack min -25.30
   base   core_clk   register     9554    555.2    677.6    122.4     63.1
   final  tns max -83662.27   wns max -283.86   worst slack min -35.76
   final  core_clk   register     9941    637.8    796.3    158.5     54.1

.. list-table::
   :header-rows: 1

   * - Global-route stage, end
     - Base, twelfth pass
     - Base, trial
     - Base, thirteenth pass
     - Final, trial
     - Final, thirteenth pass
   * - Setup, TNS
     - -1,880.1 ps, -56.3 ns
     - -237.2 ps, -22.5 ns
     - -286.2 ps, -53.9 ns
     - -393.5 ps, -132.4 ns
     - -283.9 ps, -83.7 ns
   * - Hold
     - -70.7 ps
     - -17.1 ps
     - -25.3 ps
     - -44.1 ps
     - -35.8 ps
   * - Stage time
     - about 3.5 h
     - 2 h 48 min
     - 2 h 18 min
     - 3 h 38 min
     - 2 h 12 min


What failed or was not run
--------------------------

Detailed routing, the ECO, fill and sign-off of either revision did not run
in this pass, so neither revision of ``a540d43`` has a sign-off verdict. The
thirteenth pass's global-route stages ended far from met, so we did not
start detailed routing on them. We did not read the worst paths of the
thirteenth pass's databases or of the final trial's. The hold cells across a macro were counted only up to four
cells from the register, and the counting scripts (hold cells, stage
registers and clock sinks across a macro) are diagnostics outside the
repository.
