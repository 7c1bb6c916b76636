Sixteenth pass: the base's detailed route, ECO and sign-off
===========================================================

This record carries the sixteenth pass's base (``27_base_global_route.rst``,
RTL ``a11a848``, flow of ``f51aac1``) from its global route towards the end
of ``make signoff``. The run is ``make signoff SIGNOFF_ARGS=--record`` in a
clone of ``0ba8312``, on the global-route stage's build from the clean clone
of record 27. The two clones have the same RTL and flow. The later commits
change documents and the ``signoff`` target's arguments only.

Detailed routing
----------------

The router ran from ``5_1_grt.odb`` at fourteen threads with jemalloc to its
end iteration of 16, in 3 h 39 min with a peak of 48.0 GB (about 7 GB in
swap). Iteration 14 ended with 122 violations and 2,373,816 um of wire, as in
the route of record 27, which was stopped in iteration 15.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after each
     - Minutes each
   * - 0 to 2
     - 100,525, 37,025, 35,284
     - 29, 40, 26
   * - 3 to 8
     - 5,292, 2,279, 1,416, 927, 782, 593
     - 13, 4, 3, 2, 2, 4
   * - 9 to 13
     - 502, 421, 322, 185, 173
     - 4, 7, 6, 5, 13
   * - 14 to 16
     - 122, 92, 79
     - 11, 14, 30

The 79 violations left (18 shorts, 39 end-of-line keep-outs, 10 end-of-line
spacings, 8 metal spacings, 3 cut spacings, 1 cut short) all lie in one
area of 10 by 10 um, at x = 104.3 to 114.6 um and y = 49.6 to 59.7 um, just
north-west of the first transition table's macro (116.2 to 149.5 by 2.2 to
49.0 um). It is the corner where the global route of record 27 was last
over capacity. Most nets in the shorts are the key hash's prefix sums
(``u_keyhash.prefix_level[2].sum[*]``)::

   [INFO DRT-0199]   Number of violations = 79.
   Viol/Layer          M2     V2     M3     V3     M4     M6     V6
   Short               11      1      3      0      3      1      0
   eolKeepOut          21      0      6      0     12      0      0

The ECO
-------

``flow/eco.tcl`` read the router's database with its own extraction at SS
and FF:

.. list-table::
   :header-rows: 1

   * - Router database, extracted
     - SS
     - FF
   * - Setup WNS, TNS
     - -357.0 ps, -50.9 ns
     - +20.9 ps
   * - Hold WNS, TNS
     - +7.2 ps
     - -40.2 ps, -0.29 ns
   * - Slew and capacitance violations
     - 529 and 1
     -
   * - Router violations
     - 79
     -

Its repair buffered 121 nets for slew (80 buffers), sized 2,113 cells for
setup in 8 minutes, which took the resizer's estimate from -357.0 ps to
-63.5 ps (115 endpoints), and added 228 hold buffers, which met hold by its
estimate. It then routed 6,093 changed nets and the 347 scan-enable nets of
the descriptor queue again.

The ECO did not end. The incremental global route and the legalization
went through, but the detailed route that follows ran much as a full route
does. It reported 39,211 violations at 60% of its iteration 0, 18 minutes
in, with up to 37.6 GB of memory, against 6,093 changed nets. The
thirteenth pass's ECO route counted 44,414 at half of its iteration 0. We
have not read those violations. About 22 minutes in, the route stopped on
a pin without access::

   [ERROR DRT-1231] Pin u_recbuf.queue_bank\[1\].slot\[6\].span\[28\]$_DFF_P_/D does not have access point
   [WARNING FLW-0506] detailed route stopped on 1 pins without access, 1 of their nets are routed again

The second try had reached 93,525 violations at 80% of its iteration 0 when
the kernel stopped it for want of memory, 33 minutes in and about 1 h 30 min
after the ECO had started. We had started a sign-off of the router's
database beside it (below), and the two did not fit in the machine's 47 GB
and 40 GB of swap::

   Out of memory: Killed process 3702 (openroad.bin) total-vm:80574984kB, anon-rss:30985784kB

``make signoff`` therefore stopped in the ECO with exit status 2. At the
rate of its first iteration, the ECO's route would take about as long as the
router's own, so the flow from the global route to the end of sign-off
would take about nine hours on this machine.

Sign-off
--------

Once the router had written its database, we copied the build and ran
``make signoff -o eco`` on the copy, in a clone of ``0ba8312``. Make then
takes the ECO as done, so fill, the final report, the GDS, the whole
sign-off run and the project's own checks ran on the router's database, as
on the thirteenth pass (``21_thirteenth_pass_signoff.rst``).

.. figure:: routed_sixteenth_pass.png

   Base on the router's database of the sixteenth pass, after fill: macros
   purple, flip-flops green, other cells and fill blue, keep-out red, pins
   orange.

The run took 1 h 42 min and ended::

   SIGNOFF FAIL jpf-base (not signed off): 18 passed; failed: routing, lvs; open: bench, coverage, mutants, gatesim, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - size, structure, design, placement, grid, equiv, crossings, drc, rtl, parasitics, corners, power, ir, sdc, macros, constrained, layers
     - pass
     - crossings 12 of 12; no marker in the judged rules (126,831 in rules that stock blocks break too); static drop 1.45% at 190.7 mW (estimate)
   * - routing
     - fail, now listed
     - 16 of 20 items fail on the router's 79 violations
   * - lvs
     - fail, now listed
     - 11 shorts among the key hash's prefix sums, one of them to VDD
   * - slack
     - open
     - setup -357.0 ps at SS (1,373 endpoints, TNS -50.9 ns), -20.9 ps at TT, met at FF; hold -40.2 ps at FF (33 endpoints), -8.9 ps at TT
   * - clocks
     - open
     - 14 of 16 items; clock slew up to 400.8 ps at TT on 27 of 30,513 clock pins, at predicate 4's constant-order flops
   * - electrical
     - open
     - 524 pins over the slew limit at SS (worst 934 ps), 1 over capacitance (38.4 fF against 23.0)
   * - bench, coverage, mutants, gatesim
     - open on the listed rows
     - the backlog (945) and record-pairs (852) runs fail, as on the RTL
   * - record
     - open
     - ``runs/signoff.csv`` holds the third pass's figures

The worst setup path stays on the descriptor queue's read path::

   fail setup/func/SS: -0.35703 ns (at least 0), u_recbuf.fetch_select[0][9]$_DFFE_PP_/QN to u_recbuf.read_span[0][44]$_DFFE_PP_/D; 1373 of 63757 endpoints miss, by 50.88 ns in all

The project's own checks then passed on ``6_final.odb``: 30,497 scan flops
in 12 chains, the SLVT share (13.2%, 22,820 of 173,337 cells), the verdict
latency (13 and 17 cycles), the utilization (51.0%) and the floorplan
check. Setup is 56 ps better than on the thirteenth pass's router database
(-413.5 ps), and hold at FF is 12 ps worse (-28.0 ps).

.. list-table::
   :header-rows: 1

   * - Base, router's database
     - Thirteenth pass (``a540d43``)
     - Sixteenth pass (``a11a848``)
   * - Router violations at the end
     - 0 after iteration 13
     - 79 after iteration 16
   * - Setup at SS, hold at FF
     - -413.5 ps, -28.0 ps
     - -357.0 ps, -40.2 ps
   * - Slew limit, pins over at SS
     - 481
     - 524
   * - Clock slew at TT
     - 194 ps
     - 400.8 ps
   * - Wire
     - 2,452,513 um
     - 2,373,872 um

The final revision
------------------

Beside the base's route, the final revision ran from a clean clone of
``aa252b6`` (flow of ``f51aac1``) through ``make grt VARIANT=final``. Its
placement and tree stage repeat the fifteenth pass's (setup -83.6 ps, hold
+3.85 ps after the tree stage). Its global route ended without overflow
after 17 passes (22 min 43 s), with 2,825,618 um of wire. The stage's repair
took it from -458.5 ps of setup and -46.3 ps of hold (1,889 and 561
endpoints) to -162.2 ps of setup (TNS -51.7 ns) and -14.1 ps of hold, on
global-route parasitics. Its detailed route has not run, since it needs the
machine's memory to itself.

What failed or went unchecked
-----------------------------

``make signoff`` on main has still not been seen to end. It stopped in the
ECO with exit status 2 when the kernel ran out of memory, and the ECO's route
had not finished its first iteration by then. The router's own database
holds 79 violations, so the sign-off above is not of a layout that could be
handed off. The ECO's effect on timing is not measured on this pass. We did
not record the figures with ``--record``, since the database is not the
flow's final one. We did not read the ECO route's violations, nor why the
router left the 79 violations at the transition table's corner.
