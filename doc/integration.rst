Felgueiras-JPF integration notes
================================

``jpf`` is a flat hard block, one of the sixteen path-filter engines of the
chip. It takes the storage stream on its west edge and sends matching records
to the host fabric on its east edge. It comes in two revisions, ``base`` and
``final``, in one outline with the same pins, so the chip floorplan does not
change when the final revision replaces the base. These notes give what the
chip needs to place, power and time the block, and how we rebuild the views
that we hand over. The signals and their behaviour are in the interface
document, and the function, floorplan and budgets in the specification.

The block is not signed off yet. Figures marked "third pass" come from the
views that ``make handoff`` built on the routed database of the third pass
(``runs/07_third_full_pass.rst``, commit ``6932ba5``, RTL ``80c1d2c``).
Figures marked "thirteenth pass" come from the sign-off run on the
thirteenth pass's routed base (``runs/21_thirteenth_pass_signoff.rst``, RTL
``a540d43``), which routed without a violation but misses setup and hold
inside the block, because the flow's timing ECO has not yet run to its end
on it. Pins, outline, keep-out and supply pins are fixed and will not move.
Figures that the closure run will give are marked "closure run" and name the
file that they will be read from.

Outline and pins
----------------

The die is 331.56 x 222.48 um, with the core 2.16 um inside it on every side.
The outline is fixed at RTL freeze and is the same in both revisions. Signals
use M1 to M7, and M8 and M9 carry the block's power alone.

Every signal pin is a 0.2 um shape on the die edge, on M4 (24 nm wide) or M6
(32 nm wide). The pins are placed from the committed pin-order file
``flow/jpf.pins``, which both revisions read and which is handed over with the
views. The positions below are the lower and upper ends of each group, in um
from the south edge of the die, as the third pass's abstract gives them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - From (um)
     - To (um)
   * - ``in_data[127:0]``
     - west
     - 3.36
     - 62.37
   * - ``in_valid``, ``in_kind[1:0]``, ``in_credit``, ``core_clk``, ``core_rst_n``
     - west
     - 62.83
     - 65.18
   * - ``in_data[255:128]``
     - west
     - 65.62
     - 124.58
   * - ``test_mode``, ``scan_en``, ``scan_in[11:0]``
     - west
     - 125.04
     - 131.10
   * - ``out_data[127:0]``
     - east
     - 54.14
     - 101.92
   * - ``out_valid``, ``out_kind[1:0]``, ``out_count[5:0]``, ``out_credit``, ``host_clk``, ``host_rst_n``
     - east
     - 102.24
     - 106.40
   * - ``out_data[255:128]``
     - east
     - 106.75
     - 154.53
   * - ``out_end[31:0]``
     - east
     - 154.85
     - 166.56
   * - ``out_match[127:0]``
     - east
     - 166.90
     - 214.62
   * - ``scan_out[11:0]``
     - east
     - 214.99
     - 219.17

The bits of the wide buses alternate between the layers. The even bits of
``in_data``, ``out_data``, ``out_end``, ``out_match``, ``scan_in`` and
``scan_out`` are on M4 and the odd bits on M6. In ``in_kind``, ``out_kind``
and ``out_count`` it is the other way round. Of the single pins, ``core_clk``,
``host_clk``, ``in_valid``, ``out_valid`` and ``test_mode`` are on M4, and
``core_rst_n``, ``host_rst_n``, ``in_credit``, ``out_credit`` and ``scan_en``
on M6.

The north and south edges have no pins. The storage interface that abuts the
west edge should follow the same order, and the exact position and layer of
every pin is in the LEF abstract.

Supply pins and IR drop
-----------------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid:
15 straps of each net, 1.6 um wide, running south to north from
y = 2.151 um to y = 220.329 um. The ``VSS`` straps start at x = 5.36 um and
the ``VDD`` straps at x = 7.96 um, both at a pitch of 21.6 um. The chip grid
connects to them on M9. The abstract's M9 obstructions cover each pair of
straps with the 1 um gap between them and nothing else, so the 17.4 um between
neighbouring pairs is free on M9.

The specification holds the static drop inside the block to 3% of the supply
on each rail, fed over these M9 pins, with every SRAM taken as active (76 mW
for the sixteen macros) and the cells at the power of the workload run. In
the chip the drop of the chip grid down to these pins adds to the drop inside
the block. The chip's budget must therefore leave the block its share, which
is at most 3% on each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - Thirteenth pass
     - Closure run
   * - Power at the workload (typical corner)
     - 183 mW
     - 188 mW
     - to be read from sign-off's ``power_mw`` on the closure run
   * - Static drop inside the block, ``VDD``
     - 1.57%
     - 1.53%
     - to be read from sign-off's ``ir_drop_pct`` on the closure run
   * - Static drop inside the block, ``VSS``
     - 1.63%
     - 1.43%
     - as above

These figures rest on the SRAMs' typical-only Liberty and on the
specification's macro powers, so they are estimates.

Process monitor keep-out
------------------------

The chip's process monitor sits over this engine. The block leaves it a
keep-out of 25 x 25 um, centred at (133.056, 122.148) um in die coordinates,
which is 40% of the core's width from the west edge and 55% of its height
from the south. With its 2 um halo the keep-out covers
(118.556, 107.648) to (147.556, 136.648) um. It holds no cells of the block
and no wires on M1 to M4. The block's M5 to M9 wires and straps may cross
it. The keep-out is in the same place in both revisions.

Inside the block the keep-out is a placement blockage and an M1 to M4
routing obstruction. The abstract leaves it open instead, with no
obstruction on M1 to M4, or on the implant layers, over the whole
29 x 29 um. The block's own M5 to M9 shapes over it are kept as
obstructions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - In ``func``
     - In ``shift``
   * - ``core_clk``
     - west
     - 1.06 GHz (0.943 ns)
     - 100 MHz
   * - ``host_clk``
     - east
     - 800 MHz (1.25 ns), asynchronous to ``core_clk``
     - 100 MHz

The block's port budgets (380 ps outside on the ``in_`` ports against
``core_clk``, 625 ps outside on the ``out_`` ports against ``host_clk``, and
25% of the shift period on the scan ports) count from the mean clock arrival
at the block's registers, not from its clock pins. The chip must therefore
clock the storage interface and the host fabric registers that face the block
about one insertion delay after the block's clock pin. A tree builder can read
that insertion from the timing models, which give it as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin.

Insertion from the clock pin to the registers, in ps, at the two corners of
the timing models, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass, SS
     - Third pass, FF
     - Thirteenth pass, SS
     - Thirteenth pass, FF
     - Closure run
   * - ``core_clk`` mean arrival at the registers
     - 478
     - 309
     - 534
     - 344
     - to be read from the line "Mean clock arrival at the registers" in
       ``model_ss.log`` and ``model_ff.log`` under
       ``build/handoff/work/base/logs/`` of the closure run's
       ``make handoff``
   * - ``core_clk`` clock tree path, min to max
     - 390 to 610
     - 255 to 412
     - 448 to 686
     - 287 to 470
     - to be read from the ``core_clk`` pin of ``jpf_ss.lib`` and
       ``jpf_ff.lib`` of the closure run
   * - ``host_clk`` mean arrival at the registers
     - 121
     - 80
     - 100
     - 63
     - as for ``core_clk``
   * - ``host_clk`` clock tree path, min to max
     - 96 to 147
     - 58 to 111
     - 88 to 116
     - 55 to 78
     - as for ``core_clk``

The thirteenth pass's figures come from ``make -j1 handoff`` on its routed
base, before any ECO, and the clock tree paths span the rising and falling
values of the model's clock pin. Neither pass's clock trees are final, so
the chip should balance to the closure run's figures, not these.

Resets
------

``core_rst_n`` (west) and ``host_rst_n`` (east) are active low and asserted
asynchronously. Each is released through a synchronizer inside the block, and
in ``shift`` ``test_mode`` bypasses the synchronizers. Each reset must be held
low for at least 20 ns with both clocks running, which is 21 ``core_clk`` and
16 ``host_clk`` cycles. The two resets may be asserted and released in any
order. What each port does around a reset, and the first cycle at which it
accepts a transfer or a credit, are given in the interface document, Resets.
The fabric must hold ``out_credit`` low while ``host_rst_n`` is low.

The chip can treat both resets as asynchronous inputs. Inside the block the
path from each reset pin to its synchronizers is bounded by one period of its
clock, so the timing models carry a setup arc from each reset to its clock
and no hold arc. The chip may time that arc or set a false path on it.

Timing models
-------------

The timing models are Liberty views of the block's ports against its own
clocks, written by OpenROAD's ``write_timing_model`` from the routed block
with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Library
   * - ``jpf_ss.lib``
     - SS, 0.63 V, 100 C
     - ``jpf_ss``, cell ``jpf``
   * - ``jpf_ff.lib``
     - FF, 0.77 V, 0 C
     - ``jpf_ff``, cell ``jpf``

Each model is written in an OpenROAD session that loads only its own corner.
Written from one session with both corners loaded, the fast model took the
slow corner's clock to output (``out_valid`` 365 ps at FF against 207 ps,
third pass), which would hide hold misses at the chip. The models are written
from the ``func`` constraints without their ``set_driving_cell``, because
``write_timing_model`` counts an input's driving cell into every arc from that
input, the clock pins' included. Kept, the drivers added 14 ps to the FF
model's clock tree paths and moved the inputs' setup and hold by up to 12 ps
(third pass).

Every arc counts from the block's clock pin, so it includes the insertion
above. For example, ``in_data[5]`` has a setup of about -360 ps and a hold of
about 400 ps against ``core_clk`` at SS, and ``out_valid`` follows the rising
``host_clk`` by 397 ps at SS and 207 ps at FF into 1.44 fF (third pass).

The models leave out the following, and the chip must allow for it.

- They model ``func`` only (``scan_en`` and ``test_mode`` low), so
  ``scan_en`` and ``test_mode`` have no arcs. The scan ports have their
  chain's arcs (chains 0 to 10 on ``core_clk``, chain 11 on ``host_clk``).
- They carry no on-chip variation and no clock uncertainty. The block's
  sign-off derates cells and nets by 5% early and late, which on the
  insertion above is about 25 ps at SS. The chip should derate the block's
  instance by the same 5%.
- Each arc is the corner's late value, also where the chip checks hold, and
  setup and hold are single numbers that do not depend on the input slew.
- There is no typical-corner model, no power data and no path inside the
  block, so the crossing between the two clocks is not in them.
- OpenSTA 3.1.0 applies a model's clock tree path a second time, as a "macro
  clock tree delay" row, when the chip's clocks are ideal. The inputs' setup
  then reads too pessimistic by the minimum insertion and their hold too
  optimistic by the maximum (by 582 ps at SS). With propagated clocks it does
  not, so time the block with propagated clocks.

The block's SRAMs have only a typical Liberty. The block's sign-off derates
them by 10% at every corner, and both models are written with that typical
view, so every figure of the block that passes through an SRAM is an
estimate. No port path passes through an SRAM, since every port is
registered, but the block's own setup and hold results do.

Port timing against the models
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We read each model in OpenSTA under a wrapper with propagated clocks, the
block's port budgets and uncertainty, and the outside delays counted from the
mean arrival above. The worst slack of each group, in ps (third pass):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``in_valid``, ``in_kind``, ``in_data``
     - 274
     - 37
     - 389
     - 9
   * - ``in_credit``
     - 264
     - 243
     - 410
     - 117
   * - ``out_valid``, ``out_kind``, ``out_data``, ``out_count``, ``out_end``, ``out_match``
     - 259
     - 131
     - 429
     - 59
   * - ``out_credit``
     - 536
     - 15
     - 561
     - 5

These carry no on-chip variation, so the smallest hold figures (5 to 37 ps)
are below the derate that the chip adds. The closure run's figures will
come from the same reading of its models.

Hand-off views
--------------

``make -j4 handoff`` writes the views of one revision, chosen by ``VARIANT``
(``make -j4 handoff VARIANT=base`` or ``VARIANT=final``), into
``build/handoff/VARIANT/``, on four threads at most (the extraction takes
three, set by ``HANDOFF_THREADS``). It reads the flow's results of that revision
(``6_final.odb``, ``6_final.gds`` and ``6_final.v`` under
``build/VARIANT/results/asap7/jpf/VARIANT/``) and runs ``make final`` first
when they are missing. ``HANDOFF_RESULTS`` points it at another routed result
instead. Logs and the intermediate files go to ``build/handoff/work/VARIANT/``,
and ``make clean-handoff`` removes both folders. None of the views is
committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``jpf.gds``
     - the routed layout
     - copied from the flow
   * - ``jpf.v``
     - the final netlist, scan chains included, without physical-only cells
     - copied from the flow
   * - ``jpf.pins``
     - the pin-order file
     - copied from ``flow/jpf.pins``
   * - ``jpf.lef``
     - the abstract: outline, signal pins on M4 and M6, supply pins on M9,
       obstructions, and the opening for the process monitor
     - ``flow/handoff_abstract.tcl`` (``write_abstract_lef``)
   * - ``jpf_ss.spef``, ``jpf_tt.spef``, ``jpf_ff.spef``
     - the parasitics of the routed layout
     - ``flow/handoff_extract.tcl``, OpenRCX as in the flow's final report
   * - ``jpf_func.sdc``, ``jpf_shift.sdc``
     - the block's constraints of each mode, in ps and fF
     - ``flow/handoff_sdc.tcl`` (``write_sdc``) from ``constraints/``
   * - ``jpf_ss.lib``, ``jpf_ff.lib``
     - the timing models
     - ``flow/handoff_model.tcl`` (``write_timing_model``)

The kit's SRAM macros have no layout. The GDS holds the sixteen SRAM
instances as empty cells under the kit's names (``fakeram_256x64``,
``fakeram7_64x256`` and ``fakeram_256x128``), as the flow's GDS merge allows,
and the chip's merge must fill them with the memories' layout.

The kit has one set of extraction rules, so the three SPEF files hold the same
extraction, each under its corner's name. The extraction equals the flow's own
``6_final.spef`` except for the date line. The SDC files are written on the
routed block from the committed constraints, so they need none of the
project's scripts. Their port delays name a register's clock pin
(``-reference_pin``), the one nearest the mean arrival at SS, so that the
budgets count from the mean arrival as in sign-off.

ORFS's own ``generate_abstract`` target does not serve here. It loads every
corner of ``CORNERS`` in one session, reads the flow SDC with its driving
cells, and its abstract closes the keep-out.

On the third pass's database, ``make -j4 handoff`` took 15 and 17 minutes in
two runs on a shared machine. The extraction took 6 to 7 minutes (with the
abstract beside it), the two SDC sessions about 4 and the two model sessions
6, at most 3.3 GB a session. The second run, from a clean export of the
committed scripts, wrote the same LEF, SDC and Liberty files byte for byte,
and a third call found nothing to do.

We read the views back as follows (third pass).

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - GDS
     - KLayout
     - One top cell ``jpf`` of 331.56 x 222.48 um, with the SRAM cells empty.
   * - Netlist
     - OpenSTA, linked under the wrapper against the timing models, and
       with the SPEF below
     - Every port of ``jpf`` is found in the models, and every net of the
       SPEF in the netlist.
   * - LEF
     - OpenROAD, with the ASAP7 technology LEF
     - 718 pins, 276 on the west edge and 440 on the east, each on M4 or M6
       as the pin-order file places it, and ``VDD`` and ``VSS`` on M9. No
       M1 to M4 or implant obstruction over the keep-out.
   * - Liberty
     - OpenSTA 3.1.0, under a wrapper
     - Every output has a clock to output arc, every stream and scan input
       has setup and hold, and the FF clock to output is about half the SS
       one. The port slacks are given above.
   * - SPEF
     - OpenSTA, ``jpf_tt.spef`` onto ``jpf.v`` with the typical Liberty (the
       other two files are byte for byte the same)
     - Every driver with a load is annotated. The 2,116 drivers without
       parasitics drive nothing (the clock tree's 1,852 dummy loads and 264
       unused SRAM read outputs).
   * - SDC
     - OpenROAD on the routed block with ``check_setup``, and the model
       sessions, which read ``jpf_func.sdc`` without its drivers
     - ``func`` is clean. In ``shift``, OpenSTA leaves 30,311 endpoints
       unconstrained (scan inputs of the flops and the scan outputs), the
       same number as with the committed shift constraints read the same
       way, so writing the file changed nothing there. Why OpenSTA finds no
       path to them in ``shift`` is still open.

Final revision
--------------

The final revision adds array-index steps to the path expressions. It adds
about 8% of logic inside the same outline and changes nothing that the chip
sees physically: outline, pins, pin order, keep-out and macro positions are
those of the base, and no port is added, because configuration travels in
the storage stream. The status beat's ``revision`` field reads 1 instead of
0. Both revisions must meet the same timing, power-grid and IR targets, and
both sets of views are handed back, built by the same target with
``VARIANT=final``. The final's timing models may differ from the base's in
their figures, not in their pins.
