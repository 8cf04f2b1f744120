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

Not signed off. Both levels have been routed and streamed to GDS. The
lane of commit 9462b08 gives SIGNOFF OPEN with 23 checks passed in its
full run (--record). The top, rebuilt from synthesis with the flow of
commit dd398f0 (final databases of commit 334fc2e), gives SIGNOFF FAIL
in its full run with drc (--record): 25 checks pass, among them drc,
lvs, rtl, equiv, gatesim and clocks; slack, electrical and levels are
open; ir fails only because its pending row, which the rebuilt top no
longer needs, was still listed in that run (the row is now removed). The
RTL is frozen at commit 48b0ef7. Figures name their run in
`runs/README.rst`; the fifth pass is recorded in the run record Fifth
pass.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels with all 31
SRAMs; the independent testbench, whose twelve runs pass at both levels
with coverage and mutants; constraints by mode; scan insertion with every
chain flushed by simulation on the final databases of both levels; the
four-state reset simulation; both levels to GDS with sign-off runs;
the top's functional checks on its final netlist (gatesim, equiv, lvs,
rtl); the top's clock-pin slew and port skew; the top's IR drop (1.46%
and 1.67% against its 2%); the meeting of every lane's port registers
with its slice within 30 ps in the flat timing; the project's own target
checks, all passing, and the flat timing script, each seen to fail on a
bad input; `make signoff`; CI with coverage; the RTL freeze.

Open (each sign-off miss has a row in `signoff/pending` with its figure):

- Top timing at sign-off (top of commit 334fc2e): setup -11.7 ps at SS
  (6 endpoints); hold -9.4 ps at SS, -18.8 ps at TT and -32.0 ps at FF
  in func (worst into the write data of box store SRAMs 0 and 2), and
  -26.1 ps at SS in shift (from `scan_in[97]`); 127 slew pins at SS, 40
  at TT and 45 at FF. The fourth-pass top read -125.6 ps, -170.0 ps and
  582. The flow has no repair round after the top's detailed route yet.
- Lane: setup -5.2 ps on 2 input paths and port-register skew of 51.9 ps
  against 44.4 ps, both behind one long net of the lane's tree that also
  carries the sort SRAMs' clock buffers; IR drop 1.077% against the
  lane's share of 1.0%, at rows east of a box SRAM that cuts an M5 strap
  pair; its `rtl` random runs differ in cycle 0 only, from a register
  that synthesis merges from three words (traced, not a functional
  fault).
- Flat timing of the top of commit 334fc2e (all six corner and mode
  sessions): every boundary setup path meets (worst +11.2 ps); boundary
  hold down to -11.9 ps at FF (out of `u_lane1`'s sort unit into slice
  1); lane insides +6.8 ps setup and +7.8 ps hold.

## Targets and results

The targets of the requirements and the measured figures are below.
Every figure that involves the SRAMs rests on their abstract models and
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | lane setup -5.2 ps, hold +2.7 ps (commit 9462b08); top setup -11.7 ps at SS, hold -9.4 ps at SS and -32.0 ps at FF (extracted, commit 334fc2e, full run) | `signoff run` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC | `signoff` sdc |
| Pair stream delays | 355 ps | in the top's SDC | `signoff` sdc |
| Register port delays | 2.5 ns each way | in the top's SDC | `signoff` sdc |
| Partition utilization | 52% | 52.08% (routed lane after its repair round, commit 9462b08) | `make targets` |
| Channels between partitions | at most 10 um | 8.64 um | `make targets` |
| SLVT share | at most 32% of cells | 8.97% overall, lane 9.70%, top 6.59% (final databases, lane of commit 9462b08, top of commit 334fc2e) | `make targets` |
| Static IR drop | within 3% per rail | summed over the levels VDD 2.540%, VSS 2.663%; lane 1.077% and 0.989% (commit 9462b08), top 1.46% and 1.67% (commit 334fc2e) | `signoff` ir, `make targets` |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 of 350 to 352; top at most 350; all flushed on the final databases (lane of commit 9462b08, top of commit 334fc2e) | `make targets`, `make scan-sim-final` |
| Reserved M6 bands | no lane or top wiring on M6 in the bands | lane none, top none (lane of commit 9462b08, top of commit 334fc2e) | `make targets` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,823 cells synthesized, 6 SRAMs | `signoff` size |
| Top size estimate | 16,000 cells, 7 SRAMs | 37,545 cells synthesized of its own (commit 334fc2e), 7 SRAMs | `signoff` size |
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

rebuilds both levels to GDS from a clean checkout (about seven hours on
8 threads), runs `signoff run` at each level, then the scan flush of the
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
