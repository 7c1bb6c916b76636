# Felgueiras-JPF

Felgueiras-JPF (top module `jpf`) is one streaming JSON path filter engine of
the document-database offload chip. It takes a JSON byte stream in 32-byte
chunks from the storage interface, finds each record, runs eight path automata
and `NUM_PREDICATES` value predicates over it, and forwards the matching
records to the host fabric with an 8-bit match vector. The block is flat, in
ASAP7 at 1.06 GHz with 16 SRAM macros, built with OpenROAD-flow-scripts.

![Base of main's RTL after the sixteenth pass's detailed route and fill: macros purple, flip-flops green, other cells and fill blue, keep-out red, pins orange](runs/routed_sixteenth_pass.png)

The design is **not signed off**. Main's RTL is that of `a11a848`, which
keeps a held record's chunks while a status beat waits through any number of
chunks (`runs/22_status_wait.rst`) and when a host reset follows such a wait
(`runs/25_replay_after_reset.rst`). Its bench passes every run of both
revisions except two listed rate cases in which short records follow a long
one.

No layout of that RTL has been through `make signoff` to its end. The
eighteenth pass (`runs/30_eighteenth_pass.rst`) took both revisions from
clean clones through the global-route stage, where the base ends at
-172.9 ps of setup and -12.7 ps of hold and the final at -162.2 ps and
-14.1 ps at the slow and fast corners. The base keeps its south channel
mouths at half density for global placement, so that its global route has
no gcell over capacity there (`runs/29_south_channel_mouths.rst`). The
final keeps them free, since its global route failed with them. The final's
detailed route was running when that record was written, and the base's
has not run on this flow. Its last detailed route, on the sixteenth pass
without the blockage, ended with 79 violations at the first mouth, and a
sign-off of that router database failed on routing and LVS (11 shorts) and
on timing (`runs/28_base_route_signoff.rst`).

A clean build of the base takes about four hours to the end of its global
route and about 9 h 20 min to the end of sign-off without the ECO, whose
route ran about as long again on the sixteenth pass. Detailed routing
needs nearly all of the machine's memory, so the revisions route one at a
time. The ECO now keeps the wires of cells that change only threshold
voltage, which are most of the resizer's moves (`0fa6331`). That change
has run on the kit's `gcd` example only.

The last base whose router database was clean and signed off is the
thirteenth pass, of the RTL before both record-buffer mends (`a540d43`,
`runs/21_thirteenth_pass_signoff.rst`). That RTL overwrites a passing
record's bytes after a long status wait and after a host reset that follows
one. No pass has met the clock yet. `runs/signoff.csv` still holds the third
pass's figures, so sign-off's record check fails against it.
`signoff/pending` lists each miss with its cause.

The final revision (array-index steps) is a patch set in `eco/` on the base
RTL and testbench. `make signoff VARIANT=final` builds and signs it off with
its own configuration, `signoff/jpf_final.toml`.

## Targets

Each figure names its run. "Sixteenth pass" is
`runs/27_base_global_route.rst`, the base of main's RTL with the flow of
`f51aac1`, whose placement and tree stage repeat the fifteenth pass's
exactly. "Seventeenth pass" is `runs/29_south_channel_mouths.rst`, the
same RTL from clean clones of `4f3f3e8` with the mouth blockage of
`b025b2b`. "Eighteenth pass" is `runs/30_eighteenth_pass.rst`, the same
RTL and flow from clean clones of `47433e5`, which repeat the seventeenth
pass's base and the final of `4f3f3e8` exactly up to the global route.
"Fifteenth pass" is `runs/26_fifteenth_pass.rst`, built from clones of
`a11a848` (flow of `941f2b8`), the layout of main's RTL, routed on the
final revision only. "Fourteenth pass" is
`runs/24_fourteenth_pass.rst`, of `deceaee`. "Thirteenth pass" is
`runs/20_thirteenth_pass.rst`, built from a clone of `a540d43`, and
"thirteenth pass sign-off" is `runs/21_thirteenth_pass_signoff.rst`, the same
base layout routed and signed off from a clone of `617b210`. The routed rows
therefore hold for the RTL before the two record-buffer mends. "Third pass" is
`runs/07_third_full_pass.rst`, built from `6932ba5` (RTL `80c1d2c`). Figures
that rest on the SRAMs' typical-only Liberty are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained input rate (`bench_chunks_per_kcycle`) | at least 999 | 1000 | `signoff run --only lock,design,bench` on `debfa01` | met |
| Review throughput cases (short records, array values, half-filled backlog) | at least 999 | 1000, 1000 and 1000 | same run | met |
| Backlog with one short record a chunk (`+test=backlog`) | at least 999 | 945 over rounds 24 to 31; 944.4 to 945.1 at nine phases of the two clocks (`runs/22_status_wait.rst`) | same run | missed (listed) |
| Record pairs (`+test=record_pairs`) | at least 999 | 852 over rounds 16 to 23; 852.3 to 853.2 at nine phases; 852.8 to 853.0 over rounds 40 to 99 once settled, at ten phases (`runs/25_replay_after_reset.rst`) | same run | missed (listed) |
| Bench | every run passes | 14 of 16 items, the two listed rate runs failing | same run | open |
| Coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | cannot run while a bench run fails; on a copy of `26ed57f` whose two listed runs only print their figures, 100% of 2,106 lines, 99.9% of branches (706 of 707), 30 of 30 and 19 of 20 mutants | `signoff run --only coverage,mutants` on that copy | open |
| Cells | sign-off's bar of 150,000 without buffers and ties | 157,772 after synthesis, 140,708 as sign-off counts them; about three times the requirements' estimate of 50,000 | `signoff run --only size` on the fifteenth pass's synthesis | met |
| Utilization (specification's measure) | 50% | 51.0% (23,883 um2 of scan netlist cells over 46,862 um2, 50.96%) | `make check-floorplan` on the eighteenth pass's base global-route database | met within the check's 1% |
| Floorplan and scan rules (keep-out, pin sides, macro rows, 12 chains) | as specified | all held | same run | met |
| Setup at placement, `core_clk` (SS) | WNS no worse than -47 ps | -87.9 ps (TNS -2.13 ns) after detailed placement and repair, from -391.2 ps | fifteenth pass | missed |
| Clock tree (SS, placement parasitics) | skew about 60 ps for `core_clk`, 40 ps for `host_clk`; slew 60 ps | `core_clk` registers 576.7 to 628.3 ps (51.7 ps), gated registers 543.5 to 629.6 ps (86.1 ps), SRAMs 474.2 to 605.2 ps; `host_clk` 139.9 to 154.3 ps (14.5 ps); clock slew at most 61.1 ps | fifteenth pass | missed (gated spread and slew) |
| Hold and setup after the tree stage (SS and FF, placement parasitics) | no endpoint | hold +4.57 ps after 3,183 hold buffers; setup -14.2 ps (23 endpoints, TNS -0.04 ns) | fifteenth pass | hold met, setup missed |
| Scan shift through the 12 chains | every bit through | 30,483 flops in 12 chains, every bit out as shifted in | `make check-scan` in the thirteenth pass sign-off, on `6_final.odb` | met |
| Global routing | no overflow | none after 15 extra passes (34 minutes), 2,710,824 um of wire | eighteenth pass | met |
| Timing on the global route (global-route parasitics) | nearly met before detailed routing | before the stage's repair setup -329.4 ps (1,215 endpoints) and hold -81.7 ps (1,983 endpoints), gated registers 655.9 to 788.5 ps with up to 137.6 ps of clock slew; at the stage's end setup -172.9 ps (TNS -10.2 ns) and hold -12.7 ps, gated registers 656.2 to 782.1 ps with up to 166.9 ps of clock slew | eighteenth pass | open |
| Verdict latency | 16 cycles, 12 + ceil(n/4) above four events | 13 cycles for a last chunk of four events, 17 for the review's 20-event chunk (limit 17) | `make check-latency` on `a11a848` | met |
| Four-state reset simulation (Icarus) | no control output unknown after reset | `in_credit`, `out_valid` and the beat fields known in every cycle after reset | `make check-reset` on `a11a848` | met |
| Die area (sign-off goal) | 73,765 to 73,766 um2 | 73,765.5 um2 (331.56 x 222.48 um) | third pass | met |
| Detailed routing | to the router's own end | no violation after iteration 13 of 16 (2 h 21 min, peak 46.9 GB), 2,452,513 um of wire | thirteenth pass sign-off | met |
| Setup and hold, routed (SS, TT, FF; `func` and `shift`) | no negative slack | setup in `func` -413.5 ps at SS (1,417 endpoints, TNS -130.3 ns), -210.2 ps at TT, -97.4 ps at FF; hold -28.0 ps at FF (163 endpoints), -5.9 ps at TT (4 endpoints), met at SS | thirteenth pass sign-off, on the router's database | missed (listed) |
| Clocks, routed | sign-off's clock items, among them clock slew of at most 60 ps | 14 of 16 items; clock slew up to 194 ps at TT on 48 of 30,499 clock pins, at gated predicate registers, in both modes | thirteenth pass sign-off | missed (listed) |
| Slew and capacitance | Liberty's and the SDC's limits | 481 pins over the 320 ps slew limit at SS (worst 906 ps), 2 hold buffers over capacitance (36.5 fF against 23.0) | thirteenth pass sign-off | missed (listed) |
| DRC | no class of error beyond a stock block's | none in the judged rules, in 157 of 782 windows; 122,786 markers in 18 rules that stock blocks break too | thirteenth pass sign-off | met |
| Routing rules | the technology LEF's rules | every rule item passes | thirteenth pass sign-off | met |
| LVS | every pin and port on its net | no short or open; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins | thirteenth pass sign-off | met |
| Static IR drop | at most 3% per rail | 1.53% on VDD, 1.43% on VSS at 188 mW (estimate) | thirteenth pass sign-off | met |
| SLVT share | at most 35% of cells | 14.0% (24,149 of 172,698 cells) | `make check-threshold` in the thirteenth pass sign-off | met |
| Crossings | every crossing listed with its scheme | 12 of 12 items | thirteenth pass sign-off | met |
| Equivalence and netlist structure | routed netlist equal to the synthesized one and to the RTL (functional mode); no latch, loop or badly driven net | equiv, rtl and structure 6 of 6 items each | thirteenth pass sign-off | met |
| Gate-level simulation | the bench on the synthesized and routed netlists | 20 of 24 items, the two listed rate runs failing on both netlists | thirteenth pass sign-off | open (listed) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes | all written from `6_final.odb` (`doc/integration.rst`) | `make -j1 handoff` in the thirteenth pass sign-off | met on the router's database |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, with slack, clocks, electrical, the rate runs and the record listed | thirteenth pass sign-off | missed |
| Pin and macro positions | as in the committed reference | 718 pins, 16 macros and the outline as in the reference | `make check-positions` in the thirteenth pass sign-off | met |

The base of main's RTL, routed on the sixteenth pass and signed off on the
router's database (`runs/28_base_route_signoff.rst`, a clone of `0ba8312`):

| Target | Limit | Measured | State |
|---|---|---|---|
| Detailed routing | no violation | 79 after the end iteration of 16 (3 h 39 min, peak 48.0 GB), 2,373,872 um of wire | missed (listed) |
| ECO | runs to its end | stopped in its route's first iteration when memory ran out, about 1 h 30 min in | open |
| Routing rules and LVS | every rule item; no short or open | 16 of 20 routing items fail on the 79 violations; 11 shorts, one to VDD | missed (listed) |
| Setup and hold (SS, TT, FF; `func` and `shift`) | no negative slack | setup in `func` -357.0 ps at SS (1,373 endpoints, TNS -50.9 ns), -20.9 ps at TT, met at FF; hold -40.2 ps at FF (33 endpoints), -8.9 ps at TT (3 endpoints) | missed (listed) |
| Clocks | sign-off's clock items, clock slew at most 60 ps | 14 of 16 items; clock slew up to 400.8 ps at TT on 27 of 30,513 clock pins | missed (listed) |
| Slew and capacitance | Liberty's and the SDC's limits | 524 pins over the 320 ps slew limit at SS (worst 934 ps), 1 hold buffer over capacitance (38.4 fF against 23.0) | missed (listed) |
| DRC, IR drop, equivalence, crossings | as for the thirteenth pass | no marker in the judged rules; static drop 1.45% at 190.7 mW (estimate); equiv 6 of 6; crossings 12 of 12 | met |
| Own checks on `6_final.odb` | scan, SLVT share, latency, floorplan | 30,497 scan flops in 12 chains; 13.2% SLVT; 13 and 17 cycles; 51.0% | met |
| Whole sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`; failed: routing, lvs; open: bench, coverage, mutants, gatesim, slack, clocks, electrical, record | missed |

The final revision:

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Bench | as the base | 14 of 16 items, the base's two listed rate runs failing (945 and 852); every array-index rate case 1000 | `signoff run signoff/jpf_final.toml --only design,bench` on `debfa01` | open with the base's rows |
| Cells | sign-off's bar of 150,000 | 169,215 after synthesis; 150,475 as sign-off counts them, 475 over the bar | `signoff run signoff/jpf_final.toml --only size` on the fifteenth pass's synthesis | missed (listed) |
| Utilization in the base outline | about 54% | 53.6% at global placement (25,102 um2); pins, macros and outline as the base's | `make check-floorplan VARIANT=final` on the fifteenth pass's `gpl.odb` | met |
| Verdict latency and four-state reset | as the base | 13 cycles for a last chunk of four events, 17 for the 20-event chunk; every control output known | `make check-latency check-reset VARIANT=final` on `a11a848` | met |
| Setup at placement, `core_clk` (SS) | WNS no worse than -47 ps | -201.4 ps (TNS -45.0 ns) after detailed placement and repair, from -545.2 ps | fifteenth pass | missed |
| Tree stage (SS, placement parasitics) | no hold or setup endpoint | hold +3.85 ps after 3,319 hold buffers; setup -83.6 ps (629 endpoints, TNS -15.9 ns); `core_clk` registers 542.4 to 596.3 ps, gated registers 551.8 to 602.8 ps; clock slew at most 59.2 ps | fifteenth pass | hold met, setup missed |
| Global routing and its timing (SS) | no overflow; nearly met | none after 17 extra passes, 2,825,618 um of wire; before the stage's repair setup -458.5 ps (1,889 endpoints) and hold -46.3 ps (561 endpoints); at the stage's end setup -162.2 ps (TNS -51.7 ns) and hold -14.1 ps, gated registers 572.0 to 700.8 ps with up to 181.7 ps of clock slew | eighteenth pass | overflow met, timing open |
| Detailed routing | to the router's own end | no violation after iteration 16 (2 h 07 min, peak 44.5 GB), 2,465,037 um of wire | fifteenth pass | met |
| Setup and hold, routed, before the ECO (SS and FF, extracted) | no negative slack | setup -431.1 ps at SS (TNS -205.1 ns), -11.9 ps at FF; hold +4.5 ps at SS, -12.3 ps at FF; 581 slew and 5 capacitance violations | fifteenth pass, the ECO's first step | missed |
| Sign-off | SIGNOFF PASS | not run: the ECO, fill and sign-off had started and not ended | fifteenth pass | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off, as
well as OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (for the four-state reset simulation) and
Python 3. Detailed routing preloads jemalloc (Debian's `libjemalloc2`) where it
is installed, and needs about 48 GB of memory, so a 47 GB machine needs swap.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and then two branches side by side:
`signoff run signoff/jpf.toml --only lock,design,bench,coverage,mutants`, and
the flow through global placement followed by `signoff run --early` on the
placed database and the floorplan and scan check
(`scripts/check_floorplan.tcl`) with its planted-fault case. Every result
lands under `build/`.

| Target | What it does |
|---|---|
| `make cases` | regenerates the vectors in `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route` | the flow stage by stage |
| `make eco` | repairs the routed database and routes the changed nets again (`flow/eco.tcl`) |
| `make final` | the ECO, fill, the final report and the GDS |
| `make signoff` | builds to GDS and runs the whole sign-off and the own checks; it takes hours and stays out of CI; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks`, `make own-checks-detects` | scan shift, four-state reset, SLVT share, verdict latency, pin and macro positions, and each on its planted fault |
| `make handoff` | the hand-off views of a routed revision in `build/handoff/` (`doc/integration.rst`) |
| `make final-rtl`, `final-function`, `final-size` | the final revision's patched copy in `build/final/`, its function checks, and its size against the base |

Every flow target takes `VARIANT=final` for the final revision. Detailed
routing and the ECO run at fourteen threads (`DETAILED_ROUTE_THREADS`), the
other stages at eight.

## Open items

Each miss has its row in `signoff/pending`, with its cause.

- Timing is missed on the last routed base, the thirteenth pass, by 413 ps
  of setup at the slow corner and 28 ps of hold at the fast corner, with
  481 pins over the slew limit (`runs/21_thirteenth_pass_signoff.rst`). The
  worst paths run through the descriptor queue's read multiplexers into the
  record buffer's fetch select. On the global route the clock tree loses
  what it had at the tree stage. The flow fixes the SRAM stage registers
  beside their macro pins (`955de7c`), which cut the clock nets across a
  macro from 93 to 22 (`runs/24_fourteenth_pass.rst`). On the fifteenth
  pass's final a few clock leaves around the keep-out and the lookup macros
  still read up to 229 ps of slew on the global route, against under 60 ps
  at the tree stage, and the hold repair that followed cost setup
  (`runs/26_fifteenth_pass.rst`). A trial that splits such leaves at the
  obstacle (`runs/clock_leaf_split.patch`, on `flow/clock_repair.tcl` of
  `a11a848`) removed those leaves but not leaves that turn a corner of the
  keep-out, and it spread the gated registers wider, so it is not in the
  flow.
- `make signoff` has not been seen to end on main's RTL for either
  revision. A clean build of the base takes about 9 h 20 min to the end of
  sign-off before the ECO, and detailed routing needs nearly all of the
  machine's memory (`runs/30_eighteenth_pass.rst`). The sixteenth pass's
  detailed route left 79 violations at the first transition table's
  north-west corner, where the global route was last over capacity
  (`runs/28_base_route_signoff.rst`). The flow now keeps that mouth at half
  density for global placement, and the global route has no gcell over
  capacity there, but the base has not been routed on this flow, so whether
  the violations are gone is not known. The ECO's route, which would go on
  from them, ran about as long as a full route and needs about 40 GB, and
  it ran out of memory beside a sign-off run. The ECO now keeps the wires
  of cells swapped in threshold voltage (`0fa6331`), which has run on the
  kit's `gcd` example only. The routed clock slew reached 400.8 ps on the
  sixteenth pass, on gated leaves routed round the keep-out and the macros.
- The final revision of main's RTL has been taken through the global-route
  stage on the current flow (eighteenth pass), and its detailed route was
  running when that record was written. With the south channel mouths at
  half density its global route ended over capacity after repair
  (GRT-0116), so the final keeps them free (`SOUTH_MOUTH_DENSITY = 0`).
- The final revision of main's RTL routed without a violation on the
  fifteenth pass, with the flow of `941f2b8`, but before the ECO it misses
  setup by 431 ps at the slow corner and hold by 12 ps at the fast corner,
  and its ECO and sign-off had not ended.
- The flow's ECO (`flow/eco.tcl`) reached its end on the thirteenth pass
  only once it removed the descriptor queue's scan-enable wires before its
  route (`d973f28`), and then left setup 717 ps worse (-1,130.9 ps at SS).
  It had removed wires before its incremental global route, which then
  detoured the changed nets round tracks that it still counted as used
  (`runs/23_eco_route.rst`). `d8418a7` removes them after the global
  route, which then routed without overflow, but the mended ECO has not yet
  reached its end on any database, so its timing is not measured.
- The backlog case (945) and the record-pairs case (852) miss the 999 of the
  rate requirement. `jpf_pack` ends at most two records a cycle, so short
  records that follow a long one pile up in the descriptor queue
  (specification, Sixteen record ends a beat). Since the host-reset resend,
  each record on its way to the fabric keeps its queue entry, about 30 in
  the record-pairs case, which read 902 before the resend. A resume point
  that follows the fabric exactly read 867 in a probe, and 903 needs about
  32 more queue entries. Three attempts at 999 each needed more area than
  the outline has (`runs/17_record_pairs.rst`).
- While those two runs fail, sign-off's coverage and mutants checks cannot
  run. One of the 20 control-logic mutants survived on `26ed57f`: the key
  hash's prefix between the groups of one chunk (`previous` in
  `jpf_keyhash`) updated on configuration and command beats, which no output
  can show, because every group that reads the prefix follows a group of
  its own chunk that writes it.
- The bench's `resume_rewind` case (in `+test=host_recovery`) sees its fault
  only through the record buffer's assertion that the resume point never
  passes the queue head. Without assertions, as in gate-level simulation and
  mutant runs, the case passes with or without the fault, because the
  resume point is one entry past the head for one cycle only.
- The final revision is 475 cells over sign-off's size bar. The size
  lies in the chunk-wide datapaths (ingress FIFO, key hash and value capture,
  the packer's shifters and descriptor queue, the egress FIFO), with the
  predicates already at the fewest that the requirements accept
  (`runs/01_first_synthesis.rst`).
- The bench's runs together are over the 40 s that the bench is held to.
  A profile puts a third of the simulator's time in the loop of
  `jpf_events` that finds more than four events in a chunk, which tries
  every split with divisions whenever its inputs change.
- The locked limits give no port budget for the scan ports in the functional
  mode, for the stream ports in the shift mode, or for the drivers of the
  clock, reset and test inputs. `signoff/jpf.toml` adds those entries with
  the specification's budgets, so that the `sdc` check holds every port.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jpf.sv` is the top |
| `tb/` | the self-checking testbench and its SRAM models |
| `model/` | the Python reference model; `make_cases.py` writes `tests/cases/` |
| `tests/cases/` | generated vectors, each file naming its generator |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pin order, power grid, scan swap and stitch, clock trees, routing repair, ECO |
| `scripts/` | the project's own checks and their make targets (`scripts/checks.mk`) |
| `eco/` | the final revision's RTL and testbench patches and its flow settings |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending` |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the runs table and a record for each run that decided something |
