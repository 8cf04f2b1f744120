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

Both levels read SIGNOFF PASS on their last builds, but not from one
commit of the flow in one clean run, and release 1.0 has not been cut. The last
builds are those of the eleventh pass (run record Eleventh pass) for the
top and of the tenth pass (run record Tenth pass) for the lane, both on
their frozen outlines.
Every sign-off figure below is in `runs/signoff.csv` or the run record,
with its run.

- Lane: SIGNOFF PASS, 29 checks passed (run lane-final-3, commit
  fa92319). Its repair round and last fix ran with the flow of commit
  de7bf9a; its stages through the detailed route are the ninth pass's
  build of commit d771d93, placed with the routability inflation that the
  flow has since turned off. Setup +16.7 ps and hold +6.7 ps are met at
  every corner and mode, no pin misses slew, and the static IR drop is
  0.56% (VDD) and 0.49% (VSS). The bench has changed since that run
  (commit bf98374), and the lane's bench and mutant checks pass on it.
- Top: SIGNOFF PASS, 29 checks passed (run top-final-5). It was rebuilt
  from its global routes in the eleventh pass on that lane, with the
  flow of commit 9feddaa. Its detailed route left no slew miss, and 19
  threshold-voltage swaps closed its repair round without a second
  detailed route. Setup +2.8 ps and hold +2.3 ps are met at every corner
  and mode, no pin misses slew (worst 308.2 ps against 320 ps), and drc,
  lvs, routing, the IR drop (1.47% VDD, 1.39% VSS) and levels against
  the signed-off lane pass. The flat timing of the assembled top passes
  at SS, TT and FF in both modes, and every lane's port registers meet
  their slice within 30 ps (Eleventh pass, sections 4 and 5).
- The top's global-route stage now buffers each net of one load that
  misses slew beside its driver (commit 25263cf). On the rebuilt top the
  detailed route left no slew miss, and threshold-voltage swaps alone
  closed its repair round, without a second detailed route.
- A first `make signoff` ran in the twelfth pass from a clean clone of
  commit e3d74d0 (run record Twelfth pass). It built the lane from
  synthesis to the end of its sign-off in 3 h 13 min: SIGNOFF FAIL, 28 passed,
  failed clocks on two clock pins at 75.4 ps against 60 (TT), on a tree
  leaf that the tree builder spread over 93 um; setup +23.7 ps and hold
  +3.1 ps. The top reached its detailed route; the session ended before
  its sign-off. Commits d494cf7, 0ef8fb9 and 4b61b6d change the flow from
  what that run found; none of them has run through a full build yet.

The RTL is frozen at commit 48b0ef7. The figures of this README are
those of the lane of the tenth pass (recorded in commit 89d07d5) and of
the top of the eleventh pass (run record Eleventh pass); each names its
run in `runs/README.rst`.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants, and the directed test of review case D5; the
lane's port budgets, derived once from the flat timing (`doc/budgets.rst`);
constraints by mode, with the scan ports false in functional mode at both
levels; scan insertion with every chain flushed by simulation; the
four-state reset simulation; the lane signed off on its frozen outline;
the functional checks of both levels on their final netlists (gatesim,
equiv, lvs, rtl); clock-pin slew and port skew at both levels; setup and
hold of both levels at every corner and mode; the project's own target
checks, the flat timing script with its summary by port group, and `make
handoff`, each seen to fail on a bad input; CI with coverage; the RTL
freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Neither level has been signed off from one commit of the flow in a
  clean run. The signed-off lane is the tenth pass's build, placed with
  the ninth pass's settings, and the top the eleventh pass's on it. The
  first `make signoff` from a clean checkout (twelfth pass) failed the
  lane's clocks check and was stopped with the session in the top's
  detailed route. By its stage times and the fixes since, a release run
  takes about 5.3 to 5.6 hours if the top's swaps close its repair round
  (Twelfth pass, section 4); that has not been shown in one run.
- The lane's hold in that run, +3.1 ps, meets its sign-off but not the
  6 ps floor kept for flat timing.
- The lane's full sign-off run (lane-final-3) predates the bench of
  commit bf98374; the lane's bench and mutant checks pass on that bench
  in runs of their own (`runs/bench_mutants.rst`, section 9).
- Mutants: four survivors are shown equivalent by argument, not by
  proof. Lane 10, which changes only the frame time (10,292 cycles
  against 10,047), is caught from commit bf98374 by holding the workload
  run of seed 1 within 1% of the frame time of the integration notes.
  That check holds one run, and no document bounds the delay that the
  mutant adds to a query group (`runs/bench_mutants.rst`, sections 7
  and 9).
- Integration notes: brought to the eleventh pass (top-final-5 on
  lane-final-3); the M6 band check of section 3 still names the tenth
  pass. The lanes' port registers meet their slice within 30 ps at SS,
  where the limit is judged; u_lane1 reads -32.5 ps at TT and -37.4 ps at
  FF.
- `make handoff` ran on the eleventh pass's databases and passed (26
  files), but its manifest records commit 80656c9 with uncommitted
  changes, so it is not tied to one commit.
- Release 1.0 has not been cut.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup +16.7 ps, hold +6.7 ps (lane-final-3, full sign-off run of the tenth pass); top setup +2.8 ps, hold +2.3 ps (top-final-5, full sign-off run of the eleventh pass, and its flat timing); every corner and mode, extracted | `signoff run`, `make flat-timing` |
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
passes options such as `--record` to both sign-off runs. By the stage
times of the twelfth pass it takes about 5.3 to 5.6 hours when the top's
threshold-voltage swaps close its repair round (Twelfth pass, section 4).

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
