# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of release 3.1 (layout r27): line RAMs of the four encoder tiles
in the north and south rows on the west, the template and the twelve packet-buffer banks on the
north edge of the east region.

## Release 3.1

Release 3.1 mends five faults that directed runs showed in release 3.0's RTL (review rows I-1 to
I-5, [runs/release3_1.rst](runs/release3_1.rst)):

- A compressed frame dropped for want of a slot while one of its slices was open is reported as
  dropped whole, so the stream resumes at its next start of frame instead of dropping every frame
  until a core reset (I-1).
- A late mark that arrives in the cycle in which the MAC output matches the stream's previous mark
  is kept (I-2).
- A compressed frame cut after some slices of its row had ended is marked exactly (I-3).
- While a stream is raw, `tready` is low for the cycle after a start of frame that cuts a frame,
  so a second cut right behind the first still meets the 7-cycle raw path (I-4).
- A stream coded in two halves by one encoder no longer stops taking beats when one half holds
  exactly its last word and the next code belongs to the other half (I-5).

Each fault has a directed run (`dropopen`, `markpatch`, `cutclosed`, `rawdoublecut`,
`halvestight`) that fails on the RTL before its mend and passes after it. The first four run at
four and at ten encoders, `halvestight` at four, five and seven, where a stream has one encoder.
The clock tree stage copies each long clock gate of the packers and encoders by place, so that its
enable has time to arrive. Release 3.1's design state is commit 9b08840 (layout r27), in
release 1.0's outline, pin places and floorplan.

Release run s32 is one `make signoff` with the release bars on a fresh clone of commit 9b08840 with
an empty build folder. It rebuilt r27's final DEF byte for byte and gave:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same `make signoff` passed: the scan shift through the 16 chains,
the reset simulation in every stream mode, the floorplan check, the clock report, the bus slack,
`framenum` and the four runs at ten encoders. Release 3.1 is signed off. Its record is run s31
([runs/signoff.csv](runs/signoff.csv)), and s32's record check passed 20 of 20 figures.

Open in release 3.1, each with its figure and reason:

- Layout r27 places at -108.3 ps on ideal clocks on the shaper's due-time compare, below the
  -60 ps floor that CI holds, so `place_setup_slack` stands in the pending list with its figure.
  The later stages repair it.
- The equivalence checker gives no answer within 30 minutes on the routed netlist, whose tree
  stage copies clock gates. It proves the placed netlist, and the sign-off command's equiv and rtl
  checks prove the routed one.
- The MAC rule is proven for no write pattern beyond a bound. The proof `mac_rule`
  ([formal/README.rst](formal/README.rst)) fails with free bank writes at step 31, as the fix
  allows. With the real ingest and packers of streams 0 and 3 it finds no drop up to step 57 on
  the RTL of commit 33adb81, and its unbounded tasks were not run (undecided on release 3.0). The
  mend of I-5 changes no unit that the proof contains.
- The `overflow` run checks the drops that the specification allows, not exactly those of the
  reference model, which has no model of the link's pace (review row E-10).
- The raw path reaches 7 cycles, the limit, after a frame cut and after a source pause, so no
  stage can be added to the video bus.
- The read-side sweep checks that `mac_tvalid` never drops, not the data (G-5). It was not run
  again on release 3.1.
- A compressed frame's late marker, for a cut before every slice of its row had started, is
  certain only if its last packet's first MAC beat comes more than W + 32 cycles after the start
  of frame; the marker of a compressed frame that overflows rests on a reading of the queue depth,
  not on a proof. A raw frame that overflows has no marked packet.
- The fixes of rows H-1 to H-7, H-10 and I-1 to I-5 had no review by anyone outside their work.
- The block has 109,536 synthesized cells at the smallest legal encoder count (record run s31),
  against the planned 80,000 at eight encoders, so it carries four 4K60 inputs and not a 4K120
  input ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- The SRAMs have a typical timing view only, so every path through them, the power and the IR drop
  are estimates.

## Release 3.0

Release 3.0 mends seven faults that release 2.1 showed at the block's ports, and one that mending
them found, and scans the reset synchronizers (review rows H-1 to H-10,
[runs/release3.rst](runs/release3.rst)):

- An overflow sends only whole packets of the dropped frame (H-1).
- A late RTP marker, for a raw frame cut at a line end or a compressed frame whose last close was
  not known to be last, reaches its packet until the marker byte leaves the MAC output (H-2).
- `tready` stays high over beats that are discarded after a MODE write (H-3), and a start of
  frame right behind one dropped at a MODE write waits for the drain (H-10).
- The round robin sees every stream whose packet is due (H-4).
- A compressed packet is committed as soon as it closes, so a late or paused row delays only its
  own packets (H-5).
- A template access ends within 3 wait states whatever the MAC does (H-6).
- Every packet is scheduled with its own frame's settings, and a restart whose first frame is
  dropped whole still numbers from frame 0 at its START (H-7, formerly G-6 and G-7). A start of
  frame that would overwrite the settings of a frame still waiting for the shaper is dropped with
  the overflow bit.
- Every flop is scanned, the six of the reset synchronizers included (H-8).

ECO 2's patches are part of the RTL, and the block is laid out again in release 1.0's outline, pin
places and floorplan. Its design state is commit 2cd0553 (layout r20). To rebuild it, check out
commit 094dbce and run `make final`, `make views` and `make signoff`.

Record run s22 (`make signoff SIGNOFF_ARGS=--record` on r20) wrote the figures of release 3.0
into the record, which runs s27 and s31 of release 3.1 have since replaced. Its release run s23, one `make signoff` on a fresh clone
of commit 5be1be2 with an empty build folder, rebuilt r20 byte for byte and gave:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same `make signoff` passed, and so did `framenum`. Release 3.0 is
signed off.

Open in release 3.0, each with its figure and reason (I-1 to I-4 were found later):

- The MAC rule is proven for no write pattern beyond a bound. The proof `mac_rule`
  ([formal/README.rst](formal/README.rst)) fails with free bank writes at step 31, as the fix
  allows. With the real ingest and packers of streams 0 and 3, and the banks released by the real
  shaper, it finds no drop up to step 56, and its unbounded task ends undecided, so `make formal`
  fails on it. Packets of two to nine pgroups keep bank 0 busy for 14 cycles or more, which rests
  on the read-side sweep and the testbench.
- `make formal` runs on the release 3.0 RTL, and every proof but `mac_rule` passes. Each proof
  was seen to fail on a mutation that it must reject. Two branches of the coded packer that no run
  reaches (its lines 346 and 457) are proven unreachable at four encoders, and stay uncovered.
- The `overflow` run checks the drops that the specification allows, not exactly those of the
  reference model, which has no model of the link's pace (review row E-10).
- The raw path reaches 7 cycles, the limit, after a frame cut and after a source pause (`rawgap`,
  `rawcut`, `rawlinecut`), so no stage can be added to the video bus.
- The read-side sweep checks that `mac_tvalid` never drops, not the data (G-5).
- A compressed frame's late marker, for a cut before every slice of its row had started, is
  certain only if its last packet's first MAC beat comes more than W + 32 cycles after the start
  of frame; the marker of a compressed frame that overflows rests on a reading of the queue depth,
  not on a proof. A raw frame that overflows has no marked packet.
- The fixes of rows H-1 to H-7 and H-10 had no review by anyone outside their work.
- At a release the mutant check counts the design's own bench alone, which catches 26 of the 30
  mutants, exactly the bar. `keptbank`, which catches survivor 2, is in an extra bench.
- The block has 107,796 cells in sign-off's count at the smallest legal encoder count, against
  the planned 80,000 at eight encoders, so it carries four 4K60 inputs and not a 4K120 input
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)). Sign-off fits this machine up to about
  110,000 cells.
- Sign-off's DRC ran its deck on 195 of the die's 975 windows.
- The SRAMs have a typical timing view only, so every path through them, the power and the IR drop
  are estimates, and sign-off's power counts the SRAMs twice.

## Targets and results

Figures of release 3.1 come from layout r27 (commit 9b08840): its release run s32, record run s31,
run s33 of the grid, IR and clock checks, and the project's own checks in the make run of s32.
The block is flat, so its sign-off timing is its flat timing.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | setup +7.2 ps and hold +4.2 ps in the func mode (s31); all 36 slack items pass in both modes at SS, TT and FF (s31, s32) | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 in every run with compressed traffic | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 to 7 over every run of the testbench, `rawdoublecut` included; 7 is the limit | met |
| MAC output | `mac_tvalid` never drops inside a frame | no drop in any run of the testbench; proven to step 57 with the real packers of two streams, not beyond; the read-side sweep (10,416 cases) ran on release 3.0 | met in simulation |
| MODE write | one writer on a stream's slots; frame numbers as the specification gives | `modeedge`, `framenum` (3,288 writes), `modeback` and `restartlost` pass | met |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run, s31) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 109,536 synthesized cells at `NUM_ENCODERS` = 4, the smallest legal value (s31) | over plan |
| Outline | die at most 94,240 um2, fixed at RTL freeze | 745.794 x 126.36 um, 94,239 um2, pins at release 1.0's places | met |
| Utilization | 62% | 63.1% after placement (floorplan check) | met |
| SLVT share | at most 35% of cells | 6.3% of the placed cells (floorplan check) | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 5% of the period, 35.45 ps) | within 11.6 ps at the west edge and 12.2 ps at the east edge at SS, 15.1 ps at FF (clock report); sign-off holds the 360 port registers within 19.6 ps of its mean (s33) | met |
| Static IR drop | at most 3% per rail, the block's own share 2% | 1.07% of VDD and 1.54% of VSS (s33, estimate, SRAM power assumed) | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk`, every flop | 16 chains holding all 35,168 flops; every chain returns its pattern in the shift simulation of the routed netlist (s32) | met |
| Reset from an unknown state | no control output unknown after reset | no control output unknown after each reset in every stream mode, 22 of 22 outputs (s32) | met |
| Routing | M1 to M7, no violation | router 0 violations; sign-off's routing check passes (s31); sign-off's DRC passes on 195 of the die's 975 windows (s32) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%) and 19 of 20 (95%) by the design's own bench alone, which binds at a release (s32); survivors 4, 23, 29 and 99, of the kinds that the formal proofs settle | met |
| Coverage | 90% of lines and branches | 98.9% of lines and 97.2% of branches by the design's own bench alone (s32) | met |
| Sign-off | SIGNOFF PASS | release run s32 on commit 9b08840, SIGNOFF PASS | met |

## Release 2.1

Release 2.1 is release 2.0 with ECO 2, which mends review rows F-9, F-10 and E-7 at a MODE write
([runs/eco2.rst](runs/eco2.rst)). Its design state is commit 38f7216 (layout g10, a script on
release 2.0's routed database), recorded by sign-off run s19 with run s20 after a testbench fix.
It never had a release run. To rebuild it, check out f304735, where the ECO's patches in `eco/`,
`flow/eco.tcl`, `scripts/eco_*` and `signoff/elblag_vtx_eco.toml` still run, and use `make eco`,
`make views` and `make signoff`. Those files stay in the tree at later commits, outside the build
and CI. H-1 to H-7 and H-10 are open in release 2.1, and so is every row open in release 2.0
below except F-9, F-10 and E-7.

## Release 2.0

Release 2.0 mends a fault of releases 1.0 and 1.1 in which `mac_tvalid` dropped inside a frame
while a raw stream at one beat a cycle rewrote a packet-buffer bank (review row E-9): the read side
of each packet buffer keeps two words of each bank ahead of the output
([runs/release2.rst](runs/release2.rst)). Its design state is commit 7229042 (layout r14), and its
release run s16 gave SIGNOFF PASS with `--release`, with setup +19.0 ps and hold +8.7 ps in the
func mode. To rebuild it, check out 7229042 and run `make final`, `make views` and `make signoff`.
F-9, F-10 and E-7 are open in release 2.0, and the reset synchronizers are not scanned. Rows H-1
to H-10 were found on release 2.1, and their runs were not tried on earlier releases.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a raw packet that closes with its line is committed at
once, and a cut at a line end marks the frame's newest packet unless the shaper has already
picked it. Its design state is commit 35e1398 (layout e3), and its release run s10 gave SIGNOFF
PASS with `--release` for release 1.0 and for the ECO ([runs/eco1.rst](runs/eco1.rst)). To rebuild
it, check out 35e1398 and run `make eco`, `make views` and `make signoff`. E-9 is open in release
1.1, as are E-7, E-10, F-9 and F-10.

## Release 1.0

Release 1.0 is the design of commit d74cbfc (layout r10). Its release run s6 gave SIGNOFF PASS
with `--release`, with setup +11.9 ps and hold +5.5 ps in the func mode
([runs/worst_paths_s6.rst](runs/worst_paths_s6.rst)). To rebuild it, check out d74cbfc and run
`make final`, `make views` and `make signoff`. E-9 is open in release 1.0, as are the line-end hold
that ECO 1 mended (E-1), E-7, F-9 and F-10.

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)), the reference model with its test cases, the full
RTL at `NUM_ENCODERS` = 4, the self-checking testbench, constraints by mode, synthesis with
inferred clock gates, and the flow through detailed routing, fill and GDS. The routed netlist
proves equal to the RTL. Every finding of the reviews has its fix and its covering run or proof in
the review table, except the rows listed as open above (E-10, G-5) and the proof of F-5.

The testbench has forty-three runs. Sign-off's bench check runs twelve of them as the design's own
bench (design.json), the most that its design check allows, and that bench alone counts for
mutants and coverage at a release. The directed runs of the compressed path (`interleave`,
`modecut`, `cutline`, `flat`, `steady`, `stall` and `reserve`), `rawcut`, `apb`, `raw`, `rawline`
and `budgetrow` form one extra bench of the sign-off configuration, `rawlinecut`, `settings` and
`ptp` another, and `modechange`, `restartlost` and the directed runs of release 3.0's faults
(`overflowslices`, `cutmark`, `modeready`, `roundrobin`, `slicehold`, `templatewait`,
`framesettings`, `modeback`) a third. The directed runs of release 3.1's faults (`dropopen`,
`markpatch`, `rawdoublecut` and `halvestight`) form a fourth, and `cutclosed` and `keptbank` are in
the design's own bench. `make bench_wide` runs `dropopen`, `markpatch`, `cutclosed` and
`rawdoublecut` again at ten encoders, where stream 0 has three. `halvestight` needs a stream with
one encoder, which no stream has at eight to ten encoders. `framenum` sweeps 3,288 MODE writes and
takes about 12 minutes in Verilator, so it stays out of the sign-off benches, whose mutant check
repeats every run for each mutant. `make signoff` and CI run it in the four-state simulator.
`interleave8` needs `NUM_ENCODERS` = 8 (`make bench BENCH_TEST=interleave8 BENCH_ENCODERS=8`). Run
any run with `make bench BENCH_TEST=NAME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, builds the block
at full size through detailed routing, fill and GDS, holds the placed setup slack above -60 ps
and the routed setup slack to a 6 ps margin (the gap to sign-off's timing) unless the pending list
names them, runs the early sign-off on the placed design, holds the placement to the floorplan
and scan targets (`scripts/check_floorplan`), reports the clock arrival at the port registers
(`make clock_report`), shifts a pattern through the 16 chains of the routed netlist, simulates its
reset in every stream mode, runs the sign-off command's routing, equiv and rtl checks on the routed
layout, and proves the placed netlist equal to the RTL with the equivalence checker. That checker
gave no answer within 30 minutes on the routed netlist once the tree stage copies clock gates, so
the sign-off command's checks prove the routed netlist. Beside the sign-off benches CI runs
`framenum` in the four-state simulator and `make bench_wide`. CI passed in 56 minutes at the
landing of commit 9a84905, before the equivalence change, and no trial of `.ci/run` was made
after it.

`make signoff` rebuilds the block to GDS and runs the whole sign-off command on it in both modes
with the release bars (`--release`), then the project's own checks and the worst-path report.
It took 2 hours 16 minutes from a fresh clone (run s32), most of it in the sign-off command's DRC
and mutant checks. Run one sign-off at a time on a 48 GB machine. After a change that moves the main
figures, renew the record that a release compares with by `make signoff SIGNOFF_ARGS=--record`, or by
`signoff run --record` with `--only` and the checks that give the recorded figures, and commit
`runs/signoff.csv`. The record and the release bars can't be asked for in one run.

Other targets: `make synth floorplan place cts groute route final` (one database a stage under
`build/flow`, each stage rebuilt only when the content of its inputs changes), `make views` (the
hand-off views under `build/flow/views`, checked by `scripts/check_views`), `make read_sweep` (the
read-side sweep, outside CI), `make formal` (the formal proofs,
[formal/README.rst](formal/README.rst)), `make worst_paths`, `make layout_picture`, `make picture`,
`make trial_synth NUM_ENCODERS=N`, `make early` and `make check`.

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
| `flow/` | floorplan, pin places, power grid, scan, placement, clock tree, routing and hand-off view scripts, and ECO 2's script |
| `eco/` | ECO 2's patches and settings, which run at commit f304735 |
| `tools/` | synthesis scripts, the tool settings and the layout tool's own steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the GDS stream, the pin list and the layout picture |
| `formal/` | formal proofs, one folder each |
| `doc/` | specification, interface, review table, bus plan and integration notes |
| `runs/` | run records, sign-off excerpts and the layout pictures |
