Eighth pass global route, and hold repair that keeps setup
==========================================================

With the read gates back with the placer (``b26d5e8``), we ran the eighth
pass's global-route stage again from its tree database (clone of
``7367b88``, whose hook files match ``b26d5e8``), alone on the machine but
for the trial below, at eight threads.

The route
---------

The route ended without overflow after 18 passes in 51 minutes, where the
sixth pass needed 29, and with 2,789,306 um of wire::

   overflow tracks after 5, 10 and 15 passes: 991, 152, 4
   Total          9056651       4102612           45.30%             0 /  0 /  0

Before repair the hook reported::

   worst slack max -771.97
   worst slack min -134.60
   [INFO FLW-0410] hold endpoints 1955, setup endpoints 1279 on the global route before repair

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9499    562.3    645.9     83.5     51.4
   core_clk   gated       20312    592.1    797.9    205.8    231.7
   core_clk   macro          16    548.3    684.4    136.1     56.1

The registers spread over 83.5 ps against 60.8 ps at the tree stage and
125.6 ps on the seventh pass's route, and gated sinks still reach 797.9 ps
with 231.7 ps of clock slew. So the route converges faster on this
placement, but some clock nets are still taken round the congestion. The
route is saved before repair (``5_1_grt_route.odb`` and its segments), and
the stage's repair was still running when this record was written.

Hold repair that keeps setup
----------------------------

The final revision's global-route stage at ``3c56042`` had ended at setup
-216.6 ps (TNS -27.6 ns) after reading -87.4 ps after its setup repair. Its
hold repair runs with ``-allow_setup_violations``, as at the tree stage,
where on the ninth pass it cost 170 ps of setup (``13_ninth_pass.rst``). We
repeated the stage's repair on the final's saved route with hold repair
left to keep setup, followed by a second bounded setup repair, at eight
threads beside the route above (``rerepair.tcl``, outside the repository,
written to ``5_1_grt_rerepair.odb``):

.. list-table::
   :header-rows: 1

   * - Final revision's route, SS
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps), endpoints
   * - Before repair
     - -434.7
     - -454.0
     - -66.3, 941
   * - After slew and bounded setup repair
     - -110.0
     - -63.5
     - -66.2, 957
   * - After hold repair without ``-allow_setup_violations`` (598 buffers)
     - -110.0
     - -64.2
     - +5.0, 0
   * - After a second bounded setup repair
     - -97.6
     - -48.4
     - -5.4, 4
   * - After legalization and the incremental route
     - -117.6
     - -47.5
     - -22.0, 26
   * - The stage as committed, at its end
     - -216.6
     - -27.6
     - -20.6, not read

Hold repair that may not cost setup met hold on this route with 598
buffers and left setup as it was. The committed stage lost 129 ps between
its setup repair and its end, and in this trial legalization and the
incremental route account for 20 ps, so most of that loss came from hold
repair that was allowed to cost setup. The worst setup slack ends
100 ps better, but the total is worse, because this trial's slew and setup
repair ended at -110.0 ps where the stage's had reached -87.4 ps with the
same commands. Legalization and the incremental route then cost 20 ps of
setup and brought back 22 ps of hold on 26 endpoints. Neither version is ready for detailed routing.
From ``845aeaa`` the tree stage and the global-route stage repair hold first
without cost to setup and let only the misses that remain cost setup.

The tenth pass ran the tree stage with that change (``make signoff`` from a
clone of ``35ff282``, placement copied from the eighth pass, eight
threads). The trees came out as the eighth pass's, and the first hold
repair met hold alone, so the second did not run::

   [INFO FLW-0406] hold endpoints 3948, setup endpoints 726 before repair
   [INFO RSZ-0032] Inserted 394 hold buffers.
   worst slack max 0.07
   worst slack min 3.82
   [INFO FLW-0407] hold endpoints 0, setup endpoints 0 after repair

.. list-table::
   :header-rows: 1

   * - Tree stage after repair, SS
     - Eighth pass (hold may cost setup)
     - Tenth pass (``845aeaa``)
   * - Setup WNS (endpoints)
     - -46.2 ps (10)
     - +0.07 ps (0)
   * - Hold WNS (endpoints)
     - +3.8 ps (0)
     - +3.8 ps (0)
   * - Hold buffers
     - 4,498
     - 394
   * - Stage time
     - 29 minutes
     - 23 minutes

So more than 4,000 of the eighth pass's hold buffers served endpoints that
hold repair could have met without them. The eighth pass's repair on the
route was stopped in its setup repair, after slew repair (33 minutes, 2,162
buffers), to leave the machine to the tenth pass.

The tenth pass's global route ended without overflow after 17 passes (1,017,
174 and 7 tracks after 5, 10 and 15) in 42 minutes, with 2,781,053 um of
wire. Before repair::

   worst slack max -631.26
   worst slack min -91.79
   [INFO FLW-0410] hold endpoints 1356, setup endpoints 1542 on the global route before repair

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9499    575.1    740.4    165.2     69.8
   core_clk   gated       20312    604.9    776.6    171.7    157.8
   core_clk   macro          16    548.8    694.8    146.0     56.1

Hold starts from fewer and smaller misses than on the eighth pass's route
(-91.8 ps on 1,356 endpoints against -134.6 ps on 1,955), because its tree
carries 4,100 fewer hold buffers. Its registers spread wider, 165.2 ps, so
the clock detours round bank 0 are still there.

The session that ran ``make signoff`` ended during the stage's setup repair,
after the route had been saved. We ran the rest of the hook on the saved
route and its segments, at eight threads alone on the machine, with the
hook's own lines from its first parasitics estimate on
(``5_1_grt_resume.log``), and wrote ``5_1_grt.odb`` and its SDC as the stage
does. The hook files were those of ``b5b7433``::

   [INFO RSZ-0038] Inserted 2156 buffers in 1122 nets.
   Took 1029 seconds: repair_design -verbose -cap_margin 20 -slew_margin 20
       final |      19 |    1617 |       56 |      1 |    50 |    +0.0% |  -82.428 |    -2649.4 |     -770.9 |     56 | u_automata.row\[497\]$_DFF_P_/D
   Took 1035 seconds: repair_timing ... -setup -repair_tns 10 -max_passes 10 -verbose
   [INFO RSZ-0046] Found 2191 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1092 hold buffers.
   Took 1408 seconds: repair_timing ... -hold -verbose
   tns max -3678.63
   worst slack max -83.05
   worst slack min -50.04

.. list-table::
   :header-rows: 1

   * - Tenth pass's route, SS
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - Before repair
     - -631.3
     - not read
     - -91.8 (1,356 endpoints)
   * - After slew and bounded setup repair
     - -82.4 (56 endpoints)
     - -0.8 at the endpoints
     - not read
   * - After hold repair without ``-allow_setup_violations``
     - not read
     - not read
     - +5.0
   * - After legalization and the incremental route
     - -83.1
     - -3.7
     - -50.0

The first hold repair met hold alone, so the one that may cost setup did not
run. Legalization and the incremental route brought back a hold miss of
-50.0 ps. The stage reports the worst slack only, so the number of those
endpoints is not known at this stage. The registers then spread over
148.2 ps (571.8 to 720.0 ps).

With the worst setup slack at -83 ps and a total of -3.7 ns, against
-117.6 ps and -47.5 ns in the final's trial above, we took this route to
detailed routing. The flow's scripted ECO after detailed routing repairs
setup and hold on extracted parasitics, and on this kit setup has come out
better after detailed routing than on the global route.

What is open
------------

The clock detours round bank 0 remain the cause of the setup and hold that
repair has to recover on the route. The tenth pass's detailed route and
everything after it are still to run. The hold miss that the incremental
route brings back is not traced to its endpoints.
