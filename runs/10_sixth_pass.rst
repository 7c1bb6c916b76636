Sixth pass: bank 1 in the corner, one clock buffer per queue row
================================================================

This pass is ``make signoff`` from a clone of ``70b185d`` (eight threads, both
corners loaded) on the RTL of ``0fc4bb3``, the same RTL as the fifth pass.
Synthesis and the floorplan had the same inputs as the fifth pass's, so their
results were copied from it and the run began at global placement. It changes
two things, each read from the fifth pass's databases: where the descriptor
queue's bank 1 stands, and how the clock hook drives the queue rows and splits
slow leaves.

Where the fifth pass overflowed
-------------------------------

The fifth pass's congestion report after five passes put 850 of its 1,199
tracks of overflow over bank 1, which stood under the east record-buffer group
and filled 69 um of the 87 um band between the north and south macro rows.
Bank 0, between the two record-buffer groups, carried 108. We counted the nets
that the report names in bank 1's 640 overflowing gcells, by kind:

.. list-table::
   :header-rows: 1

   * - Nets named in bank 1's overflowing gcells
     - Entries
   * - logic and repair buffers
     - 10,131
   * - clock-tree subtrees under the slot gates (``clknet_*``)
     - 1,333
   * - ``scan_en`` tree
     - 905
   * - transition-table outputs (``u_trans.copy[].row[]``)
     - 306
   * - slot gate outputs
     - 267
   * - automaton state
     - 194

Of the 5,258 nets, 3,617 had every pin inside the array, 1,411 had pins
inside and outside, and 230 only passed through. Bank 0 has the same array
and the same local nets, so what set bank 1 apart was the traffic of the band
around it, the transition tables' outputs and the automaton state going north
and the band's east-west traffic squeezed into the 12 um under it. Of the
named kinds, the subtrees under the slot gates were the largest: the tree builder
gives each of the 512 gates a root net and four leaves, and all five run along
the gate's row.

Fixes
-----

``7fb1973`` moves bank 1 to the north-east corner, east of the east group and
centred on its height (specification, Descriptor queue arrays). The corner has
no pins on its north edge, and the east group's pins face west, so no traffic
needs to pass through it.

``70b185d`` changes the clock hook (specification, Clock trees). Each queue
row gets one BUFx12f under its gate in place of the builder's subtree. On the
fifth pass's tree the rows then read at most 38 ps of slew at SS, against
308 ps with the gate alone. Slow leaves are now split by copying their
buffer: the buffer moves to the centre of one half and a copy on the same
input drives the other, so no level is added. We tried both on the fifth
pass's placed database before the run (tree and balancing only, four
threads):

.. list-table::
   :header-rows: 1

   * - Fifth pass's placement, SS
     - Fifth pass's hook
     - ``70b185d``
   * - Registers after the split
     - 499.4 to 601.9 ps (102.6 ps)
     - 499.4 to 549.8 ps (50.4 ps)
   * - Gated registers after balancing
     - 534.9 to 614.4 ps
     - 496.6 to 550.9 ps
   * - Balancing buffers
     - 1,953
     - 713
   * - Leaf buffers added, copies
     - 56, 0
     - 0, 25

Placement
---------

Bank 1 now lies 105 um east of bank 0, and the worst paths before repair end
at the record buffer's fetch and read registers, which take data from both
banks. Repair closed them. From the detailed-placement log::

   0* | ... | -263.991 | -14617.4 | -63246.7 | 654 | u_recbuf.fetch\[1\]$_SDFF_PP0_/D
   final | ... | -1.893 | -314.4 | -1.9 | 1 | u_recbuf.read_match\[0\]\[5\]$_DFFE_PP_/D
   tns max -9.09
   wns max -3.08

Clock trees
-----------

From the clock-tree log and ``flow/clock_report.tcl`` (SS, propagated,
placement parasitics)::

   [INFO FLW-0412] 512 slot rows get one clock buffer each, 2048 subtree buffers removed
   [INFO FLW-0409] 7 clock leaf drivers copied, 0 clock leaf buffers added
   [INFO FLW-0411] balance round 1: latest register at 593.6 ps, buffer step 18.0 ps, 421 buffers inserted
   [INFO FLW-0411] balance round 2: latest register at 593.6 ps, buffer step 17.0 ps, 23 buffers inserted
   core_clk   register     9499    540.2    593.6     53.5     35.8
   core_clk   gated       20312    551.6    592.8     41.2     46.0
   core_clk   macro          16    520.5    572.2     51.8     51.8
   host_clk   all           462    138.3    152.3     14.0     25.9
   [INFO FLW-0406] hold endpoints 3428, setup endpoints 861 before repair
   [INFO RSZ-0032] Inserted 4357 hold buffers.
   tns max -0.31
   wns max -0.31
   worst slack min 4.57

The registers of ``core_clk`` now spread over 53.5 ps and the gated ones lie
inside the same window, so the target of about 60 ps is met at this stage.
After hold repair setup is -0.3 ps on one endpoint, where the fifth pass had
-207 ps on 72.

Global routing
--------------

Overflow from the congestion reports:

.. list-table::
   :header-rows: 1

   * - Passes
     - Fifth pass
     - Sixth pass
   * - 5
     - 1,199
     - 1,118
   * - 10
     - 671
     - 191
   * - 15
     - 325
     - 53
   * - 20
     - 641
     - 11

Bank 1 no longer appears in the reports. What overflow is left sits in and
around bank 0 and beside the keep-out's west edge (x 100 to 140 um, y 100 to
220 um). In bank 0's overflowing gcells after five passes 3,103 nets lay
inside the array, 1,803 inside and outside, and 306 passed through, 296 of
them read data of the west record-buffer group on its way east.

The final congestion report::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1283602        807058           62.87%             0 /  0 /  0
   M4             1411839        811732           57.49%             0 /  0 /  0
   M6             1367714        591241           43.23%             0 /  0 /  0
   Total          9058178       4184190           46.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2836785 um
   [INFO GRT-0303] Global routing runtime = 01:39:11

Overflow after five passes (``flow/congestion.py``; macros lilac, keep-out
red, gcells over capacity by one, two and three or more tracks in yellow,
orange and red). Bank 1 in the north-east corner is clean, and the rest lies
in bank 0 and along the keep-out's west edge, where M2 to M4 cannot pass:

.. image:: congestion_sixth_pass.png

The placed sixth pass (``flow/picture.py``; the arrays are the two solid blocks
of flops in the north):

.. image:: placed_sixth_pass.png

Global routing took 1 h 39 min after 14 minutes of pin access, most of it in
the late passes, which took five minutes each. The repair on global-route
parasitics that follows (``flow/route_repair.tcl``) was still in its slew and
capacitance step after more than 40 minutes when this record was written, so
the detailed route had not begun.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Fifth pass
     - Sixth pass
   * - Setup at placement, before and after repair
     - -153.4, -6.7 ps (TNS -55.9 ps)
     - -264.0, -3.1 ps (TNS -9.1 ps)
   * - ``core_clk`` registers after the tree
     - 499 to 602 ps (103 ps)
     - 540 to 594 ps (54 ps)
   * - Balancing buffers, hold buffers
     - 1,953, 3,724
     - 444, 4,357
   * - Setup after the tree stage's hold repair
     - -207.3 ps, 72 endpoints
     - -0.3 ps, 1 endpoint
   * - Hold after the tree stage
     - +4.6 ps
     - +4.6 ps
   * - Overflow after 20 passes
     - 641
     - 11

The three-read packer
---------------------

While the sixth pass ran, the packer was changed to read three chunks a cycle
(``39eaec7``, ``680c32a``), the fix that the specification names for the
backlog rate case. In sign-off's function runs of both revisions on
``db4fdad`` every bench run passed, each rate case read 1,000, coverage read
100% of lines and branches and the mutants 30 of 30 and 19 of 20. We took its
RTL (``9491733``) through synthesis and placement with the sixth pass's flow,
four threads, beside the sixth pass.

The first try of detailed placement stopped on overlaps between queue flops::

   [WARNING DPL-0005] Overlap check failed (10).
    u_recbuf.queue_bank\[0\].slot\[10\].span\[8\]$_DFF_P_ (SDFHx2_ASAP7_75t_R) overlaps
    u_recbuf.queue_bank\[0\].slot\[10\].span\[7\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The resize stage had sized fixed array flops from SDFHx1 to SDFHx2, which is
one site wider. From ``806bd81`` the arrays are released after global
placement (``flow/post_global_place.tcl``), and the second try placed. The
netlist and its placement then showed two misses:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL ``0fc4bb3`` (sixth pass)
     - Three-read packer
   * - Cells after synthesis (sign-off's count)
     - 157,099
     - 169,130
   * - Utilization by the specification's measure (CI's floorplan check)
     - 50.1% (third pass)
     - 53.7% (25,167 of 46,862 um2), limit 50% + 1
   * - Setup at placement before repair
     - -264.0 ps, 654 endpoints
     - -437.6 ps, 2,395 endpoints, worst at ``u_recbuf.fetch_select``
   * - Setup during the repair after detailed placement
     - -3.1 ps at its end
     - -231.5 ps after 1,360 iterations, worst at ``u_recbuf.read_span``, when the run was stopped

The floorplan check in CI failed on the utilization, so the merge was
reverted (``09f5742``) and the packer stays on its branch. A packer that
closes the rate case has to do it in the outline and at the clock.


What failed or went unchecked
-----------------------------

The sixth pass has no routed figure: the repair after global routing and the
detailed route were still to come when this record was written, and with
them the ECO, fill, extraction and the whole sign-off run. The trial of the
clock hook on the fifth pass's placement built the tree and balanced it, but
ran no repair. We did not read ``host_clk``'s setup at placement on its own,
only the worst endpoint over both clocks. The figures for the nets in the
overflowing gcells come from the names that the congestion reports list,
which the router gives for each gcell and which include every net through it,
not only the ones that caused the overflow.

The packer's run was stopped during the repair after detailed placement, so
its final placement figure, its tree and its route are unknown.
