# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Placed layout, 736 x 124 um core](runs/placement.png)

The picture is the placed design of commit acf1c25: line RAMs of the four encoder tiles in the
north and south rows on the west, the template and the twelve packet-buffer banks on the north edge
of the east region.

## Targets and results

Figures come from commit acf1c25 (RTL, synthesis script, flow) unless the row says otherwise. The
layout has only been placed so far.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty | placed worst slack -828 ps, total -255 ns (ideal clocks, run p8) | open |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 (bench, every run with compressed traffic) | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 (bench, every run with raw traffic) | met |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 105,014 cells after synthesis at `NUM_ENCODERS` = 4 | over plan |
| Utilization | 62% | 63.6% after placement on the trial outline (floorplan check) | trial outline |
| SLVT share | at most 35% of cells | 4.4% after placement; every flop RVT or LVT | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 stitched chains, 34,411 scan flops, the 4 synchronizer flops left out, every clock gate on `scan_en` | stitched, not yet shift-simulated |
| Routing layers | M1 to M7 | pins and grid on M1 to M7 (floorplan check) | met so far |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20, commit 5ae9b96 ([runs/mutants.rst](runs/mutants.rst)) | met |
| Sign-off | SIGNOFF PASS at every level | lock, design and bench pass; no whole run yet | open |

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table ([doc/design_review.rst](doc/design_review.rst)),
the reference model with its test cases, the full RTL at `NUM_ENCODERS` = 4, the self-checking
testbench (twelve runs, all pass), constraints by mode, synthesis with inferred clock gates, and the
flow through placement with scan stitching.

Open, each with its figure in [signoff/pending](signoff/pending):

- Placed timing misses 709 ps by 828 ps. The failing paths cross from one unit into another or run
  through unit cells spread along the strip ([runs/placement.rst](runs/placement.rst)).
- The cell count is 1.3 times the plan at the smallest encoder count
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)). The outline is a trial outline until RTL
  freeze.
- The equivalence proof of the placed netlist against the RTL ends undecided within its 30-minute
  budget (8,748 registers without a partner), so it stands in the pending list.
- Clock tree, routing, the whole sign-off run, coverage, the bus plan, the scan shift simulation and
  the four-state reset simulation of the netlist have not been run yet.
- A raw frame cut short exactly at a packet boundary has no packet left to carry the RTP marker
  ([doc/design_review.rst](doc/design_review.rst)).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesizes and places the block at
full size, checks the placed slack against the pending list, runs the early sign-off on the placed
design, holds the placement to the floorplan and scan targets (`scripts/check_floorplan`) and proves
the placed netlist equal to the RTL (undecided so far, as the pending list says). Other targets: `make synth floorplan place cts groute route`
(one database a stage under `build/flow`), `make early`, `make check`, `make picture`, and
`make scan_check` and `make reset_check`, which simulate the routed netlist (scan shift through every
chain, and a reset from X in each stream mode). `make signoff` runs both before the sign-off command.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence checking, named with their versions and
  the step each runs in [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the project's models of the four SRAMs |
| `tb/` | top-level testbench; `tb/netlist/` holds the testbenches of the routed netlist |
| `model/` | reference model (Python) and the generator of `tests/cases/` |
| `tests/cases/` | test inputs and expected payloads, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | synthesis script and the tool settings |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run records and the layout picture |
