# Felgueiras-JPF

Felgueiras-JPF (top module `jpf`) is one streaming JSON path filter engine of
the document-database offload chip. It takes a JSON byte stream in 32-byte
chunks from the storage interface, finds each record, runs eight path automata
and `NUM_PREDICATES` value predicates over it, and forwards the matching
records to the host fabric with an 8-bit match vector. The block is flat, in
ASAP7 at 1.06 GHz with 16 SRAM macros, built with OpenROAD-flow-scripts.

![Placed base design at commit 550794f: macros purple, flip-flops green, other cells blue, keep-out red, pins orange](runs/placed.png)

The design is **not signed off**. This revision has the full RTL, retimed
twice, its testbench and reference model, the constraints, and the flow through
placement on an outline sized for 50% utilization. Two passes towards GDS
reached the clock trees and global routing; detailed routing, the GDS and the
whole sign-off run are still to come.

## Targets

Figures name the run and the commit that made them. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained input rate (`bench_chunks_per_kcycle`) | at least 999 | 1000 | bench `+test=workload`, `5468539` | met |
| Review throughput cases (short records, array values) | at least 999 | 1000 and 1000 | bench `+test=rate`, `5468539` | met |
| Backlog rate cases | at least 999 | 1000 and 1000 | bench `+test=rate`, `5468539` | met for the bench's finite runs; see the open items |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 99.9% of lines, 99.8% of branches; 30 of 30 and 19 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, `5468539` | met |
| Cells | about 50,000 planned; sign-off's size check allows 150,000 | 159,924 after synthesis, `NUM_PREDICATES` = 12 (142,183 as the size check counted the 160,116 cells of `b6d8fe8`) | `runs/05_second_retiming.rst`, `550794f` | size check met at `b6d8fe8`, not rerun; three times the plan |
| Setup at placement, `core_clk` (SS) | WNS no worse than -47 ps | -241 ps (TNS -50.5 ns) after detailed placement, worst at the record buffer's status compare | `runs/05_second_retiming.rst`, `550794f` | open |
| Setup at placement, `host_clk` (SS) | WNS no worse than -62 ps | +125 ps | same run | met |
| Utilization (specification's definition) | 50% | 50.0% on a 327.24 x 218.16 um core (sign-off's `utilisation_pct` 61.7%) | `scripts/check_floorplan.tcl` in `runs/03_rtl_retiming.rst`, `5853107` | met, outline not frozen |
| Floorplan and scan rules (keep-out, pin sides, macro rows, 12 chains) | as specified | all held | same run | met |
| Early sign-off (constraints, exceptions, taps) | PARTIAL with nothing failing | PARTIAL, 5 checks passed | same run | met |
| Verdict latency | 16 cycles, 12 + ceil(n/4) above four events | 13 cycles for a last chunk of four events, 17 for the review's 20-event chunk (limit 17) | `scripts/check_latency.sh`, `5853107` | met |
| SLVT share | at most 35% of cells | 15.8% (25,380 of 160,287 cells) | `scripts/check_threshold.tcl` on the detailed placement of `550794f` (`runs/05_second_retiming.rst`) | met at placement, not yet on a routed layout |
| Scan shift through the 12 chains | every bit through | 29,901 flops in 12 chains, every bit out as shifted in | `scripts/check_scan.sh` on the detailed placement of `550794f` | met at placement, not yet on the final netlist |
| Four-state reset simulation (Icarus) | no control output unknown after reset | `in_credit`, `out_valid` and the beat fields known in every cycle after reset | `scripts/check_reset.sh`, `5853107` | met |
| Crossings | every crossing listed with its scheme | sign-off's crossings check passes, 10 of 10 items, on the placed base | `signoff run --only crossings` on the placement of `b6d8fe8`, `fc322c7` | met at placement, not yet on a routed layout |
| Hold at FF, IR drop, DRC, LVS, antennas | see the specification | not measured on a routed layout | `runs/06_second_full_pass.rst` reached global routing | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off, as
well as OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (for the four-state reset simulation) and
Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and then two branches side by side:
`signoff run signoff/jpf.toml --only lock,design,bench,coverage,mutants`, and
the flow through global placement followed by `signoff run --early` on the
placed database and the floorplan and scan check
(`scripts/check_floorplan.tcl`) with its planted-fault case. Every result
lands under `build/`.

Other targets: `make cases` regenerates the vectors; `make synth`,
`make floorplan`, `make gpl`, `make place`, `make cts`, `make route` and
`make final` run the flow stage by stage; `make own-checks` runs the
project's own checks (scan shift, four-state reset, SLVT share, verdict
latency, pin and macro positions) and `make own-checks-detects` runs each on
its planted fault; `make signoff` builds to GDS and runs the whole sign-off
and the own checks, which takes hours and stays out of CI.

## What is closed and what is open

Closed in this revision: the specification and interface document, the
review table, the reference model and its vectors, the full RTL at
`NUM_PREDICATES` = 12 with a first round of retiming, all twelve bench runs
against the model with coverage and mutants over their bars, the constraints
by mode, the flow through placement on an outline at 50%, the clock-tree and
routing hooks, and the project's own checks, each seen to fail on its planted
fault.

Open, with the reasons in `signoff/pending` and the run records:

- Setup at placement misses on `core_clk` by 241 ps. The record buffer's
  status compare, the automaton loop and the key hash's `gap_start` fanout
  remain (`runs/05_second_retiming.rst`). The packer and value changes of
  `0529837` and the registered status flags of `80c1d2c` have not been
  placed on the full chip yet.
- The RTL is not frozen, so the outline, set from the retimed netlist at
  50%, may move once more at freeze.
- Neither pass towards GDS (`runs/04_first_full_pass.rst`,
  `runs/06_second_full_pass.rst`) has finished routing. Global routing
  congests over the record buffer's north row and the descriptor queue
  between its groups, where only M6 runs horizontally over the macros. Hold
  repair reaches its buffer bound with the record buffer's inputs still
  missing, and the `core_clk` tree spreads by about 310 ps. Detailed routing
  of the second round ran out of memory (49 GB) in its first pass with about
  46,000 violations, so the GDS, the whole sign-off run, IR drop, DRC and LVS
  have not run.
- The VDD rail cut below the keep-out that the first pass found is mended in
  the floorplan script (`d4afc9b`), and the current outline has no row within
  reach of it; sign-off's grid check has not run on a layout since.
- The block is about three times the planned cell count. The wide chunk
  datapaths and the 256-entry descriptor queue dominate, not the predicates,
  so `NUM_PREDICATES` is 12, the lowest count allowed.
- The backlog case of a 212-chunk record followed by 100 short records passes
  as a finite run. Repeated without end it settles between about 940 and 970
  chunks per kcycle, because the packer ends at most two records a cycle
  (the specification, Sixteen record ends a beat).
- Timing-driven global placement is off. `scan_en` now has a buffer tree,
  but the stock script removes every other buffer first, and its repair then
  stalls on the restored wide nets. The resize stage repairs the design
  instead.
- The bench's runs take about 40 s together on an idle machine and more under
  load, at the limit that the specification allows.
- One of the 20 control-logic mutants survives. It lets the key hash's
  carry register update on configuration and command beats, which no later
  group reads, since the next data chunk's first group starts its sum afresh.
- The locked limits give no port budget for the scan ports in the functional
  mode, for the stream ports in the shift mode, or for the drivers of the
  clock, reset and test inputs. `signoff/jpf.toml` adds those entries with the
  specification's budgets, so that the `sdc` check holds every port.
- `make ci` took 45 minutes from a clean clone of commit `d4afc9b`, with its
  two branches side by side and a layout run beside it on the machine, which
  is still over the 20 minutes that CI aims at. The mutants (9 minutes) and
  the flow through global placement (about 40 minutes) take most of it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jpf.sv` is the top |
| `tb/` | the self-checking testbench and its SRAM models |
| `model/` | the Python reference model; `make_cases.py` writes `tests/cases/` |
| `tests/cases/` | generated vectors, each file naming its generator |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | ORFS configuration and the project's hooks: floorplan, pin order, power grid, scan swap and stitch, clock trees, routing repair |
| `scripts/` | the project's own checks and their make targets (`scripts/checks.mk`) |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending` |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the runs table and a record for each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off, as
well as OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5 and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed
off.

