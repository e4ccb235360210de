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
# side of release 1.1 dropped mac_tvalid inside a frame
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=rawlinecut",
]

# MODE writes around a start of frame, the directed runs of the faults that release 3.0 mends at
# the ports, and a start of frame on a settings bank still kept. framenum, which sweeps 3,288 MODE
# writes and took 12 minutes in an unoptimized Verilator build, is run by make ci and make signoff
# in the four-state simulator instead, because every run of these benches is repeated for each
# mutant.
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
  "+test=keptbank",
]

# Directed runs of the faults that release 3.1 mends: a frame dropped whole with a slice open, a
# late mark that meets the patch of the one before, a cut after some slices of the row ended, and
# a raw cut right behind another. Each picks its case from the encoder count, and make ci and make
# signoff also run them at ten encoders. halvestight, a line coded in two halves at a tight slice
# budget, needs a stream with one encoder and stays out of the ten-encoder runs. The design's own
# bench holds the most runs that sign-off allows.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["tb/vtx_tb_pkg.sv", "tb/elblag_vtx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=dropopen",
  "+test=markpatch",
  "+test=cutclosed",
  "+test=rawdoublecut",
  "+test=halvestight",
]
