Eleventh pass: the host-reset resend on the layout
==================================================

The eleventh pass lays out the RTL of ``8bacd49``, which mends the host-reset
recovery, ``host_cut`` and the transition row's holding register. We ran
``make signoff`` for the base and ``make grt VARIANT=final`` for the final
revision, each in its own clone of ``8bacd49``, side by side on one machine
with the flow's eight threads each. Both runs start from synthesis, since the
machine holds no earlier stage.

Synthesis and floorplan
-----------------------

The resend adds 152 flops and about 1,700 cells in a quick synthesis. By
sign-off's count, which leaves out buffers and ties, the base stays under the
bar of 150,000 cells and the final goes 282 over it (listed in
``signoff/pending``)::

   base:  figures: synth_cells=1.5783e+05 logic_cells=1.4064e+05 registers=30429
   final: figures: synth_cells=1.69e+05 logic_cells=1.5028e+05 registers=30816

The floorplan check on the globally placed base of ``048233f`` (same RTL) in
``make ci`` reads 50.9% by the specification's measure, within the check's
51.0%::

   PASS  utilization            50.9% by the specification (23862 um2 of scan netlist cells over 46862 um2), target 50%

Placement
---------

Setup repair after detailed placement left the base 50.8 ps short of the
period, against -3.1 ps on the sixth pass, and the final 155.8 ps short. The
worst endpoints of both are the record buffer's ``oldest``, the oldest chunk
still needed, which the resend now takes as the later of the registered value
and a bound that chooses between the resume point's chunk and the packer's
position. That adds a multiplexer, two 11-bit subtractions and a compare
behind the ``reached`` select, which was already a long path::

   Iter   |  WNS     |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* | -383.070 |   -21051.6 |  -175227.5 |   1540 | u_recbuf.fetch_select\[1\]\[73\]$_SDFFCE_PN0P_/D
    final |  -49.696 |    -1137.7 |     -777.0 |     68 | u_recbuf.oldest\[0\]$_SDFFE_PP0N_/D
   tns max -898.72
   wns max -50.80

The worst path starts at the descriptor queue's ``tail`` and runs through 25
cells, most of them SLVT already, into ``oldest[8]``. Only ``oldest[0..10]``
and ``read_span[0][0]`` (-15.6 ps) fail in the base.

Commit ``7dc4c9e``, after this pass's RTL, registers the bound a cycle early,
which frees chunks a cycle later, and holds ``oldest`` in the cycle in which
``pack_holding`` rises and in the cycle after a rewind, the two cycles in
which the bound can step back. An assertion checks that a passing record at
the queue's head still has all its chunks. It fails when the bound ignores
``pack_holding``, in the host_recovery and host_reset runs, and it passes on
the retimed RTL, whose bench matches the earlier one in every figure. A
synthesis of ``jpf_recbuf`` alone, timed with ideal clocks at SS, puts the
register-to-register slack into ``oldest`` at +308.4 ps, from -88.8 ps,
for 13 more flops. A run without the two holds passed the reset runs too, so
the holds are a margin that the bench does not show to be needed. 

We placed the retimed RTL too (``make grt`` from a clone of ``eacb4a2``).
Its worst endpoints after detailed placement and repair moved to the packer,
where ``token_read`` and the window's ``records`` take their next values from
the scheduler's ``cursor``, and the worst slack is lower than before::

   u_pack.token_read[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  867.49  943.89  -76.40 (VIOLATED)
   u_pack.records[1][13]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  880.74  946.22  -65.48 (VIOLATED)
   tns max -1015.90
   wns max -76.40

So the retiming removed the ``oldest`` paths but did not improve the worst
slack at placement, which moves by tens of picoseconds between netlists here.
Its tree stage started at setup -120.7 ps and hold -115.8 ps on 5,064
endpoints, and ended at setup -53.8 ps on 24 endpoints (TNS -0.47 ns) and
hold +4.11 ps with only 212 hold buffers. Its gated registers ended 100.7 ps
apart (612.7 to 713.4 ps) against 57.3 ps in the first run, so the same flow
gives clock trees that differ by tens of picoseconds between these two
netlists, and the count of hold buffers with them::

   [INFO FLW-0406] hold endpoints 4184, setup endpoints 758 before repair
   [INFO RSZ-0032] Inserted 212 hold buffers.
   wns max -53.80
   worst slack min 4.11
   [INFO FLW-0407] hold endpoints 0, setup endpoints 24 after repair

Its global route had not ended when this record was written.

The retiming also added 13 flops and about 70 cells, which took the globally
placed base in ``make ci`` to 23,919 um2 of scan netlist cells, 51.0% by the
specification's measure, and the floorplan check failed::

   FAIL  utilization            51.0% by the specification (23919 um2 of scan netlist cells over 46862 um2), target 50%

Since it bought no slack at placement either, we reverted it (``e30b716``),
and main's RTL is again that of ``8bacd49``.

The final revision on the retimed RTL placed at -45.7 ps, and its tree stage
failed as before, after 3,818 hold buffers, this time at the SRAM stage
registers of record-buffer banks 0 and 1::

   [INFO RSZ-0032] Inserted 3818 hold buffers.
   [INFO DPL-0035]  u_recbuf.bank\[0\].u_sram.stage_address\[4\]$_DFF_P_
   [INFO DPL-0035]  u_recbuf.bank\[1\].u_sram.stage_address\[6\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

So the final's tree stage fails on both netlists in the same corner, and the
next pass needs room for hold buffers there, or fewer of them.

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Base, sixth pass
     - Base, eleventh pass
     - Final, eleventh pass
   * - Cells after synthesis (sign-off's count)
     - 155,339 (RTL ``80c1d2c``)
     - 157,847 (140,636)
     - 169,020 (150,282)
   * - Setup after detailed placement and repair
     - -3.1 ps
     - -50.8 ps (TNS -0.9 ns, 68 endpoints)
     - -155.8 ps (TNS -28.2 ns, 826 endpoints)
   * - Tree stage, setup and hold after repair
     - tenth pass: +0.07 ps, +3.8 ps with 394 hold buffers
     - -0.30 ps (3 endpoints), +4.66 ps with 4,384 hold buffers
     - failed in detailed placement (DPL-0036) after 4,177 hold buffers
   * - Setup after placement repair, retimed RTL (``eacb4a2``)
     - -
     - -76.4 ps (TNS -1.0 ns, 40 endpoints), worst at ``u_pack.token_read``
     - not run
   * - Tree stage after repair, retimed RTL
     - -
     - setup -53.8 ps (24 endpoints), hold +4.11 ps with 212 hold buffers
     - not run
   * - Global route
     - tenth pass: no overflow after 17 passes
     - 50 tracks over capacity after 30 passes (GRT-0116)
     - not reached
   * - ``core_clk`` registers after the tree
     - tenth pass: 541.0 to 601.9 ps
     - 546.6 to 600.2 ps (53.6 ps)
     - 554.3 to 603.3 ps (49.0 ps), before repair

Clock trees
-----------

With propagated clocks the base's tree stage started at setup -147.3 ps (TNS
-38.7 ns) and hold -98.0 ps on 3,441 endpoints. Its setup repair and then the
hold repair that keeps setup (``flow/clock_repair.tcl``) ended at -0.30 ps on
three endpoints and hold +4.66 ps, with 4,384 hold buffers against the tenth
pass's 394::

   [INFO RSZ-0032] Inserted 4384 hold buffers.
   tns max -0.52
   wns max -0.30
   worst slack min 4.66
   [INFO FLW-0407] hold endpoints 0, setup endpoints 3 after repair

The registers of ``core_clk`` spread over 53.6 ps (546.6 to 600.2 ps), the
gated registers 544.6 to 601.9 ps once the slow leaves were split (12 leaf
drivers copied), and the SRAMs 519.2 to 567.3 ps, ahead of them by design.
``host_clk`` spreads over 15.6 ps. Clock slew is at most 57.6 ps at SS on
placement parasitics.

Hold repair's worst endpoint is ``u_ingress.port_data[11]`` at -98.0 ps, and
its first 300 buffers serve the storage port's registers. Counted by the
register that each buffer drives, in the tree stage's database, the largest
shares are the egress FIFO's entries (751), the ingress FIFO's entries (453),
the predicates' constants (307), the descriptor queue (230), the record
buffer's SRAM stage (226) and the port registers (218). Most of these are
clock-gated registers fed from registers on the ungated tree. At FF the
storage port's input delay takes its reference from a predicate constant
flop at 367.9 ps, while ``port_data[11]`` is clocked at 440.0 ps, so the port
needs about 72 ps of hold delay. The reference is the register nearest the
mean arrival when ``flow/clock_repair.tcl`` reads the constraints, before the
slot buffers, the leaf copies and the balance step move the latencies, so
that order needs a look before the next pass.

The final revision's tree stage failed. Its hold repair inserted 4,177
buffers (worst -85.6 ps, again at ``u_ingress.port_data``), and the detailed
placement after it could not place three cells in the crowded corner around
record-buffer bank 1::

   [INFO DPL-0035]  u_recbuf.bank\[1\].u_sram.stage_data\[126\]$_DFF_P_
   [INFO DPL-0035]  u_recbuf.bank\[1\].u_sram.stage_data\[127\]$_DFF_P_
   [INFO DPL-0035]  u_events.group\[919\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Before repair it read setup -194.1 ps and hold -85.6 ps on 3,268 endpoints,
with its registers at 554.3 to 603.3 ps. The stage wrote no database.

Global route
------------

The base's global route did not converge. Its overflow fell from 613 tracks
after five passes to 142, 86, 73, 40 and 30 after 10, 15, 20, 25 and 30, and
the stage stopped with 50 tracks over capacity after its 30 passes, in 76
minutes. The tenth pass's route had ended without overflow after 17::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1281306        789057           61.58%             1 /  0 / 10
   M3             1819321       1115178           61.30%             0 /  2 /  7
   M4             1411839        844666           59.83%             2 /  0 / 17
   M6             1367714        563900           41.23%             1 /  0 / 14
   Total          9055882       4240829           46.83%             4 /  3 / 50
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The gcells over capacity are few and scattered (``flow/congestion.py`` from
the last report; macros lilac, keep-out red, gcells over capacity yellow to
red). They lie along the keep-out's west edge, in the channel between the two
record-buffer groups north of it, and at the north-west corner of the
lookup row, where the record buffer's and the packer's logic sits:

.. image:: congestion_eleventh_pass.png

Against the tenth pass, this netlist has the resend's logic in those units
and 4,384 hold buffers against 394, so both add wires where the route was
already close. The stage wrote only ``5_1_grt-failed.odb``, so there is no
timing on the global route of this pass.

Stage times of the base at eight threads: synthesis 6 minutes, floorplan 2,
global placement 6, resizing 7, detailed placement with repair 14, the
tree stage 19, and the failed global route 85 with its pin access.

Not run at this commit, since the global route failed: timing on the global
route, detailed routing, the ECO and sign-off of either revision. The next
pass starts from main with the retimed ``oldest`` and must first clear the
storage port's hold buffers and the route's last 50 tracks.
