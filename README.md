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

The design is not signed off. The RTL changed at commit bf502da: the
body port's ready is now qualified by the synchronized core reset, so no
body is taken at the edge at which the core reset clears the ingest logic
(run record Thirteenth pass, section 2). The top of that RTL has not been
signed off; the top's SIGNOFF PASS of the eleventh pass is of the RTL
before the mend and no longer stands for the design.

- Lane: SIGNOFF PASS, 28 checks passed, from `make signoff` run in a
  clean clone of commit bf502da (the lane's RTL and flow are the same at
  commit 2d9e7c6, whose bench it ran). Setup +16.3 ps and hold +9.0 ps
  at every corner and mode, clock-pin slew 27.2 ps, IR drop 0.58%,
  utilization 52.0% on the frozen outline (Thirteenth pass, section
  5.1; figures in `runs/signoff.csv`).
- Top: the same run routed it with no violation, but threshold-voltage
  swaps left hold -2.2 ps and 8 slew pins, and the full repair round's
  second detailed route left setup -12.6 ps (hold +6.3 ps). The session
  ended there, before the top's final stage and sign-off (section 5.2).
- `make flat-timing` now fails on any negative worst slack of a part or
  a lane port group, and `make flat-timing-fault` has an eighth case,
  a lane output net with a thousand times its capacitance, which it
  catches on slack alone. On the routed top before its repair round the
  flat timing failed at SS in func mode on -29.5 ps of the top's own
  setup (section 5.3).
- The scan enable is timed in no sign-off mode (both modes hold it
  constant). The flow constraints now say so, and `make scan-enable`
  measures its tree's delay, which the integration notes give (section 8).

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass with coverage
and mutants, the directed test of review case D5 and the core reset
check of case D3; the lane's port budgets (`doc/budgets.rst`);
constraints by mode; scan insertion with every chain flushed by
simulation (eleventh pass); the four-state reset simulation; the lane
signed off from one clean run; the project's own checks, each seen to
fail on a bad input; CI with coverage.

Open:

- The top is not signed off on the current RTL: its last repair round
  missed setup by 12.6 ps, and no sign-off, flat timing on a final top,
  scan flush, four-state run or target check has run on it. A release
  run takes more than the six hours asked: this one reached the top's
  final stage after 6 h 6 min, since both levels needed their full
  repair rounds.
- The scan enable's tree to the SE pins and clock-gate test enables is
  not timed in any mode (a listed miss, integration notes section 8).
- Mutants: four survivors are shown equivalent by argument, not by
  proof (`runs/bench_mutants.rst`).
- The integration notes and `make handoff` are of the eleventh pass,
  whose top is of the RTL before the mend. Release 1.0 has not been cut.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup +16.3 ps, hold +9.0 ps (sign-off of the thirteenth pass, commit bf502da); top not signed off on the current RTL: setup -12.6 ps, hold +6.3 ps on the extraction of its last repair round (thirteenth pass); every corner and mode, extracted | `signoff run`, `make flat-timing` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.02% (lane of the tenth pass, frozen outline) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um (tenth pass) | `make targets` |
| SLVT share | at most 32% of cells | 9.48% overall, lane 10.03%, top 7.82% (final databases of the tenth pass) | `make targets` |
| Static IR drop | within 3% per rail | lane 0.56% (VDD) and 0.49% (VSS), top 1.47% and 1.39% (sign-off runs of the tenth pass, and of the eleventh pass; estimates on the abstract SRAM models); summed over the levels VDD 2.024%, VSS 1.878% (`make targets` on the eleventh pass) | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | longest chain lane 351, top 350 (final databases of the tenth pass); every chain of both levels flushed by `make scan-sim-final` on them, and again on the eleventh pass's top (109 chains, longest 351 with the lanes) | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (tenth pass) | `make targets` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,498 cells synthesized (lane-final-3), 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | 37,545 cells synthesized of its own (commit 334fc2e), 7 SRAMs | `signoff` size |
| RTL coverage | 90% of lines and branches | 99.55% and 99.43% (top), 100% and 100% (lane), bench of commit 834275b, no exclusions | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 of 30 and 20 of 20, top 28 of 30 and 20 of 20 (bench of commit bf98374); four survivors shown equivalent by argument (`runs/bench_mutants.rst`) | `signoff run --only mutants` |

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

rebuilds both levels to GDS from a clean checkout, runs `signoff run` at
each level, then the scan flush of the final databases, the four-state
simulation, the flat timing and the target checks. It runs in three
phases: with `make -k -j 3`, the lane's flow and sign-off beside the
top's flow, then the top's sign-off beside the project checks; then the
target checks, which read both sign-off reports. The top's tree starts
on the lane's tree-stage views while the lane routes, and its
global-route rounds read the routed lane's views. Every step runs even
when another one fails, and the target fails if any did. `SIGNOFF_ARGS`
passes options such as `--record` to both sign-off runs. In the
thirteenth pass, with full repair rounds at both levels, it reached the
top's final stage after 6 h 6 min, before the top's sign-off of about
80 minutes.

Other targets:

| Target | Does |
|---|---|
| `make lane-final`, `make top-final` | One level to GDS |
| `make lane-eco`, `make top-eco` | Repair round on the routed level (`5_4_eco.odb`), which the final stage reads |
| `make lane-signoff`, `make top-signoff` | A level to GDS, then its full `signoff run` |
| `make targets` | Utilization, channels, SLVT share, IR drop over both levels, scan structure, M6 bands, four-state |
| `make targets-fault` | Each of those checks on a damaged input, which it must fail |
| `make flat-timing` | Flat `sta` of the top and four lanes, every corner and mode (`runs/flat_timing.rst`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels from their final databases, the budget record and the flat timing reports, with a manifest, into `build/handoff` (`doc/handoff.rst`) |
| `make scan-sim`, `make scan-sim-final` | Shift simulation of every chain of both levels |
| `make fourstate` | Four-state reset simulation of both levels (Icarus) |
| `make top-bumps` | Writes the bump feed points of `signoff/bpe_top.toml` |
| `make scan-enable` | Delay of the scan enable's tree from its port to every SE pin and clock-gate test enable, at SS and FF on the final databases, for the integration notes (`build/scan_enable/`); no sign-off mode times it |
| `make pin-map` | Port groups, supply pins and lane placement of the final databases, as tables for the integration notes (`build/pin_map/`) |
| `python3 model/bpe_perf.py` | Cycle budget from the performance model |

Each project check has a fault target (`targets-fault`, `scan-sim-fault`,
`fourstate-fault`, `flat-timing-fault`, `lane-check-fault`, `handoff-fault`) that must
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
| `doc/budgets.rst` | Lane port budgets by group, their derivation from the flat timing, and the flat slack of every instance |
| `doc/handoff.rst` | Hand-off views, the manifest's columns and the checks of `make handoff` |
| `doc/integration.rst` | Integration notes: outlines, pin maps, M6 bands, supply, clocks, resets, port budgets, scan chains, frame time, open items |
| `runs/` | Run table, records of the runs that decided something, layout pictures, `signoff.csv` |
