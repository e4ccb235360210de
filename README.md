# Elblag-VTX

Elblag-VTX is the four-input ST 2110 video sender of an AV-over-IP encoder chip. It takes four
AXI4-Stream video inputs (two 4:2:2 10-bit pixels a beat), sends each stream raw (ST 2110-20) or
lightly compressed (ST 2110-22) as firmware sets it, builds the Ethernet, IPv4, UDP and RTP
headers from a template memory, and paces the packets under ST 2110-21 onto one 64-bit
AXI4-Stream to the 25GbE MAC, timed from the chip's PTP time. It is one flat block on ASAP7 at
1.41 GHz with 41 SRAM macros, configured over APB.

![Routed layout, 745.8 x 126.4 um die](runs/layout.png)

The picture is the routed block of run r10 (commit 406da11), release 1.0: line RAMs of the four
encoder tiles in the north and south rows on the west, the template and the twelve packet-buffer
banks on the north edge of the east region. Release 1.1 adds 271 cells to it
([runs/eco1_layout.png](runs/eco1_layout.png)).

## Release 1.1

Release 1.1 is release 1.0 with ECO 1: a raw packet that closes with its line is committed at
once, instead of waiting for the stream's next word, so a source that pauses between lines no
longer delays each line's last packet (review row E-1). A cut at a line end then marks the
frame's newest packet wherever it waits, unless the shaper has already picked it. The rule is
stated in *Elblag-VTX specification*, section Frame marker and early start of frame, and in
*Elblag-VTX ports and registers*, section Frames.

The ECO is built on release 1.0's routed database, which `make` rebuilds unchanged from the
release's RTL, constraints and scripts. Its RTL and test changes are the patches in `eco/`, which
`make eco` applies to a copy under `build/eco/src`, and `flow/eco.tcl` takes the patched netlist
into the routed database (layout e3). It adds 271 cells (158 gates, 32 registers, 9 clock buffers
and 72 buffers of repair), removes 32 gates that lost their loads, moves and resizes none of the
release's, and keeps pins, outline, placement and clock tree, which sign-off's frozen check holds
against release 1.0. The flow's timing reads +7.6 ps of setup and +5.6 ps of hold slack, against
+17.2 and +7.7 for release 1.0. The LEF abstract is byte for byte release 1.0's. The record is
[runs/eco1.rst](runs/eco1.rst).

Release 1.1's design state is commit 35e1398 (layout e3) and its sign-off configuration
`signoff/elblag_vtx_eco.toml`. Its sign-off run of record is s10: `make signoff` on a fresh clone
of commit 848f93b with an empty build folder, which rebuilt release 1.0 to GDS (layout r10, its
final DEF byte for byte that of run s6), signed it off with `--release`, then rebuilt ECO 1 on it
(layout e3, its final DEF byte for byte the one that run s9 read) and signed that off with
`--release`:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS elblag_vtx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clone was made before release 1.1's figures were recorded. While s10 signed off release 1.0,
run s9 (`signoff run signoff/elblag_vtx_eco.toml --record --only` the ten checks that give the 18
recorded figures, on layout e3) wrote them to [runs/signoff.csv](runs/signoff.csv), and the clone
was fast-forwarded to commit 8730238, which adds those rows and a change to the integration
notes, before its ECO sign-off ended; its record check compared 20 of 20 figures and passed. The
project's own checks passed on both layouts in the same run: the scan shift through all 16 chains,
the four-state reset simulation of the routed netlist in every stream mode, the clock report, the
floorplan and scan check, the bus slack and the worst paths
([runs/worst_paths_s10_eco.rst](runs/worst_paths_s10_eco.rst)). The listed miss `rawlinecut` ran
and failed as listed.

Sign-off slack, release 1.0 against release 1.1 (run s10): setup +11.9 -> +5.3 ps (func, SS) and
+185.0 -> +185.0 ps (shift, SS), hold +5.5 -> +4.0 ps (func, FF) and +7.5 -> +7.5 ps (shift,
FF). The ECO's goals, from its frozen check: 271 cells added (at most 280), 32 removed (at most
32), none moved or resized, 803 nets rerouted (at most 900). Mutants 28 of 30 and 18 of 20 in
control logic, coverage 97.9% of lines and 96.6% of branches, by the main bench alone as a release
counts them (release 1.0: 28 of 30, 19 of 20, 98.1%, 96.9%).

Open in release 1.1, each with its figure and reason:

- `mac_tvalid` drops inside a packet when one raw stream rewrites a packet-buffer bank for longer
  than the read side can wait (review row E-9, found by the new run `rawlinecut`, cases 0 and 1).
  Release 1.0 has the same fault. The fix, a second prefetch entry per bank (411 registers a
  buffer), is not part of ECO 1. `rawlinecut` is a listed miss in `signoff/pending`, outside the
  sign-off bench; `make signoff` and CI run it.
- A MODE write within about 300 cycles after a start of frame can give that frame and the first
  frame after the drain the same frame time and RTP timestamp (review row E-7). Release 1.0 has
  the same window.
- Mutant 94 of run s10's draw, the pgroup packer's first commit stage loading on every cycle,
  survives release 1.1's main bench (18 of 20 control mutants caught, the limit 14): it loses a
  packet held while a raw source pauses right after a packet closes inside a line, and no run
  pauses a raw source there (by hand, `workload`, `stall` and `rawline` pass with it). The better
  test is not written yet ([runs/eco1.rst](runs/eco1.rst), section Sign-off).
- The `overflow` run fails in the four-state simulator at seed 1, on both releases, because its
  source is as fast as the link at 28-byte packets (review row E-10). It passes in Verilator,
  which the sign-off bench uses.
- A raw frame cut at a line end after the shaper has picked the line's last packet has no marked
  packet, and one mark is kept per stream. *Elblag-VTX ports and registers*, section Frames,
  states what a receiver sees.
- The items of release 1.0 below, but the line-end hold (now E-1, fixed) and the uncovered review
  row C-9, which `budgetrow` now covers.

## Release 1.0

Release 1.0 is the design of commit d74cbfc; the commits after it add documents and records
only. Its sign-off run of record is s6, `make signoff` on a fresh
clone of commit d74cbfc with an empty build folder, which rebuilt the block to GDS (layout r10)
and ran the sign-off command with `--release`, under which nothing may be open:

    SIGNOFF PASS elblag_vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same run (`make signoff`): the scan shift through all 16
chains, the four-state reset simulation of the routed netlist in every stream mode, the clock
report, the floorplan, utilization, SLVT and scan check, the bus slack and the worst-path report
([runs/worst_paths_s6.rst](runs/worst_paths_s6.rst)). Sign-off run s5, `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
406da11, wrote [runs/signoff.csv](runs/signoff.csv) from the same layout, which s6 compared its
figures with.

Signed off: the block at `NUM_ENCODERS` = 4 at 1.41 GHz in both modes, with both latency bounds
met. The hand-off views (GDS, LEF, Liberty at SS and FF for `func` and `shift`, netlist, SPEF per
corner and SDC per mode) are built by `make views` from r10 and checked by `scripts/check_views`,
as *Elblag-VTX integration notes*, section Hand-off views, describes. They are build products and
are not committed.

Open, each with its figure and reason:

- The block has 106,099 cells after synthesis at the smallest legal encoder count, against the
  planned 80,000 at eight encoders, so it carries four 4K60 inputs and not a 4K120 input
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- Sign-off's DRC ran its deck on a sample of 195 of the die's 975 windows, so its pass judges a
  fifth of the layout.
- The SRAMs have a typical timing view only, so every path through them, the power and the IR drop
  are estimates.
- Setup has 11.9 ps to spare at sign-off and hold 5.5 ps, so an ECO has little room. The worst
  setup path is the ingest's settings load into encoder 0, 17 cells deep
  ([runs/worst_paths_s6.rst](runs/worst_paths_s6.rst)). It is also the settings fanout's least
  slack, 11.7 ps over a 439 um bit, for which the bus plan builds no stage per region and says
  why. The routed repair aims at 26 ps and reached 17.2 ps by the flow's own timing.
- Sign-off's power adds the specification's SRAM estimates (57.5 mW) to the power in the SRAMs'
  Liberty views (126.4 mW), so its 227 mW and the IR drop built on it count the SRAMs twice over
  and err high.
- A raw packet that closes at a packet boundary waits for the next beat of its stream, so a pause
  of the source after a boundary, such as line blanking, delays it by the pause (W-1). The `rawcut`
  run measures the raw path at 7 cycles, the bound, for the start-of-frame beat after a cut. Every
  line's last packet waits so: with a line that starts late, `rawline` finds one leaving 1,862 ns
  after its due time, past the 1,480 ns margin (review row E-1, fixed in release 1.1).
- `mac_tvalid` can drop inside a packet while a raw stream rewrites a bank (review row E-9, found
  after the release and open in release 1.1 too).
- Two of the three surviving mutants are proven equal to the design at the unit's outputs, and the
  third unobservable at four encoders, but that proof argues, without proving, that the encoder's
  clock gate never stops a report ([formal/README.rst](formal/README.rst)).
- No testbench run writes a budget row while the rate controller holds its copy (review row C-9).
- The coded packer's branch for a held packet at a packet close is unreachable at the released
  size and reachable at nine and ten encoders, where no run reaches it.
- The placed block reads -44 ps of setup on ideal clocks, which the clock tree stage and routing
  repair. CI stops a placement only below -60 ps.

## Targets and results

Figures come from sign-off run s6 on layout r10 (release 1.0) and its `make signoff`, unless the
row names another run. The block is flat, so its sign-off timing is its flat timing. Release 1.1
(layout e3, release run s10) keeps every figure of the table but these: sign-off setup +5.3 ps and
hold +4.0 ps in the func mode, 271 cells more and 32 fewer, 106,938 cells in sign-off's count of
the synthesized netlist, 34,443 scan flops in the 16 chains, mutants 18 of 20 in control logic,
and coverage 97.9% of lines and 96.6% of branches; its release run is SIGNOFF PASS as well.

| Target | Goal | Measured | Status |
|---|---|---|---|
| Clock | 709 ps at SS, 0.63 V, 100 C, 5% OCV, 21 ps setup uncertainty; hold at FF | setup +11.9 ps (func, SS) and +185.0 ps (shift, SS), hold +5.5 ps (func, FF); all 36 slack items pass in both modes at SS, TT and FF | met |
| Rate loop | group size to quantizer step in at most 6 cycles | 6 (every bench run with compressed traffic) | met |
| Raw path | ingest to packet-buffer write in at most 7 cycles | 6 in the main bench, 7 in `rawcut` | met |
| Throughput | at least 475 pixels per encoder per 1,000 cycles | 1,998 over 4 encoders, 499.5 each (workload run) | met |
| Compressed schedule | every packet within the schedule margin (1.48 us) of its due time | latest 764 ns after its due time (`flat` run, four-state simulator) | met |
| Size | about 80,000 cells, `NUM_ENCODERS` 4 to 10 | 106,058 cells in sign-off's count of the synthesized netlist (106,099 in synthesis' own) at `NUM_ENCODERS` = 4, the smallest legal value; about 5,500 for each further encoder | over plan |
| Outline | die at most 94,240 um2, fixed at RTL freeze | 745.794 x 126.36 um, 94,239 um2 | met |
| Utilization | 62% | 62.4% after placement (floorplan check) | met |
| SLVT share | at most 35% of cells | 9.4% of the placed cells; every flop RVT or LVT | met |
| Port registers | within 30 ps of the mean clock arrival (sign-off: 5% of the period, 35.45 ps) | 21.6 ps at SS, 21.5 at TT, 19.5 at FF, none of the 354 over; at their pins by the floorplan | met |
| Static IR drop | at most 3% per rail, the block's own share 2% | fed at the chip's M8 crossings: 1.43% on VDD, 1.63% on VSS (estimate, SRAM power assumed) | met |
| Scan | 16 chains, 0 to 14 on `clk`, 15 on `pclk` | 16 chains, 34,411 scan flops, the 6 synchronizer flops left out; every chain returns its pattern in the shift simulation of the routed netlist | met |
| Reset from an unknown state | no control output unknown after reset | 22 of 22 outputs known after each reset in every stream mode | met |
| Routing | M1 to M7, no violation | router 0 violations; sign-off routing check 0 opens, 0 shorts, nothing above M7 | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 19 of 20, by the main bench alone as a release counts them ([runs/mutants.rst](runs/mutants.rst)) | met |
| Coverage | 90% of lines and branches | 98.1% of lines and 96.9% of branches by the main bench alone (99.1% and 97.7% with the extra bench) | met |
| Sign-off | SIGNOFF PASS | run s6 with `--release`: SIGNOFF PASS, 29 checks pass (the lock and the record among them) and 5 do not apply; `make signoff` passes with the project's own checks | met |

## What is closed and what is open

Closed: the specification and interface ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the review table ([doc/design_review.rst](doc/design_review.rst)),
the reference model with its test cases, the full RTL at `NUM_ENCODERS` = 4, the self-checking
testbench, constraints by mode, synthesis with inferred clock gates, and the flow through detailed
routing, fill and GDS. The routed netlist proves equal to the RTL. Every case of the two reviews and
every weakness found later (W-1 to W-4, C-1 to C-9) has its fix and its covering run or proof in the
review table; of ECO 1's rows E-1 to E-10, E-7, E-9 and E-10 are open. Since run s6:

- ECO 1 (release 1.1) commits a raw line's last packet at the line end and marks a frame cut
  after it (E-1 to E-6, E-8; runs `rawline` and `rawlinecut`), built on the routed release by a
  script of its own ([runs/eco1.rst](runs/eco1.rst)).
- Release 1.1 is signed off: release run s10 gives SIGNOFF PASS with `--release` for both
  configurations from one `make signoff` on a fresh clone, and the project's checks pass on the
  ECO's layout.
- A budget write into the row that the rate controller holds reaches the row's next slice (C-9,
  run `budgetrow`).

Since run s4:

- A raw frame cut exactly at a packet boundary ends with a marked packet (W-1, run `rawcut`).
- The testbench's APB master runs transfers back to back, a read straight after each write and
  long wait states (run `apb`, and `regs` in the main bench), and the rule is stated in
  *Elblag-VTX ports and registers*, section Transfers in sequence.
- Every mutant that survived s4 has a test (`reset_apb` catches the bridge's `prst_n` hold-off held
  open) or a proof (`make formal`, [formal/README.rst](formal/README.rst)), and the coded packer's
  unreached branch is proven unreachable at the released size.
- The gap between the flow's timing and sign-off's (10.6 ps on r9) is traced to its causes and
  closed to 5.3 ps, so a layout that the flow calls closed passes sign-off
  ([runs/closure.rst](runs/closure.rst)). The ten worst setup and five worst hold paths of each
  sign-off run, per mode and corner, are in `runs/worst_paths_RUN.rst`.
- The registers on port paths sit at their pins: video and the ingest at the west edge, MAC at the
  east edge, PTP time under the packet buffers (*Elblag-VTX specification*, section Port
  registers, and *Elblag-VTX bus plan*).

Release 1.0's testbench has twenty-two runs. Sign-off's bench check runs twelve of them
(design.json). The seven directed runs of the compressed path (`interleave`, `modecut`, `cutline`,
`flat`, `steady`, `stall` and `reserve`), `rawcut` and `apb` form an extra bench in the sign-off
configuration, which the mutant and coverage checks also run, except at a release. `interleave8`
needs `NUM_ENCODERS` = 8 and runs with `make bench BENCH_TEST=interleave8 BENCH_ENCODERS=8`. Run
any one of them in the four-state simulator with `make bench BENCH_TEST=NAME`. ECO 1's patch adds
`rawline`, `rawlinecut` and `budgetrow`; its sign-off configuration runs `rawline` and
`budgetrow` in its extra bench, and `make eco_bench BENCH_TEST=NAME` runs any run of the patched
testbench on the patched RTL.

The pending list ([signoff/pending](signoff/pending)) holds one row of the project's own,
`rawlinecut`, the listed miss of review row E-9. What remains open is listed under Release 1.1 and
Release 1.0.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, builds release
1.0 at full size through detailed routing, fill and GDS, holds the placed setup slack above -60 ps
and the routed setup slack to a 6 ps margin (the gap to sign-off's timing) unless the pending list
names them, runs the early sign-off on the placed design, holds the placement to the floorplan
and scan targets (`scripts/check_floorplan`), reports the clock arrival at the port registers
(`make clock_report`), runs the sign-off command's routing check and proves the routed netlist
equal to the RTL. It then builds ECO 1 on that routed database to its routed, filled database
(`make eco`, without its GDS), holds its routed slack to the same 6 ps margin, runs the sign-off
command's lock, design, bench and routing checks on the ECO (its bench on the patched copy),
shifts a pattern through its 16 chains and runs the listed miss `rawlinecut`. The ECO's routed
netlist is proved equal to the patched RTL in `make signoff`, by the sign-off command's rtl and equiv
checks; CI does not prove it, because the equivalence checker finds no relation between the
ECO netlist's registers within its 30 minutes (`make eco_equivalence`).

`make signoff` rebuilds release 1.0 to GDS and runs the whole sign-off command on it in both
modes with the release bars (`--release`), then the project's own checks and the worst-path
report; it then builds ECO 1 and does the same with `signoff/elblag_vtx_eco.toml`. From a fresh
clone it took 4 hours 13 minutes (run s10, with another sign-off run beside it for part of the
time), most of it in the two sign-off runs' DRC and mutant
checks. Run one sign-off at a time on a 48 GB machine: a second run beside it ran out of memory
and was stopped (run s9).
`SIGNOFF_ONLY=release` or `SIGNOFF_ONLY=eco` runs one of the two. After a change that moves the
main figures, renew the record that a release compares with by `make signoff SIGNOFF_ARGS=--record`
and commit `runs/signoff.csv`. Other targets: `make synth floorplan place cts groute route final`
(one database a stage under `build/flow`, each stage rebuilt only when the content of its inputs
changes), `make eco` (ECO 1 under `build/eco`), `make eco_bench BENCH_TEST=NAME` (one run of the
patched testbench on the patched RTL), `make eco_equivalence`, `make eco_picture`, `make views`
(the hand-off views of release 1.1 under `build/eco/views`, checked by `scripts/check_views`),
`make worst_paths` (the worst-path table of the last sign-off run), `make trial_synth
NUM_ENCODERS=N` (a netlist at another encoder count), `make early`, `make check`, `make picture`,
and `make formal`, which runs the formal proofs of mutants and branches that no testbench run
settles ([formal/README.rst](formal/README.rst)). The project's checks of a routed database take
`LAYOUT=build/eco` for the ECO's (`make scan_check`, `reset_check`, `clock_report`, `bus_slack`).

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off view scripts |
| `tools/` | synthesis scripts, the tool settings and the layout tool's ECO steps |
| `eco/` | ECO 1's RTL and test changes, as patches that `make eco` applies to a copy |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks, the GDS stream and the layout picture |
| `formal/` | formal proofs of surviving mutants and unreached branches, one folder each |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run records, sign-off excerpts and the layout pictures |
