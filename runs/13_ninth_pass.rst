Ninth pass: read gates fixed under their slots
==============================================

The eighth pass traced the overflow over bank 0 to the queue array's read
gates, which the placer left 21 um from their flops on average
(``12_eighth_pass.rst``). This pass ran the base with those gates placed
under their slots (``b3241b9``, comments ``ba06cf7``) from global placement,
with the eighth pass's synthesis and floorplan. Global placement ran at four
threads and every later stage at eight. The final revision ran beside it on
the same flow, from the synthesis and floorplan of its run at ``adda468``.

Placement and the tree stage
----------------------------

Placement was faster and better than the eighth pass's. Slew repair needed
3,522 buffers (4,636 before) and took 4 minutes (12), and setup repair took
6 minutes (23) from -204.9 ps to -1.3 ps (TNS -8.9 ps). The final revision
placed at -29.8 ps (TNS -1.05 ns) from -278.2 ps. The tree stage was worse:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement parasitics
     - Eighth pass
     - Ninth pass
     - Final revision, same flow
   * - Slow leaves split in the first round
     - 5
     - 27
     - 8
   * - ``core_clk`` registers
     - 541.0 to 601.9 ps (60.8 ps)
     - 553.3 to 634.4 ps (81.1 ps)
     - 549.4 to 624.1 ps (74.7 ps)
   * - Balance buffers on gated branches
     - 849
     - 1,566
     - 1,346
   * - ``host_clk`` registers
     - 12.3 ps
     - 21.4 ps
     - 15.6 ps
   * - Setup WNS after the stage's repair (endpoints)
     - -46.2 ps (10)
     - -170.7 ps (26)
     - -57.4 ps (300)
   * - Hold WNS after repair, hold buffers
     - +3.8 ps, 4,498
     - +4.6 ps, 4,988
     - +4.4 ps, 4,536

The ninth pass's worst setup path after the tree stage runs from
``u_status.high[0]`` through an OR chain to ``u_status.entry[1].entry_data[29]``
and carries five ``HB4xp67`` delay cells of 106 to 127 ps each, which hold
repair put on the chain that the path shares with a short one. Hold repair
is allowed to cost setup (``-allow_setup_violations``), and here it cost
170 ps.

The global route
----------------

The global route's overflow was twice the eighth pass's after five passes,
and it stalled:

.. list-table::
   :header-rows: 1

   * - Overflow tracks after
     - 5 passes
     - 10
     - 15
     - 20
   * - Sixth pass (gates left to the placer)
     - 1,118
     - 191
     - 53
     - 11
   * - Eighth pass (gates left to the placer)
     - 991
     - stopped
     -
     -
   * - Ninth pass (gates under their slots)
     - 2,026
     - 643
     - 416
     - 455
   * - Final revision at ``3c56042`` (gates left to the placer)
     - 771
     - 117
     - 2
     - none after 17
   * - Final revision, gates under their slots
     - 1,357
     - 479
     - 268
     - stopped

We stopped both runs after 20 and 18 passes. To find where the gain at
global placement was lost, we ran the same quick route (five passes,
congestion allowed) on each stage's database:

.. list-table::
   :header-rows: 1

   * - Quick route, five passes
     - Eighth pass
     - Ninth pass
   * - ``3_place.odb``, overflow tracks (over bank 0)
     - 524 (377)
     - 201 (136)
   * - ``4_cts.odb``, overflow tracks (over bank 0)
     - 703 (532)
     - 1,450 (1,089)

So the tree stage undoes the gain. The array's box holds 3,875 um2 of rows.
With the gates fixed, global placement also filled the free rows with about
2,000 cells of other logic, and the box's cell area rose from 61% to 77% at
global placement, 82% after placement and 87% after the trees, against 61%,
66% and 70% in the eighth pass. The tree stage's slot buffers, balance
buffers and hold buffers for the array then found no room beside their nets
and were legalized away from them.

A placement blockage as well
----------------------------

We then tried to keep the other logic out (``9a33314`` and ``cfa0e01`` on a
branch, not on main): the first three levels of the read multiplexer fixed
under their slots, and a placement blockage over each array for global
placement alone. The box then held 2,316 um2 (60%) at global placement, but
the quick route on the placed database read 3,483 overflow tracks, 1,967
horizontal and 1,254 vertical over bank 0. The slots' select and write
decoding, which had settled in the free rows, was now kept outside, and
every slot's selects and enables crossed the array from its edges. We
stopped that run at the tree stage.

Outcome
-------

Three arrangements of the queue array's read logic have now been routed or
judged on the same netlist: gates left to the placer (sixth and eighth
passes), gates fixed under their slots, and the multiplexer fixed with the
other logic kept out. Only the first ends its global route without
overflow, so ``b26d5e8`` returns the flow to it, and the eighth pass's
global route runs again on that flow. The clock detours that it causes
stay open with the congestion over bank 0 as their cause
(``11_seventh_pass.rst``).

What failed or went unchecked
-----------------------------

Neither the ninth pass nor the final revision on this flow reached a
global-route database, so there are no timing figures on their routes. The
ninth pass's global placement ran at four threads, not the flow's eight.
The quick route uses the flow's layer adjustments but not its repair, so its
figures compare databases with one another and are not the flow's overflow.
