# Orthoclase-BPE

Orthoclase-BPE is the broad-phase collision engine of one cluster of a
physics accelerator. It takes up to 2,048 axis-aligned boxes a frame on a
128-bit stream, hashes each box center to a 16 x 16 x 16 cell grid, radix
sorts the bodies by cell across four lanes, builds a cell table, and sends
every overlapping pair of body IDs on a 64-bit stream. It is built in ASAP7
at 1.125 GHz (SS, 0.63 V, 100 C) as four instances of one lane partition
(`bpe_lane`) above a top strip (`bpe_top`), with 31 SRAM macros.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

RESULTS_TABLE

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
| `make model` | Reference model self-test and performance table |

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
