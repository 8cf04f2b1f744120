# Orthoclase-BPE

Orthoclase-BPE is the broad-phase collision engine of one cluster of a
physics accelerator. It takes up to 2,048 axis-aligned boxes a frame on a
128-bit stream, hashes each box center to a 16 x 16 x 16 cell grid, radix
sorts the bodies by cell across four lanes, builds a cell table, and sends
every overlapping pair of body IDs on a 64-bit stream. It is built in ASAP7
at 1.125 GHz (SS, 0.63 V, 100 C) as four instances of one lane partition
(`bpe_lane`) above a top strip (`bpe_top`), with 31 SRAM macros. The query group width `GROUP_SIZE` is 4, the accepted
width nearest the lane's planned size.

![Top level after placement: four lanes in a row above the shared strip](runs/bpe_top_placement.png)

## Status

Not signed off. The figures below come from commit 6f99299 unless a row
says otherwise.

Closed: the specification, the interface and the review table; the
reference and performance models; the RTL of both levels at full size
with all 31 SRAMs; the independent testbench, whose twelve runs pass in
`signoff` at both levels with coverage and mutants; constraints by mode;
the flow of both levels through detailed placement at 888.89 ps with
placed setup met at the slow corner; scan insertion with chains checked
by shift simulation; the four-state reset simulation; gate-level runs of
the lane's synthesized netlist in `signoff` (all twelve pass, commit
48b0ef7); CI.

Open: routing, GDS and the full `signoff` run at both levels
(`signoff/pending`). The lane has been taken through its clock tree and
global route (setup WNS -0.7 ps, hold +4.3 ps, no overflow), and its
detailed route was stopped after two iterations with 1,506 violations
(`runs/lane_route.rst`). Also open: hold repair at the top; the lane's timing views carry no clock
insertion delay yet, so the top's boundary timing is optimistic; static
IR drop; flat timing across the hierarchy; the RTL freeze. The lane is
1.8 times and the top 2.3 times their cell estimates (`runs/first_synthesis.rst`).
Four lane mutants survive (a reset synchronizer stage, a scan-enable pin,
two performance-only changes), within the bar.

## Targets and results

The targets of the requirements and the measured figures are below.
Placement timing is an estimate from the placer's parasitics, and every
figure that involves the SRAMs rests on their abstract models.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps | setup WNS +48.5 ps (lane), +13.8 ps (top) at placement; not routed | `make lane-timing`, `make top-timing` |
| Frame time, 2,048 bodies at half a body per cell | at most 16,000 cycles | 10,047 cycles (estimate, abstract SRAMs) | `bench_frame_cycles`, `+test=workload` |
| Clock uncertainty | 30 ps setup, 8 ps hold | in the SDC of both modes | `flow/*/func.sdc`, `shift.sdc` |
| Body stream delays | 445 ps | in the top's SDC; early sign-off passes | `signoff --early` |
| Pair stream delays | 355 ps | in the top's SDC; early sign-off passes | `signoff --early` |
| Register port delays | 2.5 ns each way | in the top's SDC; early sign-off passes | `signoff --early` |
| Partition utilization | 52% | 49.8% placed (core sized at 52% of synthesized area) | `make lane-check` |
| Channels between partitions | at most 10 um | 8.64 um | top floorplan |
| SLVT share | at most 32% of cells | 10.2% (lane), 4.6% (top), placed | `make lane-check`, top placement |
| Static IR drop | within 3% per rail | not run | open |
| Scan chains | at most 400 flops, none crossing a boundary | lane 20 of 350 to 352; top 28 of 342 to 345 and one of 84 | `make scan-sim` |
| Lane size estimate | 24,000 cells, 6 SRAMs | 42,829 cells (flow synthesis), 6 SRAMs | `runs/first_synthesis.rst` |
| Top size estimate | 16,000 cells, 7 SRAMs | about 37,200 cells of its own, 7 SRAMs | `runs/first_synthesis.rst` |
| RTL coverage | 90% of lines and branches | 99.5% and 99.4% | `signoff --only coverage` (top) |
| Mutants | 26 of 30, 14 of 20 in control | lane 26 and 20; top 27 | `signoff --only mutants` |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff` on the RTL of both levels
(lock, design, bench, coverage, mutants), the lane's flow through global
placement with the floorplan and scan check, and `signoff --early` on each
level.

Other targets:

| Target | Does |
|---|---|
| `make lane` | Lane through detailed placement, check and pictures |
| `make top` | Top through detailed placement with the lane's abstract |
| `make scan-sim` | Shift simulation of every chain of both placed levels |
| `make fourstate` | Four-state reset simulation of both levels (Icarus) |
| `python3 model/bpe_perf.py` | Cycle budget from the performance model |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the installed
sign-off command `signoff`, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off. `.ci/run` installs pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: phases, sort, cell table, query, cycle budget, clocks, budgets, floorplan, power |
| `doc/interface.rst` | Ports, registers, transfer outcomes, resets, lane boundary, fixed latencies |
| `doc/design_review.rst` | Faults found in the plan and the contract, and what covers each |
| `runs/` | Run table, records of the runs that decided something, layout pictures |
