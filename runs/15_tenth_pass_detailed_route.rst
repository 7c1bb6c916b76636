Tenth pass detailed route, and the final revision's tree and global route
=========================================================================

The tenth pass's global-route stage ended at setup -83.1 ps (TNS -3.7 ns)
and hold -50.0 ps (``14_global_route_repair.rst``), and ``make signoff`` in
its clone went on to detailed routing from that ``5_1_grt.odb``. Beside it,
the final revision ran its tree and global-route stages on the same flow.

Detailed routing at six threads
-------------------------------

The router ran at six threads with jemalloc (``ed850b9``), after the final
revision's router had been killed at 46.4 GB at eight threads
(``12_eighth_pass.rst``). Fewer threads did not lower its memory. The
router holds the work of a whole batch of regions until the batch ends, and
the figures at each tenth of the first iteration follow the batches, not the
threads:

.. list-table::
   :header-rows: 1

   * - First iteration, memory (GB) at
     - 10%
     - 20%
     - 30%
     - 40%
     - 50%
     - 60%
     - 70%
     - 80%
     - 90%
   * - Final revision, eight threads (``12_eighth_pass.rst``)
     - 20.0
     - 32.8
     - 13.2
     - 31.1
     - 11.6
     - 26.1
     - 44.1
     - killed
     - -
   * - Tenth pass, six threads
     - 19.2
     - 31.7
     - 12.5
     - 30.4
     - 10.9
     - 25.2
     - 40.9
     - 13.1
     - 36.9

We added a 24 GB swap file to the machine before the 70% batch, and the
router used up to 10 GB of it. The first iteration ended after 107 minutes::

   [INFO DRT-0199]   Number of violations = 180748.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      2  21357   1524  11593    207   5128    125   1248     49    494     18     37
   eolKeepOut           0      0  41587      0  14809      0  13030      0   1814      0    150      0     12
   [INFO DRT-0267] cpu time = 10:22:18, elapsed time = 01:47:26, memory = 3504.94 (MB), peak = 45182.60 (MB)

The third pass's first iteration had left 127,364 violations in 44 minutes
at eight threads, with a peak of 26.6 GB. This layout has more cells (the
tree stage's and the route stage's buffers) and most violations lie on M2
and M3. The third pass's second iteration had taken longer than its first
(50 against 44 minutes), so at this pace each of the next iterations would
have taken about two hours, and the run could not end within the time left
to us. We stopped it after its first iteration
and started the router again from the same ``5_1_grt.odb`` at twelve threads
(``d7da1ff``), leaving three cores to the rest. At twelve threads a tenth of
the first iteration took 4.7 minutes against 7.8 at six, with the same
memory (20.4 and 33.1 GB at 10% and 20%). The first iteration ended with
the same 180,748 violations in 58 minutes, and the second in 66::

   [INFO DRT-0199]   Number of violations = 61890.
   Short                0   4254    312   3721     59   2653     58    465      8    100      2      9
   eolKeepOut           0  12211      0   6012      0   7585      0   1452      0    228      0     15
   [INFO DRT-0267] cpu time = 11:08:51, elapsed time = 01:05:54, memory = 4009.80 (MB), peak = 47748.19 (MB)

.. list-table::
   :header-rows: 1

   * - Detailed route, tenth pass
     - Six threads
     - Twelve threads
   * - First iteration
     - 180,748 violations, 107 minutes
     - 180,748 violations, 58 minutes
   * - Second iteration
     - stopped
     - 61,890 violations, 66 minutes
   * - Third iteration
     - -
     - 55,773 violations, 49 minutes
   * - Peak memory
     - 45.2 GB and up to 10 GB of swap
     - 47.7 GB

The next iterations converge fast. The fourth to the eleventh left 9,274,
3,813, 2,192, 1,340, 892, 609, 449 and 176 violations, and the twelfth was
running when this record was written.
The router's end, the ECO, fill, extraction and sign-off are still to run.

The final revision on the same flow
-----------------------------------

The final revision's tree stage ran from the final's placement at
``3c56042`` (its stages copied into a clone of ``d5c90c8``), with the hold
repair of ``845aeaa``, at eight threads beside the router. The first hold
repair met hold alone, but it took 4,415 buffers, against 394 on the base,
because the final's gated sinks start 17 ps before its registers and spread
over 76.9 ps (44.5 ps on the base)::

   [INFO FLW-0406] hold endpoints 3592, setup endpoints 1745 before repair
   [INFO RSZ-0032] Inserted 4415 hold buffers.
   worst slack max -39.17
   worst slack min 3.80
   [INFO FLW-0407] hold endpoints 0, setup endpoints 719 after repair

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9886    574.3    633.5     59.2     41.3
   core_clk   gated       20312    557.7    634.6     76.9     60.6
   core_clk   macro          16    483.2    599.6    116.4     51.9
   host_clk   register      462    137.6    148.4     10.8     22.8

The slow-leaf split found 17, 21 and 41 leaves in its three rounds and left
one clock pin at 60.6 ps, as on the final's earlier tree stages.

Its global route ended without overflow after 16 passes, in 32 minutes,
with 2,796,970 um of wire. Before repair::

   worst slack max -468.97
   worst slack min -110.39
   [INFO FLW-0410] hold endpoints 357, setup endpoints 3735 on the global route before repair

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9886    602.9    782.8    179.9     91.8
   core_clk   gated       20312    605.2    733.6    128.4    211.7

The registers spread over 179.9 ps against 59.2 ps at the tree stage, so
the clock detours round bank 0 are on the final's route too.

Its repair on the route ended far worse than the base's::

   [INFO RSZ-0038] Inserted 1696 buffers in 941 nets.
       final |      19 |    2202 |       66 |      1 |    46 |    +0.0% | -175.386 |    -9346.5 |   -54917.2 |   1371 | u_automata.row\[589\]$_DFF_P_/D
   [INFO RSZ-0046] Found 561 endpoints with hold violations.
       final |       2 |       4 |            0 |    +0.2% | -56.222 | -593.264 | u_recbuf.read_span[0][32]$_DFFE_PP_/SI
   repair_timing ... -hold -allow_setup_violations -verbose
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
       final |       2 |       1 |            0 |    +0.0% |   1.282 |   0.000 | u_egress_fifo.entry[7].beat[65]$_DFF_P_/SI
   tns max -144551.81
   worst slack max -650.73
   worst slack min -54.50

The hold repair that keeps setup stalled for 560 of its 610 iterations on
``u_recbuf.read_match[0][2]`` at -81.2 ps. The second hold repair, which
may cost setup, then met hold on the 22 endpoints left, and a timing report
on the stage's database (``diag_paths.log``, two threads) shows what that
cost. The worst setup path runs from ``u_recbuf.fetch_select[0][44]`` to
``u_recbuf.read_match[0][10]`` through eight ``HB4xp67`` delay cells of
about 110 ps each at SS, placed between the AND gates of the match
reduction::

      1    0.9   37.4  108.1 1605.1 v hold12632/Y (HB4xp67_ASAP7_75t_R)
      1    0.9   35.3  113.9 1719.0 v hold11933/Y (HB4xp67_ASAP7_75t_R)
      1    0.9   37.6  115.0 1834.0 v hold12633/Y (HB4xp67_ASAP7_75t_R)
   ...
      7   64.5   23.7   28.7 1441.2 ^ clkbuf_6_52_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     17   10.4   34.3  227.8 1669.0 ^ clkbuf_leaf_285_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                           -650.7   slack (VIOLATED)

The capture flop's leaf buffer hangs on a net of 64.5 fF that the route took
round the congestion, so that leaf arrives about 200 ps late. That makes a
hold miss at the capture flops, and hold repair met it with delay cells,
eight of which lie on this one path and add about 880 ps at SS. So the clock
detours on the route are again the cause, here through hold repair rather
than directly. With 2,471 setup and 120 hold endpoints failing
(``[INFO FLW-0490] hold endpoints 120, setup endpoints 2471``), the final's
route is not ready for detailed routing.

Clock nets on the upper layers
------------------------------

The flow leaves clock nets on M2 to M7 with the signals. As a first trial
against the detours, we routed the tenth pass's tree database again with
``set_routing_layers -signal M2-M7 -clock M4-M7`` ahead of the flow's own
``pin_access`` and ``global_route`` (``diag_clocklayers.log``, three
threads, beside the router). The router reported the 4,027 clock nets, but
its congestion reports after five and ten passes (763 and 159 entries) were
identical, line for line, to those of the tenth pass's own route, so the
clock layer range changed nothing in this router. We stopped the run after
eleven passes. Keeping the clock nets out of the congested tracks over
bank 0 needs another means.
