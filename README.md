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

Not signed off. The lane has been rebuilt in the seventh pass (run record
Seventh pass) and the top is being rebuilt on it; the top's last full
figures are still those of the top of commit 5c89015 around the lane of
commit 9462b08 (run record Sixth pass). Every sign-off run's figures are
in `runs/signoff.csv` or its run record, and each names its commit below.

- Lane, rebuilt from synthesis with the port budgets of the budget record
  (`doc/budgets.rst`), its array registers kept one word each, views
  without the clock port's driving cell, and the repair round's hold on
  the global routes (flow of commit 0ea7798). Its full sign-off run gave
  SIGNOFF FAIL with 26 checks passed, among them rtl (now proved in
  full), drc, lvs, gatesim, electrical, clocks and ir (0.62% and 0.65%);
  setup meets at every corner (+12.0 ps at SS); open were hold (-6.9 ps
  at FF on two endpoints of `sort_in_wr0_entry[6]`, and -16.1 ps in shift
  mode, since cleared by the shift constraints), one M4 short that the
  router left at a sort SRAM pin, and the record of the changed figures.
  After the last-fix stage (`make lane-fix`, commit 2e7178b) a second
  full sign-off run gave SIGNOFF FAIL with 27 checks passed: setup
  +12.4 ps and hold +6.9 ps, met at every corner and mode; routing (one
  M4 short at a sort SRAM pin) and record (the new figures are not yet
  recorded) fail, both with pending rows.
- Top: rebuilt from placement on the rebuilt lane, with nets split at
  60 um after placement repair and the tree constraints that time the
  scan inputs' hold, through its tree and global-route stages (on the
  final global routes setup -11.1 ps, hold -2.2 ps and 52 slew pins;
  the top of commit 5c89015 had 144 slew pins at the same point). Its detailed route, repair
  round, final stage and sign-off are still to run.
- The lane's outline came out at 114.048 x 181.44 um, inside the frozen
  114.48 x 183.60 um, since the flow sizes it from the synthesized area,
  which the array-register fix reduced by 325 cells.

The RTL is frozen at commit 48b0ef7. Figures name their run in
`runs/README.rst`.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants, and the directed test of review case D5; the
lane's port budgets, derived once from the flat timing (`doc/budgets.rst`);
constraints by mode, with the scan ports false in functional mode at both
levels; scan insertion with every chain flushed by simulation on the final
databases of the sixth pass; the four-state reset simulation; both levels
to GDS with full sign-off runs; the functional checks of both levels on
their final netlists (gatesim, equiv, lvs, rtl); clock-pin slew and port
skew at both levels; IR drop at both levels; setup of the rebuilt lane;
the project's own target checks, the flat timing script with its summary
by port group, and `make handoff`, each seen to fail on a bad input; the
integration notes (`doc/integration.rst`); CI with coverage; the RTL
freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Lane routing (seventh pass): one M4 short that the detailed router
  left at a west-edge pin of one sort SRAM, in both of the rebuilt lane's
  full routes. The lane of commit d8e9730, in the frozen outline, routed
  clean; the rebuilt lane's outline is derived from its smaller
  synthesized area and came out 2.16 um lower and 0.432 um narrower.
- Top: the rebuilt top has not reached detailed routing. Its last full
  sign-off (commit 5c89015, lane of commit 9462b08) left hold (-1.3 ps at
  FF in func; -25.3 ps at SS in shift, from scan_in ports, which
  `flow/bpe_top/tree.sdc` now times from the tree stage on) and slew (92
  pins at SS; nets now split at 60 um after placement, 78 slew pins on
  the rebuilt top's first global routes against 338) open.
- Flat timing and the lanes' meeting with their slices: not yet run on
  the rebuilt lane; the budget record's figures after closure wait for
  it.
- `make signoff` takes about 8 hours by the stage times of the sixth and
  seventh passes (Seventh pass, section 7), against the 6 hours asked of
  a release run.
- Mutants: lane 10 survives and changes only the frame time (10,292
  cycles against 10,047); four more are shown equivalent by argument, not
  by proof (`runs/bench_mutants.rst`).

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup +12.4 ps, hold +6.9 ps, every corner and mode (seventh pass, flow of commit 2e7178b); top setup +1.8 ps, hold -1.3 ps in func at FF and -25.3 ps in shift at SS (commit 5c89015, lane of commit 9462b08); extracted, full runs | `signoff run` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.01% (routed lane after its repair round, commit d8e9730) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um | `make targets` |
| SLVT share | at most 32% of cells | 9.05% overall, lane 9.80%, top 6.64% (final databases, lane of commit d8e9730, top of commit 5c89015) | `make targets` |
| Static IR drop | within 3% per rail | summed over the levels VDD 2.158%, VSS 2.467%; lane 0.69% and 0.79% (commit d8e9730), top 1.46% and 1.67% (commit 5c89015) | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 of 350 to 352; top at most 350; all flushed on the final databases (lane of commit d8e9730, top of commit 5c89015) | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (lane of commit d8e9730, top of commit 5c89015) | `make targets` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,498 cells synthesized (seventh pass), 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | 37,545 cells synthesized of its own (commit 334fc2e), 7 SRAMs | `signoff` size |
| RTL coverage | 90% of lines and branches | 99.55% and 99.43% (top), 100% and 100% (lane), bench of commit 834275b, no exclusions | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 and 20 of 20 (bench of commit 1f8aa23), top 28 of 30 and 20 of 20 (bench of commit 834275b); four survivors shown equivalent, one that changes only the frame time (`runs/bench_mutants.rst`) | `signoff run --only mutants` |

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
simulation, the target checks and the flat timing. It runs in two
phases with `make -k -j 3`: the lane's flow and sign-off beside the top's
flow, then the top's sign-off beside the project checks. Every step runs
even when another one fails, and the target fails if any did. By the
stage times of the sixth and seventh passes it takes about 8 hours
(Seventh pass, section 7).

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
