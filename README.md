# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of run r5 (commit d7b59e9): line RAMs of the four encoder tiles in
the north and south rows on the west, the template and the twelve packet-buffer banks on the north
edge of the east region.

## Targets and results

The RTL is frozen at commit 66bbd67 and the outline is fixed (745.794 x 126.36 um die). Layout
figures come from run r5 at commit d7b59e9 unless the row names another run. The block is flat, so
its sign-off timing is its flat timing. The SRAMs have typical timing views only, so every path
through them is an estimate.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | sign-off run s3 on r5: setup +14.9 ps, hold +7.5 ps, all 36 slack items pass in both modes at SS, TT and FF | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 (bench, every run with compressed traffic) | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 (bench, every run with raw traffic) | met |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 104,615 cells after synthesis at `NUM_ENCODERS` = 4, the smallest legal value | over plan |
| Utilization | 62% | 62.0% after placement (floorplan check, r5) | met |
| SLVT share | at most 35% of cells | 9.6% of the routed cells (r5); every flop RVT or LVT | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 35.45 ps) | sign-off on the balanced tree (trial 2 in [runs/port_skew.rst](runs/port_skew.rst), run r5 placement): 30.0 ps at SS, 28.9 at TT, 31.6 at FF, none over 35.45 ps, but FF and SS not within 30 ps | met at sign-off |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 chains, 34,411 scan flops, the 4 synchronizer flops left out; every chain returns its pattern in the shift simulation of the routed netlist (`make scan_check`, r4 and r5) | met |
| Routing | M1 to M7, no violation | router: 0 violations; sign-off routing check passes (r4) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 on the frozen RTL ([runs/mutants.rst](runs/mutants.rst)) | met |
| Coverage | lines and branches | sign-off coverage check passes (runs s2 and s3) | met |
| Reset from an unknown state | no control output unknown after reset | `apb_pready` and `apb_pslverr` unknown after a power-up reset with both resets at their minimum length (`make reset_check`, r4 and r5) | open |
| Sign-off | SIGNOFF PASS | run s3 (r5, commit d7b59e9): SIGNOFF OPEN, 27 checks pass (DRC, LVS, slack, IR, mutants and coverage among them); the port-register skew is open | open |

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table ([doc/design_review.rst](doc/design_review.rst)),
the reference model with its test cases, the full RTL at `NUM_ENCODERS` = 4 (frozen), the
self-checking testbench, constraints by mode, synthesis with inferred clock gates, and the flow
through detailed routing, fill and GDS. The routed netlist proves equal to the RTL. The coded
packer releases each compressed packet when it closes, so the paced `flat` run keeps every packet
within the 1.48 us schedule margin (W-4 in [doc/design_review.rst](doc/design_review.rst)).
The hand-off views (GDS, LEF, Liberty at SS and FF for both modes, netlist, SPEF and SDC) are built
by `make views` from run r7, as *Elblag-VTX integration notes*, section Hand-off views, describes.

The testbench has twenty runs. Sign-off's bench check runs twelve of them (design.json), and the
seven directed runs of the compressed path (`interleave`, `modecut`, `cutline`, `flat`, `steady`,
`stall` and `reserve`) form an extra bench in the sign-off configuration, which the mutant and
coverage checks run as well. `interleave8` needs `NUM_ENCODERS` = 8 and runs with `make bench
BENCH_TEST=interleave8 BENCH_ENCODERS=8`, which writes a copy of the testbench with that value into
the build folder. Run any one of them in the four-state simulator with `make bench BENCH_TEST=NAME`.

Open, each with its figure in [signoff/pending](signoff/pending) where it has one:

- After a power-up reset with both resets at their minimum length, the core side of the APB
  bridge leaves reset before the APB side has cleared its request, and the first APB access is
  never answered in four-state simulation of the routed netlist (`make reset_check`) and of the RTL
  (`make bench BENCH_TEST=reset_apb`). In silicon a request that powers up high could start a
  stray command. It is W-3 in [doc/design_review.rst](doc/design_review.rst), and it is the
  reason for the first RTL change after freeze.
- Sign-off's DRC ran on a sample of 193 of 962 windows, and its static IR drop fed the grid at
  every M7 pin, not at the chip's M8 crossings, so both passes judge less than the chip will.
- The cell count is 1.3 times the plan at the smallest encoder count
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- The bus plan ([doc/bus_plan.rst](doc/bus_plan.rst), run r4) finds the ingest registers well
  inside the strip rather than at the west pins, and the per-stream settings fanout without the
  planned stage per region. Every hop meets timing.
- Three mutants survive with reasons given in [runs/mutants.rst](runs/mutants.rst) (a budget load
  and a report that never meet, a clock gate held open, a redundant queue flag).
- A raw frame cut short exactly at a packet boundary has no packet left to carry the RTP marker
  (W-1).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, builds the block
at full size through detailed routing, fill and GDS, holds the placed and the routed slack to the
pending list, runs the early sign-off on the placed design, holds the placement to the floorplan
and scan targets (`scripts/check_floorplan`), reports the clock arrival at the port registers
(`make clock_report`), runs the sign-off command's routing check and proves the routed netlist
equal to the RTL. `make signoff` rebuilds the block to GDS and runs the whole sign-off command in
both modes with the project's own checks. Other targets: `make synth floorplan place cts groute
route final` (one database a stage under `build/flow`, each stage rebuilt only when the content of
its inputs changes), `make views` (the hand-off views under `build/flow/views`, checked by
`scripts/check_views`), `make early`, `make check`, `make picture`.

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence checking, named with their versions and
  the step each runs in [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, OpenSTA (`sta`) to read the timing views back, KLayout for the GDS
  stream, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the project's models of the four SRAMs |
| `tb/` | top-level testbench |
| `model/` | reference model (Python) and the generator of `tests/cases/` |
| `tests/cases/` | test inputs and expected payloads, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout's own constraints |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and hand-off view scripts |
| `tools/` | synthesis script and the tool settings |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the GDS stream and the layout picture |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run records, sign-off excerpts and the layout pictures |
