Runs
====

One row per run. WNS and TNS are setup figures at the slow corner for
``core_clk`` (``host_clk`` in brackets). A dash means that the stage did not
give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis, 16 predicates (``01_first_synthesis.rst``)
     - ``e9ec209``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,586 with macros
   * - First synthesis, 12 predicates (``01_first_synthesis.rst``)
     - ``e9ec209``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 37,261 with macros
   * - Plan outline (``02_global_placement.rst``)
     - ``fc416fe``, flow ``db1f3d8``
     - floorplan, then GPL-0301
     - -351 (floorplan estimate)
     - -53
     - -
     - -
     - -
     - core 41,494
   * - Sized outline (``02_global_placement.rst``)
     - ``fc416fe``, flow ``db1f3d8``
     - global placement
     - -658 (+158)
     - -128.6 (0)
     - not run
     - 0.099 placement overflow, congestion estimate 1.10
     - -
     - core 65,848, cells 20,981 after placement
   * - Retimed RTL, timing-driven global placement (``03_rtl_retiming.rst``)
     - ``b6d8fe8``
     - stopped after 55 minutes in the first virtual repair
     - -107 (floorplan estimate)
     - -61.9
     - -
     - -
     - -
     - 160,116 cells after synthesis
   * - Retimed RTL, old outline (``03_rtl_retiming.rst``)
     - ``b6d8fe8``
     - global placement without timing, resize
     - -392 (+174)
     - -180.0
     - -10 ps (SS, ideal clocks)
     - congestion estimate 1.14
     - -
     - core 65,848
   * - Retimed RTL, new outline (``03_rtl_retiming.rst``)
     - ``b6d8fe8``, flow ``5853107``
     - global placement without timing, resize, detailed placement
     - -278 (+125)
     - -171.4
     - -10 ps (SS, ideal clocks)
     - -
     - -
     - core 71,391, utilization 50.0% (61.7% sign-off)
   * - First pass towards GDS, resize and detailed placement (``04_first_full_pass.rst``)
     - ``c4e10b3``, flow ``7b028fb``
     - detailed placement
     - -594 (ideal clocks)
     - -119.7
     - -15 ps (FF, ideal clocks)
     - -
     - -
     - 39,185 cells and macros
   * - First pass, clock trees and hold repair (``04_first_full_pass.rst``)
     - ``c4e10b3``, flow ``7b028fb``
     - clock trees
     - -662
     - -334.0
     - -131 ps, TNS -130 ns (FF, at the repair's bound)
     - -
     - -
     - 4,456 hold buffers added
   * - First pass, global routing (``04_first_full_pass.rst``)
     - ``c4e10b3``, flow ``7b028fb``
     - global routing, ten passes; stopped in the third attempt
     - -
     - -
     - -
     - 16 tracks (3 gcells)
     - not run
     - -
   * - Second pass, clock trees on the retimed base (``06_second_full_pass.rst``)
     - ``b6d8fe8``, flow ``5853107``
     - clock trees and hold repair
     - -310 (func, propagated)
     - -360
     - -103 ps (func, SS) after 5,261 hold buffers (bound)
     - -
     - -
     - -
   * - Second pass, global routing on the retimed base (``06_second_full_pass.rst``)
     - ``b6d8fe8``, flow ``5853107``
     - global routing; stopped twice, after 70 and 120 minutes
     - -
     - -
     - -
     - 4,709 gcells after 15 passes, then rounds dropping clock rules
     - not run
     - -
   * - Second retiming round (``05_second_retiming.rst``)
     - ``550794f``, flow ``5853107``
     - global placement without timing, resize, detailed placement
     - -241
     - -50.5
     - not read
     - -
     - -
     - 41,500 cells and macros, 159,924 cells after synthesis
   * - Second pass, clock trees on the second round (``06_second_full_pass.rst``)
     - ``550794f``, flow ``5853107``
     - clock trees and hold repair
     - -298 (func, propagated)
     - -75.0
     - -110 ps (func, SS) after 5,272 hold buffers (bound)
     - -
     - -
     - -
   * - Second pass, routing of the second round (``06_second_full_pass.rst``)
     - ``550794f``, flow ``5853107``
     - global routing with overflow; detailed routing out of memory at 70% of its first pass
     - -
     - -
     - -
     - 1,289 tracks in 808 gcells after three passes
     - 46,464 at 70% of the first pass
     - -
   * - Third pass, placement (``07_third_full_pass.rst``)
     - ``6932ba5`` (RTL ``80c1d2c``)
     - synthesis, global and detailed placement
     - -200 (met)
     - -52.5 (0)
     - not read
     - 8 tracks without clock trees
     - -
     - 41,282 cells and macros, 155,339 cells after synthesis
   * - Third pass, clock trees and global routing (``07_third_full_pass.rst``)
     - ``6932ba5`` (RTL ``80c1d2c``)
     - clock trees, hold repair, global routing with overflow
     - -
     - -
     - -114 ps after 5,170 hold buffers (bound), flow constraints
     - 1,323 tracks in 650 gcells after eight passes
     - -
     - -
   * - Third pass, detailed routing and GDS (``07_third_full_pass.rst``)
     - ``6932ba5`` (RTL ``80c1d2c``)
     - detailed routing (two iterations), fill, GDS
     - -
     - -
     - -
     - -
     - 44,670 after iteration 1 (router)
     - -
   * - Density caps beside the keep-out (``07_third_full_pass.rst``)
     - ``6932ba5`` with the caps
     - placement and global routing without clock trees
     - -209 (met)
     - -12.8 (0)
     - not read
     - 153 tracks in 142 gcells
     - -
     - 166,979 instances after detailed placement
   * - Third pass, whole sign-off (``07_third_full_pass.rst``)
     - ``6932ba5``, crossings listing ``65f7c1c``
     - every check, in four runs
     - -574 (func, SS, extracted)
     - -1,072.8
     - -128 ps (every corner)
     - -
     - 3,271 non-stock markers (sampled), 1,720 LVS shorts
     - 73,766 die
   * - Fourth pass, placement with setup repair (``08_fourth_pass.rst``)
     - ``a63c0ab`` (netlist of ``80c1d2c``)
     - detailed placement and setup repair
     - -2.2 (from -185.5 before repair)
     - -0.006 (from -46.4)
     - not read
     - -
     - -
     - 45,207 um2 design area, 63% as the stage counts it
   * - Fourth pass, balanced tree, scan by location (``08_fourth_pass.rst``)
     - ``b935f93``
     - clock trees, balance, setup and hold repair, global routing stopped after five passes
     - met (+0.03)
     - 0
     - -54 ps after 17,420 hold buffers (guard), 3,340 endpoints left
     - 3,084 tracks in 2,672 gcells after five passes
     - -
     - -
   * - Fourth pass, whole chains reordered by leaf (``08_fourth_pass.rst``)
     - ``df729a0``
     - as above
     - -0.26
     - -0.0003
     - +4.1 ps after 8,084 hold buffers, repair ended
     - 11,316 tracks in 8,098 gcells after five passes
     - -
     - -
   * - Fourth pass, 16 um record-buffer channels (``08_fourth_pass.rst``)
     - ``df729a0`` with ``north_channel`` 16
     - floorplan to global routing, stopped after five passes
     - not read
     - -
     - not read
     - 6,893 tracks in 4,624 gcells after five passes
     - -
     - -
   * - Fourth pass, chains reordered in windows of 64 (``08_fourth_pass.rst``)
     - ``6b07268``
     - clock trees to global routing
     - met (0)
     - 0
     - -54 ps after 11,369 hold buffers, 2,018 endpoints left
     - see the record
     - -
     - -
   * - Fifth pass, first try: queue arrays, long clock wires buffered (``09_fifth_pass.rst``)
     - ``0fc4bb3``, clock hook ``bf1e1ad``, RTL ``0fc4bb3``
     - ``make signoff`` from a clone, stopped in global routing after five passes
     - -4.4 at placement (from -169.4), -100.6 after the tree stage's hold repair
     - -0.046 at placement, -2.2 after the tree stage
     - +4.0 ps after 4,484 hold buffers, repair ended
     - 3,141 tracks in 2,115 gcells after five passes
     - -
     - -
   * - Fifth pass, second try: gates in the queue rows, slow leaves split (``09_fifth_pass.rst``)
     - ``d95f2a3``, clock hook ``8f24184``, RTL ``0fc4bb3``
     - ``make signoff`` from a clone, global routing still running at the time of the record
     - -6.7 at placement (from -153.4), -207.3 after the tree stage's hold repair
     - -0.056 at placement, -3.5 after the tree stage
     - +4.6 ps after 3,724 hold buffers, repair ended
     - 1,199 tracks after five passes, 671 after ten, 325 after fifteen, 641 after twenty
     - -
     - -
   * - Sixth pass: bank 1 in the corner, one clock buffer per queue row (``10_sixth_pass.rst``)
     - ``70b185d``, RTL ``0fc4bb3``
     - ``make signoff`` from a clone, in the repair after global routing at the time of the record
     - -3.1 at placement (from -264.0), -0.3 after the tree stage's hold repair
     - -0.009 at placement, -0.0003 after the tree stage
     - +4.6 ps after 4,357 hold buffers, repair ended
     - none after 29 passes (1,118 after five, 191 after ten, 53 after fifteen, 11 after twenty)
     - -
     - -
   * - Three-read packer, RTL ``9491733`` (``10_sixth_pass.rst``)
     - ``806bd81``
     - synthesis to detailed placement, repair stopped; CI's floorplan check failed on utilization, reverted
     - -231.5 while repairing (from -437.6)
     - -165.4 while repairing
     - not read
     - -
     - -
     - 25,167 of scan netlist cells, 53.7% by the specification
   * - Seventh pass: the global route's own timing (``11_seventh_pass.rst``)
     - hook ``4bec7c9`` on the sixth pass's tree database, RTL ``0fc4bb3``
     - global routing and its repair, from a clone; detailed placement after repair stopped with DPL-0033 on 146 upsized flops of bank 0's FIRM array
     - -758.2 on the global route before repair; -53.4 after slew and bounded setup repair
     - -7.0 after that repair (endpoint sum)
     - -166.0 ps on 5,869 endpoints before repair; +5.0 ps after hold repair on the route, repair ended
     - none after 29 passes, as the sixth pass
     - -
     - -
   * - Seventh pass, clock nets on every layer (``11_seventh_pass.rst``)
     - as above, with ``set_routing_layers -clock M2-M7``, not committed
     - global routing, stopped before repair
     - -714.2 on the global route before repair
     - -
     - -187.2 ps on 6,756 endpoints before repair
     - none after 22 passes
     - -
     - -
   * - Final revision, two-lookup rows (``specification, Final revision``)
     - ``adda468`` (placement), ``3c56042`` (tree stage), RTL patch ``b30e7c6``
     - ``make place cts VARIANT=final`` from a clone, then global routing
     - -45.0 at placement (from -297.3), -39.2 after the tree stage's hold repair, -434.7 on the global route before repair
     - -5.7 at placement
     - +3.8 ps after 4,415 hold buffers, repair ended; -66.3 ps on 941 endpoints on the global route before repair
     - none after 17 passes (771 after five, 117 after ten, 2 after fifteen); after repair, legalization and the incremental route setup -216.6 ps, hold -20.6 ps
     - -
     - 53.2% by the specification
   * - Eighth pass: the current flow from global placement (``12_eighth_pass.rst``)
     - ``7367b88``, RTL ``0fc4bb3``
     - ``make signoff`` from a clone, synthesis and floorplan copied from the sixth pass; global routing stopped by the kernel's out-of-memory killer in its twelfth overflow pass, beside the final's detailed route
     - -4.0 at placement (from -265.0), -46.2 after the tree stage's hold repair (10 endpoints)
     - -0.007 at placement
     - +3.8 ps after 4,498 hold buffers, repair ended
     - 991 tracks after five passes, 774 of them horizontal over bank 0
     - -
     - 50.7% by the specification at global placement
   * - Final revision, detailed routing (``12_eighth_pass.rst``)
     - ``3c56042``, the final's ``5_1_grt.odb`` above
     - detailed routing at eight threads with jemalloc, stopped by the out-of-memory killer at 46.4 GB in its first iteration after 71 minutes
     - -
     - -
     - -
     - -
     - 54,404 router violations at 70% of the first iteration
     - -
   * - Read gates under their slots, quick route on the globally placed base (``12_eighth_pass.rst``)
     - ``b3241b9`` against ``7367b88``, same synthesis and floorplan
     - global placement, then five overflow passes with congestion allowed, four threads
     - -
     - -
     - -
     - 215 tracks after five passes, from 517 with the gates left to the placer; bank 0 horizontal 128 from 419
     - -
     - wirelength 2,390,988 um from 2,533,359 um
   * - Ninth pass: read gates under their slots (``13_ninth_pass.rst``)
     - ``ba06cf7`` (global placement at ``b3241b9``, four threads), RTL ``0fc4bb3``
     - ``make signoff`` from a clone; global routing stopped after 20 passes without converging, change reverted in ``b26d5e8``
     - -1.3 at placement (from -204.9), -170.7 after the tree stage's hold repair (26 endpoints)
     - -0.009 at placement
     - +4.6 ps after 4,988 hold buffers, repair ended
     - 2,026 tracks after five passes, 643 after ten, 416 after fifteen, 455 after twenty
     - -
     - -
   * - Final revision with read gates under their slots (``13_ninth_pass.rst``)
     - ``ba06cf7``, RTL patch ``b30e7c6``, synthesis and floorplan from the run at ``adda468``
     - ``make cts VARIANT=final`` from a clone, then global routing, stopped after 18 passes
     - -29.8 at placement (from -278.2), -57.4 after the tree stage's hold repair (300 endpoints)
     - -1.05 at placement
     - +4.4 ps after 4,536 hold buffers, repair ended
     - 1,357 tracks after five passes, 479 after ten, 268 after fifteen
     - -
     - -
   * - Read multiplexer under its slots and a blockage over each array (``13_ninth_pass.rst``)
     - branch commits ``9a33314`` and ``cfa0e01``, not on main
     - global placement and placement at four threads, tree stage stopped
     - -3.2 at placement (from -233.7)
     - -0.011 at placement
     - -
     - quick route on the placed database: 3,483 tracks after five passes, against 524 on the eighth pass's
     - -
     - 60% of the array's box at global placement
   * - Eighth pass, global route again (``14_global_route_repair.rst``)
     - ``7367b88`` (hook files as ``b26d5e8``), the eighth pass's tree database
     - global routing ended without overflow; repair stopped after slew repair (2,162 buffers), in favour of the tenth pass
     - -772.0 on the global route before repair
     - -
     - -134.6 ps on 1,955 endpoints before repair
     - none after 18 passes (991 after five, 152 after ten, 4 after fifteen)
     - -
     - 2,789,306 um of wire
   * - Final revision, hold repair that keeps setup (``14_global_route_repair.rst``)
     - the final's saved route at ``3c56042``, repair script outside the repository
     - repair on the saved route, legalization and incremental route
     - -117.6 after the incremental route (from -434.7 before repair)
     - -47.5
     - -22.0 ps on 26 endpoints after the incremental route, +5.0 ps after hold repair
     - none, as routed
     - -
     - -
   * - Tenth pass: hold repair that keeps setup (``14_global_route_repair.rst``)
     - ``35ff282`` (``845aeaa``), placement copied from the eighth pass
     - ``make signoff`` from a clone; the global-route stage's repair ended on the saved route (``5_1_grt_resume.log``)
     - -4.0 at placement, +0.07 after the tree stage's repair, -631.3 on the global route before repair, -83.1 at the stage's end
     - 0 after the tree stage; -3.7 at the global-route stage's end
     - +3.8 ps after 394 hold buffers, repair ended; -91.8 ps on 1,356 endpoints on the global route before repair, +5.0 after 1,092 hold buffers, -50.0 after legalization and the incremental route
     - none after 17 passes (1,017 after five, 174 after ten, 7 after fifteen)
     - -
     - -
   * - Tenth pass, detailed route at six threads (``15_tenth_pass_detailed_route.rst``)
     - clone of ``35ff282`` with ``b366b70``'s flow files, from the tenth pass's ``5_1_grt.odb``
     - first iteration of detailed routing (107 minutes, 45.2 GB and up to 10 GB of swap), then stopped for a run at twelve threads
     - -83.1 at the global-route stage's end
     - -3.7 at the global-route stage's end
     - -50.0 ps at the global-route stage's end
     - none
     - 180,748 router violations after the first iteration; at twelve threads the same, then 61,890 after the second and 55,773 after the third
     - -
   * - Final revision on the flow of ``845aeaa`` (``15_tenth_pass_detailed_route.rst``)
     - clone of ``d5c90c8``, the final's placement at ``3c56042``
     - tree stage and global-route stage
     - -39.2 after the tree stage, -469.0 on the global route before repair, -175.4 after its setup repair, -650.7 at the stage's end
     - -144.6 at the stage's end
     - +3.8 ps after 4,415 hold buffers at the tree stage; -110.4 ps on 357 endpoints before the route's repair, -54.5 ps on 120 at the stage's end
     - none after 16 passes
     - -
     - -
   * - Tenth pass, detailed route again (``16_tenth_pass_route_end.rst``)
     - clone of ``35ff282`` with ``d7da1ff``'s flow files, from the tenth pass's ``5_1_grt.odb``
     - detailed routing at twelve threads, 53 iterations when recorded
     - -83.1 at the global-route stage's end
     - -3.7 at the global-route stage's end
     - -50.0 ps at the global-route stage's end
     - none
     - 1 router violation from the sixteenth iteration on (a short to VDD on M3), from 180,748 after the first
     - -
   * - Record pairs, four-end packer and larger queue (``17_record_pairs.rst``)
     - branch ``record-pairs``, ``6eadd65`` to ``4b73720``
     - bench, and each module synthesized alone
     - -77 on the packer's append stage (sized, unplaced)
     - -13.7 on the packer alone
     - -
     - -
     - -
     - about 2,224 more for the smallest change that reaches 1,000, 5,216 more in the record buffer with 512 entries
   * - Eleventh pass, base (``18_eleventh_pass.rst``)
     - ``8bacd49``
     - global route, stopped with 50 tracks of overflow after 30 passes (GRT-0116)
     - -50.8 after placement repair, -0.30 after the tree stage
     - -0.9 after placement repair
     - +4.66 ps after the tree stage, 4,384 hold buffers
     - 50 tracks after 30 passes
     - -
     - 157,847 cells after synthesis
   * - Eleventh pass, final (``18_eleventh_pass.rst``)
     - ``8bacd49``
     - tree stage, failed in detailed placement after hold repair (DPL-0036)
     - -155.8 after placement repair
     - -28.2
     - -
     - -
     - -
     - 169,020 cells after synthesis
   * - Twelfth pass, base, port budgets read late (``19_twelfth_pass.rst``)
     - RTL ``8bacd49``, flow ``4f1bcc1`` with the port change of ``b71d9c1``, from the eleventh pass's placement
     - global route, stopped after 38 passes with 33 tracks of overflow
     - -0.30 after the tree stage
     - -
     - +4.78 ps after the tree stage, 4,368 hold buffers
     - 33 tracks after 35 passes
     - -
     - -
   * - Twelfth pass, base (``19_twelfth_pass.rst``)
     - RTL ``8bacd49``, flow ``b71d9c1``, from the eleventh pass's placement
     - global-route stage with its repair; detailed routing not started
     - +0.34 after the tree stage, -543.3 on the global route before repair, -1,880.1 at the stage's end (bank 5's SRAM inputs through hold cells across bank 4)
     - 0 after the tree stage, -56.3 at the stage's end (1,895 endpoints)
     - +4.78 ps after the tree stage, 3,289 hold buffers; -67.7 ps on 1,508 endpoints on the global route before repair, -70.7 ps at the stage's end
     - none after 32 passes
     - -
     - 2,851,090 um of wire
   * - Twelfth pass, final (``19_twelfth_pass.rst``)
     - RTL ``8bacd49``, flow ``7128790``, from the eleventh pass's placement
     - tree stage with a 100 um legalization; global route not ended
     - -54.2 after the tree stage's setup repair, -237.3 after hold repair and the wider legalization
     - -41.6 after the tree stage
     - +0.73 ps after the tree stage, 3,173 hold buffers
     - 8 tracks after 40 passes, still running
     - -
     - -
   * - Thirteenth pass trial, base (``20_thirteenth_pass.rst``)
     - RTL ``f41f659``, flow ``1fa0033``
     - global-route stage with its repair; detailed routing not started
     - -24.4 after placement, -23.7 after the tree stage, -399.8 on the global route before repair, -237.2 at the stage's end (the descriptor queue's read multiplexers)
     - -0.15 after the tree stage, -22.5 at the stage's end (525 endpoints)
     - +3.09 ps after the tree stage, 2,737 hold buffers; -104.4 ps on 2,746 endpoints on the global route before repair, -17.1 ps at the stage's end
     - none after 24 passes
     - -
     - 2,856,495 um of wire
   * - Thirteenth pass trial, final (``20_thirteenth_pass.rst``)
     - RTL ``f41f659``, flow ``1fa0033``
     - global-route stage with its repair; detailed routing not started
     - -172.7 after placement, -73.0 after the tree stage, -560.1 on the global route before repair, -393.5 at the stage's end
     - -14.7 after the tree stage, -132.4 at the stage's end
     - +0.91 ps after the tree stage, 2,937 hold buffers; -126.7 ps on 7,340 endpoints on the global route before repair, -44.1 ps at the stage's end
     - none after 23 passes
     - -
     - 2,945,399 um of wire
   * - Thirteenth pass, base (``20_thirteenth_pass.rst``)
     - ``a540d43``
     - global-route stage with its repair; detailed routing not started
     - -71.4 after placement, -46.9 after the tree stage, -416.6 on the global route before repair, -286.2 at the stage's end
     - -0.61 after placement, -0.53 after the tree stage, -53.9 at the stage's end
     - +4.79 ps after the tree stage, 2,826 hold buffers; -63.5 ps on 2,189 endpoints on the global route before repair, -25.3 ps at the stage's end
     - none after 18 passes, 2,832,323 um of wire
     - -
     - 157,525 cells after synthesis, 50.9% utilization
   * - Thirteenth pass, final (``20_thirteenth_pass.rst``)
     - ``a540d43``
     - global-route stage with its repair; detailed routing not started
     - -67.7 after placement, -68.5 after the tree stage, -510.8 on the global route before repair, -283.9 at the stage's end
     - -16.7 after placement, -1.58 after the tree stage, -83.7 at the stage's end
     - +1.49 ps after the tree stage, 2,764 hold buffers; -66.9 ps on 835 endpoints on the global route before repair, -35.8 ps at the stage's end
     - none after 16 passes, 2,866,409 um of wire
     - -
     - 168,910 cells after synthesis, 53.5% utilization
   * - Thirteenth pass sign-off, base (``21_thirteenth_pass_signoff.rst``)
     - RTL ``a540d43``, flow ``617b210``
     - detailed route, fill and the whole sign-off on the router's database (SIGNOFF FAIL); the ECO did not end
     - -413.5 at SS, -210.2 at TT, -97.4 at FF (sign-off)
     - -130.3 at SS
     - -28.0 ps at FF (163 endpoints), -5.9 ps at TT
     - none
     - none in the judged rules; LVS without short or open
     - 2,452,513 um of wire, 2,673,879 vias
   * - Stage registers beside their pins, trial, base (``21_thirteenth_pass_signoff.rst``)
     - RTL ``a540d43``, flow ``1fa0033`` with the stage-register change of the fourteenth pass, one thread
     - tree stage; global route stopped when memory ran out
     - -172.3 after placement, -27.7 after the tree stage
     - -23.0 after placement, -0.37 after the tree stage
     - +4.59 ps after the tree stage, 2,971 hold buffers
     - -
     - -
     - 0 stage registers far from their pins, 16 clock nets across a macro
   * - ECO with its wires removed after the global route, on the thirteenth pass's routed base (``23_eco_route.rst``)
     - flow ``d8418a7``
     - ECO repair and global route (1,684 nets, 40,775 um); detailed route stopped when memory ran out
     - -
     - -
     - -
     - none
     - -
     - 629 cells added, 1,849 resized
   * - Fourteenth pass, base (``24_fourteenth_pass.rst``)
     - RTL ``deceaee``, flow ``955de7c``
     - global route, stopped after 50 passes (GRT-0116)
     - -111.3 after placement, -37.5 after the tree stage
     - -11.3 after placement, -0.93 after the tree stage
     - +4.49 ps after the tree stage, 1,146 hold buffers
     - one gcell one track over after 50 passes
     - -
     - 157,590 cells after synthesis, 50.9% utilization
   * - Fourteenth pass, final (``24_fourteenth_pass.rst``)
     - RTL ``deceaee``, flow ``955de7c``
     - detailed route, no violation after iteration 16; ECO started
     - -192.3 after placement, -61.2 after the tree stage, -375.0 on the global route before repair, -200.2 at the stage's end
     - -48.7 after placement, -22.0 after the tree stage, -117.9 at the stage's end
     - +3.82 ps after the tree stage, 3,438 hold buffers; -77.3 ps on 133 endpoints on the global route before repair, -16.7 ps at the stage's end
     - none after 15 passes, 2,853,936 um of wire
     - -
     - 169,031 cells after synthesis, 53.5% utilization
   * - Replay mend, first form (``25_replay_after_reset.rst``)
     - RTL ``e4b6c32``, flow ``941f2b8``
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - 158,112 cells after synthesis, 23,910 um2 of scan netlist, 51.02% utilization (the floorplan check fails)
   * - Fifteenth pass, base (``26_fifteenth_pass.rst``)
     - RTL ``a11a848``, flow ``941f2b8``
     - global route, stopped in pass 49
     - -87.9 after placement, -14.2 after the tree stage
     - -2.13 after placement, -0.04 after the tree stage
     - +4.57 ps after the tree stage, 3,183 hold buffers
     - 37 gcells over after 45 passes
     - -
     - 157,772 cells after synthesis, 50.96% utilization
   * - Fifteenth pass, final (``26_fifteenth_pass.rst``)
     - RTL ``a11a848``, flow ``941f2b8``
     - detailed route, no violation after iteration 16; ECO started
     - -201.4 after placement, -83.6 after the tree stage, -438.1 on the global route before repair, -342.6 at the stage's end, -431.1 routed before the ECO
     - -45.0 after placement, -15.9 after the tree stage, -103.4 at the stage's end, -205.1 routed
     - +3.85 ps after the tree stage, 3,319 hold buffers; -108.7 ps on 1,009 endpoints on the global route before repair, -8.0 ps at the stage's end, -12.3 ps at FF routed
     - none after 15 passes, 2,850,700 um of wire
     - 0 router violations, 2,465,037 um
     - 169,215 cells after synthesis, 53.6% utilization
   * - Sixteenth pass, base (``27_base_global_route.rst``)
     - RTL ``a11a848``, flow ``f51aac1``
     - detailed route, in iteration 15 of 16 when recorded
     - -87.9 after placement, -14.2 after the tree stage, -521.1 on the global route before repair, -226.7 at the stage's end
     - -2.13 after placement, -0.04 after the tree stage, -12.7 at the stage's end
     - +4.57 ps after the tree stage, 3,183 hold buffers; -78.3 ps on 444 endpoints on the global route before repair, -40.9 ps at the stage's end
     - none after 33 passes, 2,766,623 um of wire
     - 122 router violations after iteration 14, 2,373,816 um
     - 157,772 cells after synthesis, 50.96% utilization
   * - Sixteenth pass, base, route and sign-off (``28_base_route_signoff.rst``)
     - RTL ``a11a848``, flow ``0ba8312``
     - sign-off on the router's database; the ECO stopped for want of memory
     - -357.0 routed
     - -50.9 routed
     - -40.2 ps at FF routed
     - -
     - 79 router violations after iteration 16, 2,373,872 um; 11 shorts in LVS
     - 26,878 of cells, 173,337 cells placed
   * - Seventeenth pass, base, south channel mouths at half density (``29_south_channel_mouths.rst``)
     - RTL ``a11a848``, flow ``b025b2b``
     - detailed route, in its first iteration when recorded
     - -68.7 after placement, -14.03 after the tree stage, -329.4 on the global route before repair, -172.9 at the stage's end
     - -0.52 after the tree stage, -10.2 at the stage's end
     - +4.99 ps after the tree stage, 2,716 hold buffers; -81.7 ps on 1,983 endpoints on the global route before repair, -12.7 ps at the stage's end
     - none after 16 passes, 2,710,824 um of wire; none at the first mouth from pass 5
     - -
     - 157,772 cells after synthesis
   * - Seventeenth pass, final, south channel mouths at half density (``29_south_channel_mouths.rst``)
     - RTL ``a11a848``, flow ``b025b2b``
     - global-route stage, stopped on GRT-0116 after its repair
     - -40.2 after placement, -75.9 after the tree stage, -506.5 on the global route before repair
     - -
     - +3.50 ps after the tree stage; -81.2 ps on 1,685 endpoints on the global route before repair
     - none after 21 passes, 2,826,809 um of wire; over capacity after the repair's incremental route
     - -
     - 169,215 cells after synthesis
   * - Eighteenth pass, base, from a clean clone (``30_eighteenth_pass.rst``)
     - RTL ``a11a848``, flow ``47433e5``
     - global-route stage; detailed route not started
     - -68.7 after placement repair, -14.03 after the tree stage, -329.4 on the global route before repair, -172.9 at the stage's end
     - -0.52 after the tree stage, -10.2 at the stage's end
     - +4.99 ps after the tree stage, 2,716 hold buffers; -81.7 ps on 1,983 endpoints on the global route before repair, -12.7 ps at the stage's end
     - none after 15 extra passes, 2,710,824 um of wire
     - -
     - 157,772 cells after synthesis, 51.0% utilization on the global-route database
   * - Eighteenth pass, final, from a clean clone (``30_eighteenth_pass.rst``)
     - RTL ``a11a848``, flow ``47433e5``
     - detailed route, in its second iteration when recorded (129,076 violations after the first)
     - -200.2 after placement repair, -83.60 after the tree stage, -458.5 on the global route before repair, -162.2 at the stage's end
     - -15.9 after the tree stage, -51.7 at the stage's end
     - +3.85 ps after the tree stage, 3,319 hold buffers; -46.3 ps on 561 endpoints on the global route before repair, -14.1 ps at the stage's end
     - none after 17 extra passes, 2,825,618 um of wire
     - -
     - 169,215 cells after synthesis
