# Orthoclase-BPE

Orthoclase-BPE is the broad-phase collision engine of one cluster of a
physics accelerator. It takes up to 2,048 axis-aligned boxes a frame on a
128-bit stream, hashes each box center to a 16 x 16 x 16 cell grid, radix
sorts the bodies by cell across four lanes, builds a cell table, and sends
every overlapping pair of body IDs on a 64-bit stream. It is built in ASAP7
at 1.125 GHz (SS, 0.63 V, 100 C) as four instances of one lane partition
(`bpe_lane`) above a top strip (`bpe_top`), with 31 SRAM macros. The query
group width `GROUP_SIZE` is 4, the accepted width nearest the lane's
planned size.

![Top level after routing: four lanes in a row above the shared strip](runs/bpe_top_routed.png)

![Lane after routing](runs/bpe_lane_routed.png)

## Status

Not signed off. The lane has been routed, streamed to GDS and run through
the full `signoff` at both modes and all corners (commit a52fefc). The top
has been routed with no violations and streamed to GDS (flow
of commit 9e92919, setup -262.3 ps in the flow's report, with no repair
after the tree); its full `signoff` run and the flat timing of the final
netlists are still to come. Figures name their run in `runs/README.rst`.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants; constraints by mode; scan insertion with every
chain flushed by simulation; the four-state reset simulation; the lane to
GDS, whose full sign-off passes 22 checks (bench, gatesim, equiv, lvs,
drc, routing, power, crossings among them); the project's own target
checks and the flat timing script, each seen to fail on a bad input;
`make signoff`; CI with coverage.

Open, each row in `signoff/pending` with its figure:

- Lane: setup -28.5 ps on 22 input paths and port-register skew of 51 ps
  against 44.4 ps, both from one late branch of the tree; 12 to 17 pins
  over the slew limit; 19 scan outputs without a port buffer; IR drop
  1.078% against the lane's share of 1.0%; two cycle-0 differences in the
  `rtl` check's random runs, not yet traced.
- Top: the full `signoff` run and the flat timing beyond the slow corner
  in func mode (boundary setup -245.2 ps, hold -121.9 ps). A partial run of the
  layout and timing groups gives setup -262.3 ps at SS, hold -104.7 ps
  at FF and 722 slew pins. The top's tree spreads its own registers over
  about 150 ps, and no repair ran after the tree.
  Scan chains regrouped by clock leaf after the tree left a few long
  scan wires that need a design repair (`runs/first_pass.rst`).
- The RTL freeze is not declared. The lane's `rtl` difference and the
  missing scan-output buffers may call for RTL or scan-stitch changes,
  which rebuild both levels.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup -28.5 ps, hold +1.6 ps (extracted, signoff); top setup -262.3 ps after routing, not repaired (flow report) | `signoff run`, flow report |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.03% (routed lane) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um | `make targets` |
| SLVT share | at most 32% of cells | 8.42% overall, lane 9.58%, top 4.14% (top at global route) | `make targets` |
| Static IR drop | within 3% per rail | lane 1.078% (VDD) against its share of 1.0%; top not run | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 of 350 to 352; top 28 of at most 346 and one of 84; all flushed | `make targets`, `make scan-sim` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,823 cells synthesized, 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | about 37,200 cells of its own, 7 SRAMs | `runs/first_synthesis.rst` |
| RTL coverage | 90% of lines and branches | 99.5% and 99.4% (top), 100% and 100% (lane) | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 20 of 20; top 27 of 30 | `signoff` mutants |

The SDC sets no `set_max_transition -clock_path`, so no clock-slew script
of the project's own is needed. `signoff` checks the clock-pin slew at
60 ps (lane: 26.3 ps worst).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff` on the RTL of both levels
(lock, design, bench, coverage, mutants), the lane's flow through global
placement with the floorplan and scan check, `signoff --early` on each
level, and the four-state simulation.

    make signoff

rebuilds both levels to GDS from a clean checkout (about six hours on
8 threads), runs `signoff run` at each level, then the scan flush of the
final databases, the four-state simulation, the target checks and the
flat timing. Every step runs even when an earlier one fails, and the
target fails if any did.

Other targets:

| Target | Does |
|---|---|
| `make lane-final`, `make top-final` | One level to GDS |
| `make lane-signoff`, `make top-signoff` | A level to GDS, then its full `signoff run` |
| `make targets` | Utilization, channels, SLVT share, IR drop over both levels, scan structure, M6 bands, four-state |
| `make targets-fault` | Each of those checks on a damaged input, which it must fail |
| `make flat-timing` | Flat `sta` of the top and four lanes, every corner and mode (`runs/flat_timing.rst`) |
| `make scan-sim`, `make scan-sim-final` | Shift simulation of every chain of both levels |
| `make fourstate` | Four-state reset simulation of both levels (Icarus) |
| `make top-bumps` | Writes the bump feed points of `signoff/bpe_top.toml` |
| `python3 model/bpe_perf.py` | Cycle budget from the performance model |

Each project check has a fault target (`targets-fault`, `scan-sim-fault`,
`fourstate-fault`, `flat-timing-fault`, `lane-check-fault`) that must
fail on a bad input.

## Tools

The project needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the
installed sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` from it counts as signed off. `.ci/run` installs
pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: phases, sort, cell table, query, cycle budget, clocks, budgets, floorplan, power |
| `doc/interface.rst` | Ports, registers, transfer outcomes, resets, lane boundary, fixed latencies |
| `doc/design_review.rst` | Faults found in the plan and the contract, and what covers each |
| `runs/` | Run table, records of the runs that decided something, layout pictures, `signoff.csv` |
