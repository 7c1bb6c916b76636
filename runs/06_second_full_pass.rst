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
