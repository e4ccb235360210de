# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of run r9 (commit 264b870): line RAMs of the four encoder tiles
in the north and south rows on the west, the template and the twelve packet-buffer banks on the
north edge of the east region.

## Targets and results

The RTL was frozen at commit 66bbd67 and changed four times since, each for a finding that a
run showed (W-3, R2-3, W-4 and W-1 in [doc/design_review.rst](doc/design_review.rst), recorded in
[runs/second_review.rst](runs/second_review.rst)). The outline is fixed (745.794 x 126.36 um
die). Layout figures come from run r9 (commit 264b870) and its sign-off run s4 (commit 620142b,
which changes only the sign-off configuration) unless the row names another run, and both came
before the W-1 change to the pgroup packer. The block is flat, so its sign-off timing is its flat
timing. The SRAMs have typical timing views only, so every path through them is an estimate.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | sign-off run s4: setup +4.8 ps (func, SS), hold +10.9 ps (func, FF), all 36 slack items pass in both modes at SS, TT and FF | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 (bench, every run with compressed traffic) | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 7 in `rawcut`, where the start-of-frame beat behind each abort token waits a cycle on the video bus; 6 in every other run with raw traffic | met |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Compressed schedule | every packet within the schedule margin (1.48 us) of its due time | latest 764 ns after its due time (`flat` run, four streams paced at a real line time) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 105,641 cells after synthesis at `NUM_ENCODERS` = 4, the smallest legal value | over plan |
| Utilization | 62% | 62.0% after placement (floorplan check, r9) | met |
| SLVT share | at most 35% of cells | 11.8% of the placed cells (r9); every flop RVT or LVT | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 5% of the period, 35.45 ps) | sign-off run s4: 23.3 ps at SS, 19.6 at TT, 16.8 at FF, none of the 354 registers over ([runs/port_skew.rst](runs/port_skew.rst)) | met |
| Static IR drop | at most 3% per rail, the block's own share 2% | sign-off run s4, fed at the chip's M8 crossings: 1.10% on VDD, 1.51% on VSS | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 chains, 34,411 scan flops, the 6 synchronizer flops left out; every chain returns its pattern in the shift simulation of the routed netlist (`make scan_check`, r9) | met |
| Reset from an unknown state | no control output unknown after reset | 22 of 22 outputs known after each reset in every stream mode (`make reset_check`, r9) | met |
| Routing | M1 to M7, no violation | router: 0 violations; sign-off routing check passes, 0 opens and 0 shorts (s4) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 ([runs/mutants.rst](runs/mutants.rst)) | met |
| Coverage | 90% of lines and branches | 99.1% of lines and 97.7% of branches (sign-off coverage check, run again after W-1) | met |
| Sign-off | SIGNOFF PASS | run s4 on r9: SIGNOFF PASS, 28 checks pass and 6 do not apply; `make signoff` passes with the project's own checks | met |

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table ([doc/design_review.rst](doc/design_review.rst)),
the reference model with its test cases, the full RTL at `NUM_ENCODERS` = 4, the self-checking
testbench, constraints by mode, synthesis with inferred clock gates, and the flow through detailed
routing, fill and GDS. The routed netlist of r9 proves equal to the RTL it was built from. Every
case of the second review (R2-1 to R2-6) has a directed run. The APB bridge no longer takes a
request at power-up before the APB side has been reset (W-3), `tready` drops a cycle before the
ingest enters reset (R2-3), and the coded packer releases each compressed packet when it closes, so
the paced `flat` run keeps every packet within the schedule margin (W-4). A raw frame cut exactly
at a packet boundary ends with a marked packet, because the pgroup packer holds a packet that
closes at a boundary until the next word of its stream shows whether the frame goes on (W-1). The
clock tree stage balances the registers on port paths to the mean clock arrival
([runs/port_skew.rst](runs/port_skew.rst)). Sign-off's static IR drop is fed at the chip's M8
crossings, as the integration notes assume. The hand-off views (GDS, LEF, Liberty at SS and FF for
both modes, netlist, SPEF and SDC) are built by `make views`, as *Elblag-VTX integration notes*,
section Hand-off views, describes.

The testbench has twenty-one runs. Sign-off's bench check runs twelve of them (design.json), and
the seven directed runs of the compressed path (`interleave`, `modecut`, `cutline`, `flat`,
`steady`, `stall` and `reserve`) and `rawcut` form an extra bench in the sign-off configuration,
which the mutant and coverage checks run as well. `interleave8` needs `NUM_ENCODERS` = 8 and runs
with `make bench BENCH_TEST=interleave8 BENCH_ENCODERS=8`, which writes a copy of the testbench
with that value into the build folder. Run any one of them in the four-state simulator with `make
bench BENCH_TEST=NAME`.

Open. The pending list ([signoff/pending](signoff/pending)) is empty, because every sign-off check
passes, but these remain:

- Sign-off's DRC ran on a sample of 195 of the die's 975 windows, so its pass judges less than the
  whole layout.
- Setup at sign-off has 4.8 ps to spare, 10.6 ps less than the router's own figure for the same
  layout, so an ECO has little room ([runs/port_skew.rst](runs/port_skew.rst)).
- The balance of the port registers is done after the tree is built and depends on the placement.
  In its trials on an earlier placement it came within 4 to 7 ps of sign-off's limit
  ([runs/port_skew.rst](runs/port_skew.rst)).
- The cell count is 1.3 times the plan at the smallest encoder count
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- The bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)) finds the ingest registers well inside the
  strip rather than at the west pins, and the per-stream settings fanout without the planned stage
  per region. Every hop meets timing.
- Four mutants survive the sign-off check ([runs/mutants.rst](runs/mutants.rst)). `make formal`
  proves two of them equivalent (a clock gate held open and a redundant queue flag). A budget load
  and a report that never meet is proven so at the rate controller, given three margins of the
  encoder's up-link timing that are argued but not proven. The new APB hold-off held open is
  caught only by the four-state simulator's `reset_apb` run.
- The coded packer's branch for a held packet at a packet close is proven unreachable at one and
  two encoders a stream, so it is dead code at the released size. It can be reached at three.
- The W-1 change has been through the testbench and the coverage check only. It has not been
  synthesized, laid out, proved equal to a netlist or put through the mutant check, so every
  layout, sign-off and mutant figure above, coverage aside, is of the RTL before it.
- A raw packet that closes at a packet boundary waits for the next beat of its stream, so a pause
  of the source after a boundary, such as line blanking, delays it by the pause (W-1).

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
`scripts/check_views`), `make early`, `make check`, `make picture`, and `make formal`, which runs
the formal proofs of mutants and branches that no testbench run settles
([formal/README.rst](formal/README.rst)).

The project needs these tools on the path:

- `signoff`, the sign-off command, which judges every check; only SIGNOFF PASS is signed off.
- Synthesis, place and route, simulation and equivalence checking, named with their versions and
  the step each runs in [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, OpenSTA (`sta`) to read the timing views back, KLayout for the GDS
  stream, Verilator, Python 3 and the ASAP7 platform under `$FLOW_HOME`.
- SBY with Yosys (with `read_slang`), ABC and Z3 for `make formal`.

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
| `formal/` | formal proofs of surviving mutants and unreached branches, one folder each |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run records, sign-off excerpts and the layout pictures |
