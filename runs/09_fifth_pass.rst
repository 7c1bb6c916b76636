Fifth pass: the descriptor queue as arrays, and slow clock leaves
==================================================================

This pass is the first ``make signoff`` from a clone of the repository since
the third pass, and the first flow run of the RTL as merged after the freeze
(the packer and record-buffer retiming and the copies of ``gap_start`` and of
the key hash's chunk). Synthesis ran from the RTL at ``0fc4bb3``, eight
threads, both corners loaded. It has two tries. The first (flow ``0fc4bb3``
with the clock hook of ``bf1e1ad``) ran to global routing and was stopped
there. The second (flow ``d95f2a3`` with the clock hook of ``8f24184``) took
the same synthesis and floorplan, whose inputs had not changed, and restarted
from global placement.

Where the fourth pass overflowed
--------------------------------

The fourth pass's overflow sat in the record buffer's descriptor queue. The
queue is 256 slots of 40 bits in flops, two banks of 128, and each slot has a
clock gate for its 32-bit span and one for its 8-bit match. Its placed
database shows how the placer had arranged them. The 32 span flops of slot 0
of bank 0 lay anywhere from x 93 to 157 um and y 166 to 215 um, that is, over
the whole bank, because the placer gathers the flops by bit (each bit's
flops feed one AND-OR tree of the read). Every one of the 512 gated slot
clocks, each built by the tree builder as a root buffer and four leaves, and
every read select then crossed the whole bank. The congestion report names
these nets in most of its gcells there::

   violation type: Horizontal congestion
     srcs: ... net:clknet_2_3__leaf_u_recbuf.queue_bank\[0\].slot\[93\].span_clock
           net:clknet_2_3__leaf_u_recbuf.queue_bank\[0\].slot\[68\].span_clock ...
     comment: capacity:17 usage:19 overflow:2

Queue arrays
------------

``flow/queue_array.tcl`` (``PRE_GLOBAL_PLACE_TCL``, from ``0fc4bb3``) places
each bank as an array before global placement: one slot a row, one bit a
column, and a free row under each slot row for the read logic. The cells stay
fixed. Bank 0 stands between the two record-buffer groups and bank 1 under
the east group (specification, Descriptor queue arrays). On the globally
placed database of the first try the placer had filled the free rows of the
arrays with 3,341 and 3,837 cells, 424 and 489 um2 of the 1,872 um2 of free
rows in each, so each array as a whole sits at the placement density of 0.62.

The same commit lets hold repair use the HB delay cells, which the platform
bars with every weak cell. They give more delay for their area than a buffer.

First try
---------

Placement closed as in the fourth pass. From the detailed-placement log::

   0* | ... | -169.401 | -3503.3 | -12546.7 | 345 | u_pack.token_read\[11\]$_SDFF_PP0_/D
   tns max -46.40
   wns max -4.41

The clock hook of ``bf1e1ad`` buffered every clock wire over 40 um
(``repair_clock_nets``) to meet sign-off's clock slew bar. It found 123 nets
and inserted 186 buffers, and the trees came out later and wider than in the
fourth pass (``flow/clock_report.tcl``, SS, placement parasitics)::

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9499    575.8    683.0    107.3     30.6
   core_clk   gated       20312    561.0    709.9    148.9     42.7
   core_clk   macro          16    562.9    668.8    105.9    101.5

Balancing then took 1,775 delay buffers and left the registers at 594 to 700
ps and every sink at 570 to 722 ps. Hold repair needed 4,484 buffers where the
fourth pass needed 11,369, and hold was met (+4.0 ps), but it cost setup on
51 endpoints (-100.6 ps, TNS -2.2 ns).

Global routing still overflowed by 3,141 tracks after five passes (2,488 in
the fourth pass), and we stopped it. The map had moved. Almost all of it lay
in two narrow upright strips, along the east edge of each array (1,722 tracks
at x 235 to 250 um beside bank 1, 372 at x 150 to 162 um beside bank 0), all
of it horizontal congestion. The nets in those gcells were the match clocks'
trees, the slots' write enables and a few long nets passing by. The placer had
put each bank's 256 clock gates east of its array, where the free rows end,
so every slot's enable and gated clock ran east along the rows into the same
few gcells.

Second try
----------

Two changes followed from the first try.

* ``69de43e`` and ``d95f2a3``: each slot's two clock gates stand in its row,
  the span gate between span bits 16 and 15 and the match gate before the
  match bits, so each gate's clock net stays inside its row and its enable
  ends there. ``d95f2a3`` fixed a fault of ``69de43e``: a tap column inside
  bank 1 shifted the columns east, past the window in which the script looked
  for taps, and detailed placement stopped on 90 flops over taps (DPL-0033).
* ``8f24184``: the clock hook no longer buffers every long clock wire. On the
  first try's placement the trees without that step arrived at 498 to 542 ps
  for the registers (44 ps) and 450 to 548 ps for the gated sinks, and 124
  clock pins read over 60 ps of slew at SS, in 15 leaf nets 50 to 120 um
  across (the predicates' constant registers, the SRAM clocks, one stage
  clock). The hook now splits only those leaves, each into two halves by
  distance from its driver with a new buffer at the centre of each half, for
  up to three rounds. In a trial on that placement this left no clock pin
  over 60 ps at SS, with 40 buffers, and the registers at 498 to 597 ps.

The second try placed as the first (``flow/place_repair.tcl``)::

   0* | ... | -153.416 | -6636.1 | -16232.0 | 365 | u_recbuf.read_span\[0\]\[11\]$_DFFE_PP_/D
   final | ... | 0.494 | -312.5 | 0.0 | 0 | u_pack.beats_ahead\[3\]$_SDFFE_PP0P_/D
   tns max -55.94
   wns max -6.66

The clock hook split 22 leaves in its first round, 4 in the second and 2 in
the third (56 buffers). After balancing (1,953 delay buffers in two rounds)::

   clock      kind        sinks   min_ps   max_ps   spread max_slew
   core_clk   register     9499    499.4    601.9    102.6     42.9
   core_clk   gated       20312    534.9    614.4     79.5     58.2
   core_clk   macro          16    481.8    529.9     48.1     51.7
   host_clk   register      462    168.9    187.8     18.9     32.8

Every clock pin is now under 60 ps at SS, but the split leaves arrive up to
60 ps after the rest of the register tree, and the balancing script moves only
whole gated branches and the register tree's root. The registers therefore
spread over 103 ps. Hold repair (HB cells allowed) found 5,825 endpoints and
ended on its own after 3,724 buffers with hold met (+4.6 ps), but it left
setup at -207.3 ps on 72 endpoints (TNS -3.5 ns), where the tree stage's
setup repair had reached +0.009 ps before it. We take the skew as the cause.

Global routing came much closer. From the congestion reports after five and
ten passes::

   passes   gcells over   tracks over
        5           955         1,199
       10           589           671
       15           297           325
       20           561           641

All of it is horizontal congestion, and almost all lies in and around bank 1
(x 190 to 255 um, y 40 to 140 um), in narrow upright strips at the columns of
the clock gates and taps inside the array. The nets there are the
scan-enable tree (937 mentions in the gcells over capacity), the transition
tables' row outputs on their way north from the south macros (714), the
remaining subtrees that the tree builder still builds under each span gate
(about 1,250 together with the match clocks), and the automaton state. Bank 0,
away from that traffic, has only a few gcells left. Like the fourth pass's
route, which rose again from 701 to 830 tracks between its tenth and fifteenth
passes, this one turned after its fifteenth pass and rose to 641 tracks by
its twentieth, so it is not converging either, only lower. It was still
running at the time of this record, without a detailed route or sign-off run.

Overflow after five passes of the second try (``flow/congestion.py``; macros
lilac, keep-out red, gcells over capacity by one, two and three or more
tracks in yellow, orange and red):

.. image:: congestion_fifth_pass.png

The placed second try (``flow/picture.py``; the two arrays are the solid
blocks of flops north of the keep-out and under the east record-buffer
group, with the gate and tap columns in them):

.. image:: placed_fifth_pass.png

Next
----

Bank 1 stands in the path of the transition tables' outputs and of the
automaton state, which cross it on their way north. The next pass should move
it out of that path, or give it two free rows a slot, and have the tree
builder leave the slot gates' nets alone (the gate beside its flops can drive
them) so that their subtrees disappear. The register tree needs a balance
at the leaf level after the slow leaves are split.


Final revision at placement
---------------------------

Beside the second try, ``make place VARIANT=final`` ran from a clone of
``62f7aa1`` with the same scripts, the queue arrays included. Synthesis gave
165,473 cells. Placement repair, bounded as for the base, took setup from
-351.8 ps to -160.0 ps (TNS -27.0 ns), worst at the first automaton stage's
row registers (``u_automata.row\[724\]``), so the final misses the
placement target of -47 ps that the base meets::

   0* | ... | -351.834 | -15008.3 | -106377.6 | 862 | u_automata.row\[668\]$_DFF_P_/D
   final | ... | -159.983 | -5215.8 | -26287.1 | 471 | u_automata.row\[724\]$_DFF_P_/D

What was not run
----------------

Neither try reached detailed routing, so this pass has no routed timing, DRC,
LVS, electrical or IR figure, and the sign-off run of ``make signoff`` did not
start. The ECO stage did not run. Our scan check was not run on this pass's
tree-stage database, and the first try's tree was not judged beyond the
figures above.
