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

Not signed off. Both levels have been routed and streamed to GDS and
signed off in full runs with drc (--record); the figures of each run are
in `runs/signoff.csv`, and each run names its commit below.

- Top: the fifth-pass top (rebuilt from synthesis, commit 334fc2e) with
  its repair round after routing (commit 5c89015), around the lane of
  commit 9462b08. SIGNOFF FAIL with 26 checks passed, among them drc,
  lvs, rtl, equiv, gatesim, clocks and ir; setup meets at every corner;
  slack (hold), electrical (slew) and levels are open, and slack failed
  in that run only because its setup row in `signoff/pending` had no miss
  left under it (the row is now removed).
- Lane: rebuilt in the sixth pass with M5 straps at 3.6 um and the SRAM
  clock branch (commit d8e9730). SIGNOFF FAIL with 23 checks passed,
  among them drc, lvs, gatesim and electrical; its IR drop (0.69% and
  0.79%) and port-register skew now pass, and ir and clocks failed in
  that run only because their pending rows had no miss left under them
  (removed); slack and rtl are open.
- The top has not yet been built on the lane of commit d8e9730. The new
  lane's abstract is the same file and its views put the port registers'
  mean arrival within 0.5 ps of the old lane's, and the top's synthesis
  gives the same netlist with them, so the top is to be taken again from
  its tree.

The RTL is frozen at commit 48b0ef7. Figures name their run in
`runs/README.rst`; the passes are recorded in the run records Fifth pass
and Sixth pass.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants; constraints by mode; scan insertion with every
chain flushed by simulation on the final databases of both levels; the
four-state reset simulation; both levels to GDS with full sign-off runs;
the functional checks of both levels on their final netlists (gatesim,
equiv, lvs; rtl at the top); clock-pin slew and port skew at both
levels; IR drop at both levels (top 1.46% and 1.67% against its 2%, lane
0.69% and 0.79% against its 1%); setup at the top; the meeting of every
lane's port registers with its slice within 30 ps in the flat timing;
the project's own target checks, all passing, and the flat timing
script, each seen to fail on a bad input; `make signoff`; CI with
coverage; the RTL freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Top hold (commit 5c89015): -1.3 ps at FF on one endpoint in func; in
  shift -25.3 ps at SS, -16.1 ps at TT and -19.6 ps at FF on 5 to 8
  endpoints, the worst from scan_in ports, whose paths the flow's
  constraints had left false. `flow/bpe_top/tree.sdc` now times their
  hold from the tree stage on; not yet run through the flow.
- Top slew (commit 5c89015): 92 pins at SS, 33 at TT and 52 at FF over
  0.32 ns; the worst on nets of 110 to 115 um driven by a BUFx3 placement
  buffer, which the repair round on extracted parasitics did not buffer.
- Lane setup (commit d8e9730): -39.5 ps at SS on 16 endpoints, the worst
  from an input through five hold buffers that the lane's repair round
  inserted on unrouted nets; output budget -2.2 ps on one scan output in
  func mode. The previous lane (commit 9462b08) read -5.2 ps.
- Lane `rtl`: the random runs differ in cycle 0 only, from a register
  that synthesis merges from three words (traced, not a functional
  fault).
- Flat timing of the top of commit 5c89015 with the lane of commit
  9462b08 (all six corner and mode sessions): every boundary setup path
  meets (worst +28.4 ps), boundary hold down to -5.3 ps at FF, top hold
  -1.3 ps at FF, lane insides +6.9 ps setup and +7.8 ps hold; every lane
  meets its slice (5.2 to 16.0 ps at SS).

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup -39.5 ps, hold +0.6 ps (commit d8e9730); top setup +1.8 ps, hold -1.3 ps in func at FF and -25.3 ps in shift at SS (commit 5c89015); extracted, full runs | `signoff run` |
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
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,823 cells synthesized, 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | 37,545 cells synthesized of its own (commit 334fc2e), 7 SRAMs | `signoff` size |
| RTL coverage | 90% of lines and branches | 99.55% and 99.43% (top), 100% and 100% (lane), bench of commit 834275b, no exclusions | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 20 of 20, top 28 of 30 and 20 of 20, bench of commit 834275b (four survivors shown equivalent, two that change only the frame time, `runs/bench_mutants.rst`) | `signoff run --only mutants` |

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

rebuilds both levels to GDS from a clean checkout (about nine hours by
the stage times of the fifth and sixth passes, the top's detailed routes on 14
threads and the rest on 8; the sign-off runs and checks take about two
and a half more), runs `signoff run` at each level, then the scan flush of the
final databases, the four-state simulation, the target checks and the
flat timing. Every step runs even when an earlier one fails, and the
target fails if any did.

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
| `doc/handoff.rst` | Hand-off views, the manifest's columns and the checks of `make handoff` |
| `doc/integration.rst` | Integration notes: outlines, pin maps, M6 bands, supply, clocks, resets, port budgets, scan chains, frame time, open items |
| `runs/` | Run table, records of the runs that decided something, layout pictures, `signoff.csv` |
