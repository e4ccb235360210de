# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of release 2.0 (layout r14): line RAMs of the four encoder tiles
in the north and south rows on the west, the template and the twelve packet-buffer banks on the
north edge of the east region.

## Release 2.0

Release 2.0 mends a fault of releases 1.0 and 1.1 in which `mac_tvalid` dropped inside a frame
while a raw stream at one beat a cycle rewrote a packet-buffer bank (review row E-9). The read
side of each packet buffer now keeps two words of each bank ahead of the output, the second in
the SRAM wrapper's read register, which loads only after a read. *Elblag-VTX specification*,
section Packet buffer, compares this with a second prefetch register, reads that win the bank,
a deeper output buffer and another word-to-bank map. ECO 1 of release 1.1 is part of the RTL.
The block is laid out again in release 1.0's outline, pin places and order, floorplan and macro
placement, and its LEF abstract is byte for byte release 1.0's. The record is
[runs/release2.rst](runs/release2.rst).

Release 2.0's design state is commit 7229042 (layout r14), and its figures were recorded by
sign-off run s15 (`make signoff SIGNOFF_ARGS=--record` on r14) in
[runs/signoff.csv](runs/signoff.csv). Its release run is s16, one `make signoff` on a fresh clone
of 7229042 with an empty build folder:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 20 of 20 figures with run s15 and passed, and the fresh clone rebuilt
layout r14 with a final DEF byte for byte the one that s15 read. The project's own checks passed in
the same `make signoff`: the scan shift through all 16 chains, the four-state reset simulation of
the routed netlist in every stream mode (22 of 22 outputs known), the clock report, the floorplan
and scan check, the bus slack and the worst paths. The listed miss `modeedge` ran and failed as
listed.

Sign-off slack in the func mode is +19.0 ps of setup at SS and +8.7 ps of hold at FF, against
release 1.0's +11.9 and +5.5 (run s15, [runs/worst_paths_s15.rst](runs/worst_paths_s15.rst)).
Every run of both testbenches checks the MAC port's rules in every cycle, and `rawlinecut`, which
showed the fault, passes. The read-side sweep (`make read_sweep`, 10,416 cases of a long packet
being read while a raw frame of 1 to 30 pgroups a packet is written) finds no drop, where release
1.1's read side fails 949 cases.

Open in release 2.0, each with its figure and reason:

- A start of frame accepted in the cycle after a MODE write of its stream skips the drain that
  keeps one writer on the stream's packet slots (review row F-9). The directed run `modeedge`
  shows it on all four streams: from compressed to raw, two writes meet on one bank, the raw path
  reads 13 cycles and packets of the two frames leave out of order. A write that lands after the
  start of frame gives two frames number 0 (F-10, the other side of E-7). Releases 1.0 and 1.1
  have the same fault. `modeedge` is a listed miss in `signoff/pending`, outside the sign-off
  benches; `make signoff` and CI run it. The fix belongs in the ingest.
- A MODE write within about 300 cycles after a start of frame can give that frame and the first
  frame after the drain the same frame time and RTP timestamp (review row E-7).
- The MAC rule is proven for no write pattern beyond a bound. The proof `mac_rule`
  ([formal/README.rst](formal/README.rst)) fails with free bank writes at step 33, as the fix
  allows, since writes still win a bank. With the real ingest and packers of streams 0 and 3 it
  finds no drop up to step 56, and its unbounded engine is undecided. Packets of two to nine
  pgroups keep bank 0 busy for 14 cycles or more, and two words ahead cover 9 to 14 cycles
  depending on the phase, so that case rests on the sweep and the testbench.
- The `overflow` run now passes in both simulators at seeds 1 to 12, but it checks the drops that
  the specification allows, not exactly the drops of the reference model, which has no model of
  the link's pace (review row E-10). It cannot catch a design that keeps a packet it should drop
  while slots are still in use.
- The raw path reaches 7 cycles, the limit, after a frame cut and after a source pause (`rawgap`,
  `rawcut`, `rawlinecut`), so no stage can be added to the video bus.
- The block has 106,635 cells in sign-off's count of the synthesized netlist at the smallest legal
  encoder count, against the planned 80,000 at eight encoders, so it carries four 4K60 inputs and
  not a 4K120 input ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- Sign-off's DRC ran its deck on a sample of 195 of the die's 975 windows.
- The SRAMs have a typical timing view only, so every path through them, the power and the IR drop
  are estimates, and sign-off's power counts the SRAMs twice (their Liberty power and the
  specification's estimates).

## Targets and results

Figures come from sign-off run s15 on layout r14 (commit 7229042) and its `make signoff`, unless
the row names another run. The release run s16 compared its figures with them. The block is flat,
so its sign-off timing is its flat timing.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | setup +19.0 ps (func, SS) and +204.8 ps (shift, SS), hold +8.7 ps (func, FF) and +10.7 ps (shift, FF); all 36 slack items pass in both modes at SS, TT and FF | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 in every run with compressed traffic | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 in most runs, 7 in `rawgap`, `rawcut` and `rawlinecut` | met |
| MAC output | `mac_tvalid` never drops inside a frame | no drop in any run of either testbench or in the 10,416 cases of the read-side sweep; proven to step 56 with the real packers of two streams, not beyond | met in simulation |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 106,635 cells in sign-off's count (106,676 in synthesis' own) at `NUM_ENCODERS` = 4, the smallest legal value | over plan |
| Outline | die at most 94,240 um2, fixed at RTL freeze | 745.794 x 126.36 um, 94,239 um2, pins at release 1.0's places | met |
| Utilization | 62% | 62.5% after placement (floorplan check) | met |
| SLVT share | at most 35% of cells | 5.9% of the placed cells; every flop RVT or LVT | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 5% of the period, 35.45 ps) | 28.3 ps at SS, 21.6 at TT, 18.3 at FF, none of the 354 over; at their pins by the floorplan | met |
| Static IR drop | at most 3% per rail, the block's own share 2% | fed at the chip's M8 crossings: 1.31% on VDD, 1.24% on VSS (estimate, SRAM power assumed) | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 chains; every chain returns its pattern in the shift simulation of the routed netlist | met |
| Reset from an unknown state | no control output unknown after reset | 22 of 22 outputs known after each reset in every stream mode | met |
| Routing | M1 to M7, no violation | router 0 violations; sign-off routing check 0 opens, 0 shorts, nothing above M7 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20, by the main bench alone as a release counts them (run s16); the survivors are the three kinds of release 1.0 ([formal/README.rst](formal/README.rst)) | met |
| Coverage | 90% of lines and branches | 97.9% of lines and 96.6% of branches by the main bench alone (99.1% and 97.8% with the extra benches) | met |
| Sign-off | SIGNOFF PASS | run s16 with `--release`: SIGNOFF PASS, 29 checks pass (the lock and the record among them) and 5 do not apply; `make signoff` passes with the project's own checks | met |

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a raw packet that closes with its line is committed at
once, and a cut at a line end marks the frame's newest packet unless the shaper has already
picked it. Its design state is commit 35e1398 (layout e3, built by a script on release 1.0's
routed database from the patches then in `eco/`), and its release run s10 gave SIGNOFF PASS with
`--release` for release 1.0 and for the ECO ([runs/eco1.rst](runs/eco1.rst)). To rebuild it, check
out 35e1398 and run `make eco` (release 1.0's layout, then the ECO on it), `make views` and `make
signoff`. The `mac_tvalid` drop of row E-9 is open in release 1.1, as are E-7, E-10, F-9 and F-10.

## Release 1.0

Release 1.0 is the design of commit d74cbfc (layout r10). Its release run s6 gave SIGNOFF PASS
with `--release`, with setup +11.9 ps and hold +5.5 ps in the func mode
([runs/worst_paths_s6.rst](runs/worst_paths_s6.rst)). To rebuild it, check out d74cbfc and run
`make final`, `make views` and `make signoff`. The `mac_tvalid` drop of row E-9 is open in
release 1.0, as are the line-end hold that ECO 1 mended (E-1), E-7, F-9 and F-10.

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference model with its test cases, the full
RTL at `NUM_ENCODERS` = 4, the self-checking testbench, constraints by mode, synthesis with
inferred clock gates, and the flow through detailed routing, fill and GDS. The routed netlist
proves equal to the RTL. Every finding of the reviews has its fix and its covering run or proof in
the review table, except the rows listed as open above (E-7, E-10, F-9, F-10) and the proof of
F-5. Since release 1.1:

- The read side of the packet buffers keeps two words of each bank ahead (E-9), chosen after a
  review of a first plan that let reads win the bank (F-1 to F-8) and a trial synthesis of each
  option. The block stays under the cells that sign-off fits on this machine.
- Every testbench run checks both rules of the MAC port in every cycle. The new run `rawgap`
  pauses raw sources right after a packet closes inside a line and catches mutant 94 of release
  1.1's draw. `rawlinecut` passes and has left `signoff/pending`.
- The routing stage's repair of extracted timing is called through the hooks in `tools/`, and the
  video inputs get 12 ps more hold padding there, because sign-off reads their hold at FF against
  another reference register than the flow.
- The pins are set at release 1.0's places by the floorplan, so the abstract does not change.
- ECO 1 is in the RTL, and the ECO targets take the start database (`ECO_START`) and the patch
  folder with its settings (`ECO_PATCH_DIR`, `eco.mk`), so a next ECO starts from release 2.0.

The testbench has twenty-seven runs. Sign-off's bench check runs twelve of them (design.json). The
directed runs of the compressed path (`interleave`, `modecut`, `cutline`, `flat`, `steady`, `stall`
and `reserve`), `rawcut`, `apb`, `raw`, `rawline` and `budgetrow` form one extra bench of the
sign-off configuration and `rawlinecut` another, which the mutant and coverage checks also run,
except at a release. `interleave8` needs `NUM_ENCODERS` = 8 (`make bench BENCH_TEST=interleave8
BENCH_ENCODERS=8`), and `modeedge` is the listed miss. Run any one of them in the four-state
simulator with `make bench BENCH_TEST=NAME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, builds the block
at full size through detailed routing, fill and GDS, holds the placed setup slack above -60 ps
and the routed setup slack to a 6 ps margin (the gap to sign-off's timing) unless the pending list
names them, runs the early sign-off on the placed design, holds the placement to the floorplan
and scan targets (`scripts/check_floorplan`), reports the clock arrival at the port registers
(`make clock_report`), shifts a pattern through the 16 chains of the routed netlist, simulates its
reset in every stream mode, runs the sign-off command's routing check, proves the routed netlist
equal to the RTL and runs the listed miss `modeedge`.

`make signoff` rebuilds the block to GDS and runs the whole sign-off command on it in both modes
with the release bars (`--release`), then the project's own checks, the worst-path report and the
listed miss. From a fresh clone it took 1 hour 56 minutes (run s16), most of it in the sign-off
command's DRC and mutant checks. Run one sign-off at a time on a
48 GB machine. After a change that moves the main figures, renew the record that a release
compares with by `make signoff SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`, which also
keeps release 1.1's rows under `elblag_vtx_eco`.

Other targets: `make synth floorplan place cts groute route final` (one database a stage under
`build/flow`, each stage rebuilt only when the content of its inputs changes), `make views` (the
hand-off views under `build/flow/views`, checked by `scripts/check_views`), `make read_sweep` (the
read-side sweep, outside CI, about 10 minutes on eight cores), `make formal` (the formal proofs,
[formal/README.rst](formal/README.rst)), `make worst_paths`, `make layout_picture`, `make picture`,
`make trial_synth NUM_ENCODERS=N`, `make early`, `make check`, and the ECO targets `make eco`,
`eco_bench`, `eco_equivalence` and `eco_picture`, which need patches and an `eco.mk` in `eco/`.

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
| `tb/` | top-level testbench; `tb/sweep/` the read-side sweep; `tb/netlist/` the netlist simulations |
| `model/` | reference model (Python) and the generator of `tests/cases/` |
| `tests/cases/` | test inputs and expected payloads, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout's own constraints |
| `flow/` | floorplan, pin places, power grid, scan, placement, clock tree, routing, ECO and hand-off view scripts |
| `tools/` | synthesis scripts, the tool settings and the layout tool's own steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the GDS stream, the pin list and the layout picture |
| `formal/` | formal proofs, one folder each |
| `doc/` | specification, interface, review table, bus plan and integration notes |
| `runs/` | run records, sign-off excerpts and the layout pictures |
