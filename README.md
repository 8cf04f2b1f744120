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

Both levels read SIGNOFF PASS: one `make signoff SIGNOFF_ARGS=--record`
at commit 46cef45 passed at the lane (28 checks) and at the top (29
checks), and the project's checks on the result passed: `make
flat-timing`, `make scan-sim-final`, `make fourstate` and `make targets`
(run record Fourteenth pass). The figures below come from
that run unless they say otherwise. The run was made in the build folder
of the thirteenth pass's clean `make signoff` of commit bf502da, moved to
46cef45: every stage whose inputs were unchanged was kept by its content
stamp, and the top's last swap stage, its final stage and everything
after them ran anew. The requirements count the design signed off after
such a run from a clean checkout; that run from an empty build folder at
46cef45 is still to be made (see Open).

- Lane: setup +16.3 ps, hold +9.0 ps at every corner and mode,
  clock-pin slew 27.2 ps, IR drop 0.58% (VDD) and 0.54% (VSS), 44,889
  placed cells at 52.0% on the frozen outline.
- Top: setup +1.0 ps, hold +6.3 ps, clock-pin slew 38.8 ps, IR drop
  1.47% (VDD) and 1.89% (VSS) against its 2.0% share, worst data slew
  319 ps against 320. The repair round's second route had left setup at
  -12.6 ps; the new stage `top-swap` (`flow/common/eco_last_swap.tcl`)
  closed it with two threshold-voltage swaps, one of them the launching
  register of the path, and moved no wire.
- Flat timing of the assembled block: every session passed; worst setup
  +1.0 ps (top), worst hold +6.3 ps; every lane port group meets in every
  instance (`doc/budgets.rst`, section 3).
- Core reset: `body_ready` is low from the second edge after
  `rst_core_n` is sampled low through the tenth after it is sampled high
  (commit bf502da), checked in every bench run.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass with coverage
and mutants, the directed test of review case D5 and the core reset
check of case D3; the lane's port budgets (`doc/budgets.rst`);
constraints by mode; scan insertion with every chain flushed by
simulation on the final databases; the four-state reset simulation;
SIGNOFF PASS at both levels with the project's checks passing; the
hand-off views (`make handoff`, commit 09dc7af); the project's own
checks, each seen to fail on a bad input; CI with coverage.

Open:

- No `make signoff` of commit 46cef45 has run from an empty build
  folder. The stages that the run kept have the same inputs at bf502da
  and 46cef45, and the flow repeats exactly at a fixed thread count, but
  the rebuild itself has not been seen. From empty, the thirteenth pass
  reached the top's final stage after 6 h 6 min, since both levels
  needed their full repair rounds; with the top's swaps and sign-off a
  run from empty takes about 7.5 hours, more than the six asked.
- The top closes with little margin: setup +1.0 ps, and one data pin at
  319 ps of slew against 320.
- The scan enable's tree to the SE pins and clock-gate test enables is
  not timed in any mode (a listed miss, integration notes section 8).
- Mutants: four survivors are shown equivalent by argument, not by
  proof (`runs/bench_mutants.rst`).
- `flow/common/eco_last_swap.tcl` repeats the hold-state procedures of
  `flow/common/eco_swap.tcl`; merging them changes an input of both
  levels' repair rounds and waits for a run that redoes them.
- Release 1.0 has not been cut.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup +16.3 ps, hold +9.0 ps; top setup +1.0 ps, hold +6.3 ps; every corner and mode, extracted; flat timing of the assembled block passes with the same worst block slacks (fourteenth pass, commit 46cef45) | `signoff run`, `make flat-timing` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.03% (lane, frozen outline, fourteenth pass) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um (fourteenth pass) | `make targets` |
| SLVT share | at most 32% of cells | 9.52% overall, lane 10.08%, top 7.80% (final databases of the fourteenth pass) | `make targets` |
| Static IR drop | within 3% per rail | lane 0.58% (VDD) and 0.54% (VSS), top 1.47% and 1.89% (sign-off runs of the fourteenth pass; estimates on the abstract SRAM models); summed over the levels VDD 2.048%, VSS 2.422% (`make targets`, same run) | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | longest chain lane 351, top 350; all 109 chains (37,800 flops) flushed by `make scan-sim-final` on the final databases (fourteenth pass) | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (fourteenth pass) | `make targets` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,498 cells synthesized, 44,889 placed (fourteenth pass), 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | 37,435 cells synthesized of its own, 58,760 placed (fourteenth pass), 7 SRAMs | `signoff` size |
| RTL coverage | 90% of lines and branches | 99.55% and 99.43% (top), 100% and 100% (lane), sign-off runs of the fourteenth pass, no exclusions | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | lane 28 of 30 and 20 of 20, top 28 of 30 and 20 of 20 (sign-off runs of the fourteenth pass); four survivors shown equivalent by argument (`runs/bench_mutants.rst`) | `signoff run --only mutants` |

The SDC sets no `set_max_transition -clock_path`, so no clock-slew script
of the project's own is needed. `signoff` checks the clock-pin slew at
60 ps (lane 27.2 ps, top 38.8 ps worst, fourteenth pass).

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
passes options such as `--record` to both sign-off runs. Each layout
stage runs again only when the content of its inputs changes, so in a
build folder that holds earlier results it redoes only what changed: in
the fourteenth pass it took 1 h 46 min from the top's swap stage on. In
the thirteenth pass, from empty and with full repair rounds at both
levels, it reached the top's final stage after 6 h 6 min.

Other targets:

| Target | Does |
|---|---|
| `make lane-final`, `make top-final` | One level to GDS |
| `make lane-eco`, `make top-eco` | Repair round on the routed level (`5_4_eco.odb`) |
| `make lane-fix`, `make top-swap` | Last fix of the lane's round (hold, full route) and last threshold-voltage swaps on the top's round, whose result the final stage reads |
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
