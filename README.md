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

Not signed off. The last full builds are the lane of the seventh pass
(run record Seventh pass, flow of commit 2e7178b) and the top of the
eighth pass built on it (run record Eighth pass: the seventh pass's flow
through global routing, then the repair round of commit ec5f6ee, run
stage by stage by hand). Every sign-off run's figures are in
`runs/signoff.csv` or its run record, and each names its commit below.

- Lane (seventh pass): its full sign-off run gave SIGNOFF FAIL with 27
  checks passed. Setup +12.4 ps and hold +6.9 ps are met at every corner
  and mode. Routing fails on one M4 short at a sort SRAM pin, and record
  on the figures not yet recorded.
- Top (eighth pass): its full sign-off run gave SIGNOFF FAIL with 25
  checks passed, among them drc, lvs, routing, rtl, gatesim, equiv and
  clocks. Setup +6.0 ps and hold +7.9 ps are met at every corner in both
  modes. Two slew pins are over the limit by 3.0 and 1.4 ps. The IR check
  stopped, since this top took the lane's derived outline (482.112 x
  380.16 um) and the bump points, placed on the frozen outline, lie off
  it. levels fails on the lane's run and record on the changed figures.
- Flat timing of the four lanes in the top passes at SS, TT and FF in
  both modes, and every lane's port registers meet their slice within
  30 ps (`doc/budgets.rst`, section 3).
- Ninth pass (run record Ninth pass, flow of commits 6f87942 to
  e5e152e): both levels were built again on their frozen outlines. The
  lane's sign-off gave SIGNOFF FAIL with 19 checks passed, drc, lvs,
  slack and electrical among them (setup +20.5 ps, hold +7.6 ps, no slew
  miss): eight checks stopped because its slew-split buffers share their
  nets' names. A scratch copy with them renamed gave SIGNOFF OPEN with 28
  passed and only record open; that copy is no product of the flow. The
  top was routed clean, and its extraction read setup -21.7 ps on one
  endpoint, hold -6.5 ps and 27 slew pins; its repair round, final stage
  and sign-off did not run. No figure of the table below comes from this
  pass.
- The flow has changed since (commits 13b18e3 and ec2b486), and the
  changes reach the databases only in the next run from a clean
  checkout: the split buffers and their nets take different names, the
  repair rounds route every net again (the route over kept wires is
  removed),
  a clean routed block is passed on without a second route, nets of many
  loads near the slew limit are split behind new buffers, and the lane
  places without routability inflation.

The RTL is frozen at commit 48b0ef7. Figures name their run in
`runs/README.rst`.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants, and the directed test of review case D5; the
lane's port budgets, derived once from the flat timing (`doc/budgets.rst`);
constraints by mode, with the scan ports false in functional mode at both
levels; scan insertion with every chain flushed by simulation on the final
databases of the seventh (lane) and eighth (top) passes; the four-state
reset simulation; both levels to GDS with full sign-off runs; the
functional checks of both levels on their final netlists (gatesim, equiv,
lvs, rtl); clock-pin slew and port skew at both levels; setup and hold of
the rebuilt lane and top at every corner and mode; flat timing of the
assembled top; the project's own target checks, the flat timing script with its summary
by port group, and `make handoff`, each seen to fail on a bad input; the
integration notes (`doc/integration.rst`); CI with coverage; the RTL
freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Lane: the signed-off lane (seventh pass) has one M4 short at a sort
  SRAM pin. The flow's M5 blockage against it held in the ninth pass,
  whose lane passes drc and routing, but that lane is not signed off
  (Ninth pass, section 7).
- Top: two slew pins (eighth pass, after its repair round sized up 36
  drivers); the IR drop, which needs the top on its frozen outline; the
  levels check, which needs a lane run that passes.
- Outlines: the lane and top of the last signed-off builds are smaller
  than the frozen outlines given in the integration notes. The ninth
  pass built both on the frozen outlines but did not finish them.
- `make signoff` takes about 7 hours by the stage times of the ninth
  pass, against the 6 hours asked of a release run: the top routes in
  full twice (86 minutes each) unless its routed database needs no
  repair. A route of the repair rounds over kept wires was tried three
  times and removed (Ninth pass, section 4).
- Mutants: lane 10 survives and changes only the frame time (10,292
  cycles against 10,047); no document bounds the delay it adds. Four more
  are shown equivalent by argument, not by proof
  (`runs/bench_mutants.rst`).
- Release 1.0 has not been cut.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup +12.4 ps, hold +6.9 ps (seventh pass, flow of commit 2e7178b); top setup +6.0 ps, hold +7.9 ps (eighth pass, repair round of commit ec5f6ee); every corner and mode, extracted, full runs; flat timing of the assembled top passes (eighth pass) | `signoff run` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.76% on the derived outline of the seventh pass's lane, a miss (52.01% for the lane of commit d8e9730 on the frozen outline, which the flow now keeps) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um | `make targets` |
| SLVT share | at most 32% of cells | 9.56% overall, lane 10.14%, top 7.78% (final databases, lane of the seventh pass, top of the eighth) | `make targets` |
| Static IR drop | within 3% per rail | lane 0.62% and 0.65% (seventh pass); top not judged on the eighth pass's derived outline (the bump points lie off it); summed over the levels VDD 2.158%, VSS 2.467% for the lane of commit d8e9730 and top of commit 5c89015 | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 chains of at most 351, top 109 chains of at most 349; all flushed on the final databases (lane of the seventh pass, top of the eighth) | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (lane of the seventh pass, top of the eighth) | `make targets` |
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
stage times of the ninth pass it takes about 7 hours (Ninth pass,
section 6).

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
