Second pass towards GDS
=======================

This pass took two placed databases on through the clock trees and into
routing, with ORFS's ``do-`` targets on frozen copies of the sources, eight
threads, and both corners loaded. The first was the placement of ``b6d8fe8``
on the outline of ``5853107`` (``03_rtl_retiming.rst``); the second the
placement of ``550794f`` (``05_second_retiming.rst``). Both use the flow of
``5853107``: the clock-tree hook with M5 wire estimates and the SRAM clock
pins on the register tree, hold repair bounded at 3% of the instances, no
setup repair after the tree.

Clock trees
-----------

Both trees built in about 9 and 11 minutes. Figures from the stage's own
report (``report_clock_latency``, slow corner, placement parasitics) and from
our own session on ``4_cts.odb`` with ``constraints/jpf_func.sdc`` and
propagated clocks (``build/lead3/cts_paths.tcl``, slow corner only):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b6d8fe8``
     - ``550794f``
   * - core_clk insertion at the registers (ps)
     - 226 to 561 (335 spread)
     - 243 to 557 (313 spread)
   * - host_clk insertion (ps)
     - 86 to 209 (122 spread)
     - 85 to 192 (107 spread)
   * - hold endpoints before repair (flow constraints)
     - 15,130
     - 16,428
   * - hold buffers (bound reached)
     - 5,261
     - 5,272
   * - worst hold after repair (flow constraints)
     - -83 ps
     - -83 ps
   * - setup WNS / TNS, func, slow corner
     - -310 ps / -360 ns
     - -298 ps / -75.0 ns
   * - worst setup path, func
     - record buffer held_chunk to a macro's wd_in
     - record buffer status_position to fetch_select
   * - worst hold, func, slow corner
     - -103 ps, scan_in[0] to u_keyhash.seed[13]
     - -110 ps, write stage to bank[1] wd_in

The spread of ``core_clk`` is the coarse balance of gated against free
branches that ``04_first_full_pass.rst`` describes. The record-buffer macros
now hang 16 to 89 um from their nearest register leaf. The hold misses left
at the bound are the macro inputs (now driven straight from the write stage
beside each macro, which needs 55 ps of hold with the derate) and the scan
inputs of flops behind late clock gates.

Under the flow's constraints, where scan_en is timed, setup read -3.1 and
-3.8 ns. The resizer had buffered the 29,418 loads of scan_en as one chain of
about 40 BUFx16f and BUFx24 cells::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_egress.out_data[37]$_SDFFCE_PP0P_
   ...
   -3179.1   slack (VIOLATED)

scan_en is constant in both sign-off modes, so this does not reach sign-off's
slack, but it would stall any timing-driven step. Commit ``d4afc9b`` gives
scan_en a two-level tree before placement.

Global routing of ``b6d8fe8``
-----------------------------

The first attempt gave the router 20 overflow passes and allowed it to end
with overflow. Congested gcells fell slowly, each pass taking three to six
minutes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Gcells over capacity
   * - 5
     - 10,080
   * - 10
     - 6,633
   * - 15
     - 4,709 (4,613 horizontal)

The congestion lies between x = 60 and 200 um and y = 140 and 220 um, over
and between the record-buffer macros of the north row and in the area between
its two groups, where the placer puts the record buffer's descriptor queue.
The macros block M1 to M4, so only M6 runs horizontally over them, and the
write data and read data of the west group cross its macros to reach the pin
channels. After the 20 passes the router began to drop the clock nets'
non-default rules, a few each round, and started its passes again. We stopped
it after 70 minutes.

The second attempt gave it five passes a round. It ran 20 rounds, dropping the
rule of 150 clock nets in all and of a single net in each of the last 17, for
two hours without an end, and we stopped it too. Most of those nets are the
clock-gate outputs of the descriptor queue's 256 slots in the congested area.

Global routing of ``550794f``
-----------------------------

For the second database the pass takes every non-default rule off before the
router starts, gives it three passes, and lets it end with overflow, so that
detailed routing (five iterations) shows what is left. These settings are
this run's own, on the command line and in a hook outside the repository, so
that ``make route`` still fails on overflow.

With the rules off, the three passes took 6 minutes in the router (25 minutes
for the stage with pin access) and ended with 1,289 tracks of overflow in
808 gcells, against 10,080 gcells after five passes on ``b6d8fe8``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1283703        735827           57.32%             3 /  0 / 183
   M4             1398294        737409           52.74%             4 /  0 / 641
   M6             1198502        606413           50.60%             4 /  0 / 427
   Total          8488679       3518298           41.45%            14 /  6 / 1289
   [INFO GRT-0018] Total wirelength: 2401408 um

The write stage beside each macro took the 1,000-load write select and its
wide muxes out of the north row. What is left lies along the keep-out's column
and the west edge of the east group (x = 100 to 140 um and 160 to 220 um,
y = 100 to 200 um), again almost all horizontal.

The stage then stopped. After an overflowing route, the flow's incremental
route (called for power recovery even when none is set) discarded the
routes, and the next parasitics estimate failed::

   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

We ran the stage again with the incremental routes skipped and without the
repair hook, which only mends slew and capacitance. The same route came out
(1,289 tracks), and the parasitics estimate failed again, this time after the
flow's antenna repair, which found nothing to repair but left no routes
behind. ASAP7 has no antenna rules, so the third attempt skips antenna repair
too, and gives detailed routing three iterations.

Not run or not finished
-----------------------

The third attempt wrote ``5_1_grt.odb`` after 21 minutes, with the same
1,289 tracks of overflow.

Detailed routing
----------------

Detailed routing (eight threads, three iterations allowed) ran out of memory
in its first iteration. It had grown to 49 GB of the machine's 47 GB when the
kernel stopped it, after 67 minutes, at 70% of the first pass::

   Completing 50% with 44778 violations.
   Completing 60% with 46464 violations.
   Completing 70% with 46464 violations.
       elapsed time = 00:51:09, memory = 44926.02 (MB).
   Out of memory: Killed process 18761 (openroad.bin) ... anon-rss:48987448kB

The violations come with the global route's overflow, and a router that
repairs them needs more memory than this machine has at eight threads on
this netlist. Fewer threads, less overflow and a smaller netlist each lower
that; none was tried here.

Not run or not finished
-----------------------

No detailed route was written, so fill, the final report with extracted
parasitics, the GDS and the whole sign-off run have not run, and nothing here
judges DRC, LVS, antennas, IR drop, power or extracted slack. Setup and hold
above rest on placement parasitics and on the SRAMs' typical-only Liberty.
Hold was read at the slow corner only in our own session; the flow's hold
figures cover both corners under the flow's constraints. The scan shift
check and the other own checks were not run on these databases.
