Eighth pass: bank 0's read gates
================================

This pass runs the base on the current flow from global placement (clone of
``7367b88``, RTL ``0fc4bb3``, synthesis and floorplan copied from the sixth
pass), so that the queue arrays are released after global placement and the
seventh pass's legalization failure cannot recur. Beside it, the final
revision's global-route database (``5_1_grt.odb`` of its run at
``3c56042``) went into detailed routing. Both ran at eight threads.

Placement and the tree stage
----------------------------

Placement repaired setup from -265.0 ps to -4.0 ps (TNS -7.4 ps), with 4,636
buffers for slew and capacitance, in 56 minutes. The tree stage took 29
minutes and gave the trees that the sixth pass gave:

.. list-table::
   :header-rows: 1

   * - ``4_cts.odb``, SS, placement parasitics, clock on M5
     - Eighth pass
     - Sixth pass
   * - ``core_clk`` registers
     - 541.0 to 601.9 ps (60.8 ps)
     - 540.2 to 593.6 ps (53.5 ps)
   * - ``core_clk`` gated registers, after balancing
     - 562.8 to 607.3 ps
     - 551.6 to 592.8 ps
   * - ``host_clk`` registers
     - 12.3 ps
     - 14.0 ps
   * - Worst clock slew
     - 59.7 ps
     - 51.8 ps
   * - Before repair: hold WNS, hold and setup endpoints
     - -87.7 ps, 3,948, 726
     - not read
   * - After repair: setup WNS (endpoints), hold WNS
     - -46.2 ps (10), +3.8 ps after 4,498 hold buffers
     - -0.3 ps (1), +4.6 ps after 4,357 hold buffers

Both runs stopped by the machine
--------------------------------

Detailed routing of the final revision ran out of memory. In its first
iteration, at 70% of the worker regions and 54,404 violations, it reported
44.1 GB, and the kernel stopped the base's global route (extra iteration 12
of 30, 5.2 GB) and then the router itself::

   Out of memory: Killed process 3649 (openroad.bin) ... anon-rss:5173908kB ... oom_score_adj:800
   Out of memory: Killed process 10573 (openroad.bin) ... anon-rss:46441660kB ... oom_score_adj:0
   Elapsed time: 1:11:35[h:]min:sec. CPU time: user 31197.51 sys 725.78 (743%). Peak memory: 46441916KB.

The third pass's router had peaked at 26.6 GB at the same thread count, with
the same allocator, on a global route that still overflowed. The machine has
47 GB, so detailed routing at eight threads cannot share it with another
flow run, and it needs fewer threads or a route with fewer violations in its
first iteration. Neither run wrote a database, so the eighth pass has no
global-route figures after its fifth pass.

The congestion over bank 0
--------------------------

The global route's report after five passes (``congestion-5.rpt``) gave the
cause of the overflow that the seventh pass had traced the clock detours
to. Of its 991 overflow tracks, 774 are horizontal over bank 0's queue array
and 186 horizontal beside the keep-out. The nets named in the array's
congested cells are mostly array flops' outputs, 1,648 of them from a scan
flop to an ``OA22x2`` and the next flop's scan input, followed by the
record-buffer macros' read data (672) and the scan-enable tree (739).

The ``OA22x2`` is the first gate of the queue's read multiplexer, and it
takes one column's bits from two slots that synthesis pairs with no regard
to position (slot 0 with slot 72, for instance). The array places every flop
and clock gate, and leaves a free row under each slot for these gates, but
the gates themselves were left to the placer. On the tree database they
stand 21 um from their flops on average and up to 95 um, where the scan links
inside the array average 2.3 um. So every flop's output runs across the
array, through rows that carry the slots' selects and gated clocks too.

The fix (``b3241b9``) places each read gate in the free row under the slot
of the first flop that reaches it, in that flop's column, fixed with the
array for global placement and released after it. That puts 2,560 gates
under each bank. We judged it on the globally placed database with a quick
route of five overflow passes, congestion allowed, at four threads, on the
same synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - ``3_3_place_gp.odb``, five passes
     - Gates left to the placer
     - Gates under their slots
   * - Overflow tracks
     - 517
     - 215
   * - Over bank 0, horizontal
     - 419
     - 128
   * - Beside the keep-out, horizontal
     - 88
     - 25
   * - Over bank 1
     - 0
     - 47
   * - Wirelength
     - 2,533,359 um
     - 2,390,988 um

.. image:: congestion_read_gates.png
   :width: 600

Overflow after five passes with the gates under their slots: macros purple,
keep-out red, overflowing cells yellow (one track), orange (two) and red
(three or more). ``congestion_eighth_pass.png`` shows the same report on the
tree database with the gates left to the placer.

The remaining overflow over bank 0 names the west macros' read data, which
crosses the array on its way to the multiplexers between the east macros,
and the scan-enable tree. Bank 1 now shows 39 vertical tracks of its own.

What is open
------------

The ninth pass ran the base and the final revision with the read gates
under their slots from global placement (``13_ninth_pass.rst``). That
change did not hold up at the tree stage and was reverted. Detailed routing
has to run alone on the machine or at fewer threads. No routed, extracted or
signed-off figure comes from this pass.
