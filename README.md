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

Not signed off. Both levels are routed and streamed to GDS, and the full
`signoff` has run at both. The lane (commit a52fefc, rebuilt from its
detailed route in this pass) gives SIGNOFF OPEN with 22 checks passed.
The top was synthesized again with the crossbar slices' registers kept
apart and taken to GDS with its clock balance and repair moved to the
global route stage (commits 04678bc and 403470c); its full run (--record) gives
SIGNOFF FAIL with 22 checks passed, among them gatesim, equiv, lvs, drc,
crossings and power; rtl, routing, ir, slack, clocks and electrical
fail, and levels reads open. The flat timing of this top has run at the slow corner in
func mode only. The RTL is frozen at commit 48b0ef7. Figures name their
run in `runs/README.rst`, and `runs/third_pass.rst` records this pass.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants; constraints by mode; scan insertion with every
chain flushed by simulation on the final databases of both levels; the
four-state reset simulation; both levels to GDS with full sign-off runs;
the top's functional checks on its final netlist (gatesim, equiv, lvs);
the project's own target checks and the flat timing script, each seen to
fail on a bad input; `make signoff`; CI with coverage; the RTL freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Top timing at sign-off: setup -233.1 ps at SS (639 endpoints), hold
  -124.3 ps at SS and -93.6 ps at FF, port skew 70.8 ps against 44.4 ps,
  278 clock pins over the 60 ps slew limit at TT and 875 slew pins at SS.
  The balance on global routes narrowed the slices' late tail, but its
  large moves of clock units landed far from their aim, and leaves
  outside its units stayed early (`runs/third_pass.rst`).
- Top `rtl`: with the slice registers kept, 2,664 registers differ, now
  the queues' storage and pair data, whose pointers synthesis re-encodes;
  not yet traced. The one M6 short, the port buffers and the pulse-width
  miss of the second pass are gone.
- Top IR drop: 4.15% on VDD and 3.96% on VSS against 2%, up from 2.29%
  and 1.82%, with the peaks at lanes 1 and 2; not yet traced.
- Top tree: the lanes' port registers and the slices' registers meet
  within 30 ps for lanes 2 and 3 (-23.1 and -14.4 ps) but not for lanes
  0 and 1 (-33.4 and -32.9 ps, the slices leading), measured by the flat
  timing at SS. The balance counts each lane at its registers' mean
  arrival, and the port registers come 20 to 30 ps after it.
- Lane: setup -28.5 ps on 22 input paths and port-register skew of 51 ps
  against 44.4 ps, both from one late branch of the tree; 12 to 17 pins
  over the slew limit; 19 scan outputs without a port buffer; IR drop
  1.078% against the lane's share of 1.0%. Its `rtl` random runs differ
  in cycle 0 only, from a register that synthesis merges from three
  words (traced, not a functional fault). A repair round after routing
  (`make lane-eco`) cleared the slew, port-buffer and most setup misses
  in its own figures, but the lane it gave failed sign-off routing and
  drc, and the mended round has not run; the final stage does not read
  it (`runs/third_pass.rst`, section 3).
- Flat timing of this top: boundary setup down to -206.2 ps (out of
  `u_lane0` into an early clock leaf of slice 0) and hold down to
  -35.2 ps at SS; the fast and typical corners and shift mode were not
  run on it (`runs/third_pass.rst`, section 5).

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup -28.5 ps, hold +1.6 ps; top setup -233.1 ps at SS, hold -124.3 ps at SS and -93.6 ps at FF (extracted, commit 403470c) | `signoff run` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.03% (routed lane) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um | `make targets` |
| SLVT share | at most 32% of cells | 8.47% overall, lane 9.58%, top 4.66% (final databases, commit 403470c) | `make targets` |
| Static IR drop | within 3% per rail | summed over the levels VDD 5.230%, VSS 4.950% (fail); lane 1.078% and 0.990%, top 4.153% and 3.960% (commit 403470c) | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 of 350 to 352; top 28 of at most 346 and one of 84; all flushed on the final databases | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (commit 403470c; the second pass had 3 shapes of one net) | `make targets` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,823 cells synthesized, 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | about 37,200 cells of its own, 7 SRAMs | `runs/first_synthesis.rst` |
| RTL coverage | 90% of lines and branches | 99.5% and 99.4% (top), 100% and 100% (lane) | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | lane 26 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | `signoff` mutants |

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
| `make lane-eco` | Repair round on the routed lane, written to `5_4_eco.odb` (not yet read by the final stage) |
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
