# Elblag-VTX sign-off configuration

include = ["signoff/elblag_vtx.limits.toml", "signoff/elblag_vtx.common.toml"]
design = "design.json"

# The flow's build folder, which make passes on
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Directed runs of the compressed path, of raw frames and lines and of the APB port, kept apart so
# that each bench stays within its run count and time. The main bench's rawgap sends the frame of
# raw before its own.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=interleave",
  "+test=modecut",
  "+test=cutline",
  "+test=flat",
  "+test=steady",
  "+test=stall",
  "+test=reserve",
  "+test=rawcut",
  "+test=apb",
  "+test=raw",
  "+test=rawline",
  "+test=budgetrow",
]

# Raw lines cut at their end, with streams at one beat a cycle and long packets, where the read
# side of release 1.1 dropped mac_tvalid inside a frame, then settings written around a start of
# frame and the PTP time input. keptbank and cutclosed took the last two places of the design's
# own bench, which alone counts at a release, because they catch mutants that no run of it did.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=rawlinecut",
  "+test=settings",
  "+test=ptp",
]

# MODE writes around a start of frame and the directed runs of the faults that release 3.0 mends at
# the ports. framenum, which sweeps 3,288 MODE writes and took 12 minutes in an unoptimized
# Verilator build, is run by make ci and make signoff in the four-state simulator instead, because
# every run of these benches is repeated for each mutant.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=modechange",
  "+test=restartlost",
  "+test=overflowslices",
  "+test=cutmark",
  "+test=modeready",
  "+test=roundrobin",
  "+test=slicehold",
  "+test=templatewait",
  "+test=framesettings",
  "+test=modeback",
]

# Directed runs of the faults that release 3.1 mends, beside cutclosed in the design's own bench: a
# frame dropped whole with a slice open, a late mark that meets the patch of the one before, a raw
# cut right behind another, and a line coded in two halves at a tight slice budget. make ci and make
# signoff also run the first three and cutclosed at ten encoders, where no stream has the single
# encoder that halvestight needs.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=dropopen",
  "+test=markpatch",
  "+test=rawdoublecut",
  "+test=halvestight",
]
