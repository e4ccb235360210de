# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of release 2.0 (layout r14), which release 2.1 keeps: line RAMs
of the four encoder tiles in the north and south rows on the west, the template and the twelve
packet-buffer banks on the north edge of the east region.

## Release 2.1

Release 2.1 is release 2.0 with ECO 2, which mends two faults of every earlier release at a MODE
write (review rows F-9, F-10 and E-7). A start of frame that the ingest let in at the edge after
the write landed skipped the drain, so two writers met on the stream's packet slots, and the
shaper numbered frames from the write itself, so a frame taken before it and the first frame after
it could both be frame 0. The ingest now drops a start of frame at that edge, and the stream
starts again at the next one after the drain. The shaper numbers frames from the restart bit that
the first frame of the restart carries. *Elblag-VTX specification*, section Mode changes, gives
the outcome for a write at every edge around a start of frame.

ECO 2 is a script on release 2.0's routed database, which `make` rebuilds unchanged. Its RTL and
test changes are the patches in `eco/`, which `make eco` applies to a copy. It adds 65 cells and
removes 7, moves and resizes none, and keeps the ports, pins, outline, placement and clock tree of
release 2.0 ([runs/eco2.rst](runs/eco2.rst)).

Release 2.1's design state is commit 38f7216 (layout g10). Record run s19 (`make signoff
SIGNOFF_ONLY=eco SIGNOFF_ARGS=--record` on g10) wrote its figures into
[runs/signoff.csv](runs/signoff.csv):

    SIGNOFF FAIL elblag_vtx_eco (not signed off): 25 passed; failed: bench, coverage, mutants,
    gatesim; not applicable: antenna, rebuilt, levels, faults, record

The four failures were one fault of the testbench, not of the design. `modeedge` expected the MODE
write to land a fixed number of edges after its APB request, which held in the four-state
simulator but not in Verilator, where the crossing into `clk` moves by an edge with the phase of
the two clocks. The run was mended (commit 38f7216) and run s20 repeated those four checks:
bench 16 of 16, coverage, gatesim 24 of 24 (`modeedge` on both netlists among them) and
mutants all passed. The other 25 checks of s19 passed, the frozen check against release 2.0's
layout, goals, slack, DRC and LVS among them, and so did the project's own checks in the same
`make signoff`.

The release run, one `make signoff` on a fresh clone with an empty build folder that signs off
release 2.0 and ECO 2 with `--release`, has not been made yet (about four hours), so release 2.1
is not signed off.

Open in release 2.1, each with its figure and reason:

- A restart whose first frame is dropped whole by a full packet buffer loses its restart bit, and
  the next frames continue the old numbering (review row G-6). When the MAC holds packets back for
  longer than a frame, a frame's packets can still wait when the frame two later overwrites the
  settings bank of their parity, and they are scheduled with that frame's settings and restart bit
  (G-7, in every release). The specification states both outcomes. The directed run `restartlost`
  expects the general numbering rule there and fails with 16 errors in its four cases, a listed
  miss in `signoff/pending`, which `make signoff` and CI run.
- Hold in the func mode at FF is +6.7 ps at sign-off (runs s18 and s19), above release 1.0's +5.5 ps and
  below release 2.0's +8.7 ps. The worst path is the ECO's new gate behind `vid0_tvalid`, which
  the ECO's repair reads several ps better than sign-off does.
- The fix of row F-9 as built differs from the plan that was reviewed (rows G-1 to G-5): that
  plan ran the frame at the edge after the landing in the old mode, and every layout of it missed
  setup at the `tready` registers. The fix as built had no review of its own.
- The read-side sweep checks that `mac_tvalid` never drops, not the data (G-5).
- The MAC rule is proven for no write pattern beyond a bound, the `overflow` run checks the drops
  that the specification allows, the raw path reaches its limit of 7 cycles, DRC is sampled, the
  SRAM views are typical only and the cell count is over plan, as for release 2.0 below.

## Targets and results

Figures come from record run s19 of ECO 2 on layout g10 and its `make signoff`, unless the row
names another run. The block is flat, so its sign-off timing is its flat timing.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | setup +19.0 ps (func, SS) and +204.4 ps (shift, SS), hold +6.7 ps (func, FF) and +10.5 ps (shift, FF); all 36 slack items pass in both modes at SS, TT and FF | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 in every run with compressed traffic | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 in most runs, 7 in `rawgap`, `rawcut` and `rawlinecut` | met |
| MAC output | `mac_tvalid` never drops inside a frame | no drop in any run of either testbench, or in the 10,416 cases of the read-side sweep on the read side that ECO 2 leaves as it is; proven to step 56 with the real packers of two streams, not beyond | met in simulation |
| MODE write | one writer on a stream's slots; frame numbers as the specification gives | `modeedge` (262 trials, 8 at the edge after the landing) and `framenum` (3,288 trials, writes 0 to 400 cycles after a start of frame) pass; `restartlost` fails as listed (rows G-6, G-7) | met, two rows open |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 106,767 cells in sign-off's count of the ECO netlist at `NUM_ENCODERS` = 4, the smallest legal value | over plan |
| Outline | die at most 94,240 um2, fixed at RTL freeze | 745.794 x 126.36 um, 94,239 um2, pins at release 1.0's places | met |
| Utilization | 62% | 62.5% after placement (floorplan check, release 2.0); ECO 2 adds 65 cells | met |
| SLVT share | at most 35% of cells | 5.9% of the placed cells in release 2.0; ECO 2 adds 3 SLVT buffers | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 5% of the period, 35.45 ps) | within 14.1 ps at the west edge and 15.0 ps at the east edge at SS and FF (clock report); sign-off's clocks check passes | met |
| Static IR drop | at most 3% per rail, the block's own share 2% | 1.31% of VDD (estimate, SRAM power assumed) | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 chains; every chain returns its pattern in the shift simulation of the ECO's routed netlist | met |
| Reset from an unknown state | no control output unknown after reset | 22 of 22 outputs known after each reset in every stream mode | met |
| Routing | M1 to M7, no violation | router 0 violations; sign-off routing check passes | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20 over the patched RTL, by the main bench alone as a release counts them (run s20); the survivors are the three kinds of release 1.0, none in the logic that the ECO changes | met |
| Coverage | 90% of lines and branches | 97.8% of lines and 96.6% of branches by the main bench alone (run s20) | met |
| Sign-off | SIGNOFF PASS | run s19: SIGNOFF FAIL, 25 checks pass, and bench, coverage, mutants and gatesim fail on one fault of `modeedge`; run s20 passes those four after the fix; the release run has not been made | open |

## Release 2.0

Release 2.0 mends a fault of releases 1.0 and 1.1 in which `mac_tvalid` dropped inside a frame
while a raw stream at one beat a cycle rewrote a packet-buffer bank (review row E-9): the read side
of each packet buffer keeps two words of each bank ahead of the output. It is laid out again in
release 1.0's outline, pin places and floorplan, and its LEF abstract is byte for byte release
1.0's ([runs/release2.rst](runs/release2.rst)). Its design state is commit 7229042 (layout r14),
recorded by sign-off run s15. Its release run s16, one `make signoff` on a fresh clone of 7229042,
gave:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +19.0 ps and hold +8.7 ps in the func mode and the project's own checks passing. To
rebuild it, check out 7229042 and run `make final`, `make views` and `make signoff`; at later
commits `make final` and `make signoff SIGNOFF_ONLY=release` rebuild and sign off the same layout.
F-9, F-10 and E-7 are open in release 2.0 (ECO 2's runs `modeedge` and `framenum` fail on its
RTL). Also open there,
and in release 2.1:

- The MAC rule is proven for no write pattern beyond a bound. The proof `mac_rule`
  ([formal/README.rst](formal/README.rst)) fails with free bank writes at step 33, as the fix
  allows, and finds no drop up to step 56 with the real ingest and packers of streams 0 and 3.
  Packets of two to nine pgroups keep bank 0 busy for 14 cycles or more, which rests on the sweep
  and the testbench.
- The `overflow` run checks the drops that the specification allows, not exactly those of the
  reference model, which has no model of the link's pace (review row E-10).
- The raw path reaches 7 cycles, the limit, after a frame cut and after a source pause (`rawgap`,
  `rawcut`, `rawlinecut`), so no stage can be added to the video bus.
- The block has 106,635 cells in sign-off's count at the smallest legal encoder count, against the
  planned 80,000 at eight encoders, so it carries four 4K60 inputs and not a 4K120 input
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- Sign-off's DRC ran its deck on a sample of 195 of the die's 975 windows.
- The SRAMs have a typical timing view only, so every path through them, the power and the IR drop
  are estimates, and sign-off's power counts the SRAMs twice.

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
inferred clock gates, the flow through detailed routing, fill and GDS, and ECO 2 on it. The routed
netlist proves equal to the RTL, and the ECO's netlist to the patched RTL. Every finding of the
reviews has its fix and its covering run or proof in the review table, except the rows listed as
open above (E-10, G-5, G-6, G-7) and the proof of F-5. Since release 2.0:

- ECO 2 mends F-9, F-10 and E-7 (runs `modeedge` and `framenum`). A review of its first plan gave
  rows G-1 to G-5. Ten ECO layouts on r14 led from that plan to the fix as built
  ([runs/eco2.rst](runs/eco2.rst)).
- `make signoff` signs off release 2.0 and ECO 2 one after the other (`SIGNOFF_ONLY` picks one),
  and CI builds and checks the ECO on the routed release.
- The ECO's equivalence check passes with the patched synthesis' stages as hints.

The testbench of release 2.0 has twenty-seven runs, and ECO 2's patched copy adds `framenum` and
`restartlost`. Sign-off's bench check runs twelve of them (design.json); in the patched copy
`modeedge` takes the place of `modechange`, which joins the extra bench. The directed runs of the
compressed path (`interleave`, `modecut`, `cutline`, `flat`, `steady`, `stall` and `reserve`),
`rawcut`, `apb`, `raw`, `rawline` and `budgetrow` form one extra bench of each sign-off
configuration and `rawlinecut` another, which the mutant and coverage checks also run, except at a
release. `make signoff` and CI also run `framenum` and the listed miss `restartlost` on the patched
copy. `interleave8` needs `NUM_ENCODERS` = 8 (`make bench BENCH_TEST=interleave8
BENCH_ENCODERS=8`). Run any run on the release with `make bench BENCH_TEST=NAME`, and on the
patched copy with `make eco_bench BENCH_TEST=NAME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, builds the block
at full size through detailed routing, fill and GDS, holds the placed setup slack above -60 ps
and the routed setup slack to a 6 ps margin (the gap to sign-off's timing) unless the pending list
names them, runs the early sign-off on the placed design, holds the placement to the floorplan
and scan targets (`scripts/check_floorplan`), reports the clock arrival at the port registers
(`make clock_report`), shifts a pattern through the 16 chains of the routed netlist, simulates its
reset in every stream mode, runs the sign-off command's routing check and proves the routed netlist
equal to the RTL. Beside the flow it runs ECO 2's bench on the patched copy (the sign-off
command's lock, design and bench checks, `framenum` and the listed miss `restartlost`). Then it
builds ECO 2 on the routed release, holds its routed slack to the same margin, runs the routing
check and the scan shift on it and proves its netlist equal to the patched RTL. A trial of `.ci/run`
on a fresh clone of 38f7216 with an empty HOME passed every step up to the ECO's equivalence check
in 57 minutes, the first 15 of them beside another sign-off run. That check then had the release's
RTL and searched without a verdict. The target was mended in 6a89ea2 and passed in the same clone,
but the whole of `.ci/run` was not run again. CI takes about an hour, not 30 minutes, because the
ECO adds its layout and the sign-off routing check on it (about 20 minutes).

`make signoff` rebuilds the block to GDS and runs the whole sign-off command on it in both modes
with the release bars (`--release`), then the project's own checks and the worst-path report, and
does the same for ECO 2 on the rebuilt release, with `framenum` and the listed miss. For release
2.0 alone it took 1 hour 56 minutes from a fresh clone (run s16), most of it in the sign-off
command's DRC and mutant checks; the ECO adds about as much. Run one sign-off at a time on a 48 GB
machine. After a change that moves the main figures, renew the record that a release compares
with by `make signoff SIGNOFF_ONLY=eco SIGNOFF_ARGS=--record` (or `release`) and commit
`runs/signoff.csv`.

Other targets: `make synth floorplan place cts groute route final` (one database a stage under
`build/flow`, each stage rebuilt only when the content of its inputs changes), `make views` (the
hand-off views of release 2.1 under `build/eco/views`, checked by `scripts/check_views`;
`VIEW_BUILD=build/flow` gives release 2.0's), `make read_sweep` (the
read-side sweep, outside CI, about 10 minutes on eight cores), `make formal` (the formal proofs,
[formal/README.rst](formal/README.rst)), `make worst_paths`, `make layout_picture`, `make picture`,
`make trial_synth NUM_ENCODERS=N`, `make early`, `make check`, and the ECO targets `make eco`,
`eco_src`, `eco_bench`, `eco_equivalence` and `eco_picture`, which read the patches and `eco.mk`
in `eco/`.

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
