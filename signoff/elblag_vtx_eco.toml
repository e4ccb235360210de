# Elblag-VTX ECO 1 sign-off configuration

include = ["signoff/elblag_vtx.limits.toml", "signoff/elblag_vtx.common.toml"]
design = "$eco/src/design.json"

# The release's build folder and the ECO's, which make passes on
[vars]
build = "build/flow"
eco = "build/eco"

# The netlist that the ECO took into the routed release, and its layout
[files]
synth = "$eco/netlist.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# The routed release, which the ECO may change only by its own cells
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco1_*",
  "g_stream[*].u_pgroup.held_line_end$_DFFE_PP_",
  "g_stream[*].u_pbuf.last_written[*]$_DFFE_PP_",
  "g_stream[*].u_pbuf.mark_entry[*]$_DFFE_PP_",
  "g_stream[*].u_pbuf.mark_valid$_DFFE_PP_",
  # Release gates that the patch left without a load, as the ECO's record lists them
  "_111169_",
  "_111415_",
  "_126234_",
  "_133496_",
  "_134627_",
  "_134630_",
  "_134631_",
  "_140484_",
  "_140623_",
  "_140624_",
  "_140625_",
  "_140626_",
  "_140627_",
  "_140706_",
  "_141822_",
  "_143701_",
  "_147430_",
  "_147431_",
  "_153387_",
  "_153388_",
  "_153389_",
  "_153390_",
  "_172920_",
  "_173389_",
  "_176627_",
  "rebuffer1753",
  "rebuffer11932",
  "remap19849",
  "remap19850",
  "remap19851",
  "remap19852",
  "hold38129",
]
reason = "eco1_* are the ECO's gates, repair buffers, clock buffers and fillers. The new registers (held_line_end, last_written, mark_entry, mark_valid) are sinks that the ECO adds to the clock tree, each group on a clock buffer of its own beside the leaf it joins. The 32 release gates listed by name drove only logic that the patch replaced, so the ECO removed them."

# The ECO's size, derived in its record (runs/eco1.rst) from the patch: 199 cells come with it
# (158 gates of new logic, 32 registers, 9 clock buffers), and repair may add 40% of that; 32
# release gates lose their loads; the patch changes the pins of 410 nets, the new cells' own nets
# add as many again, and repair 10% on top. Nothing of the release moves or changes size.
[[goal]]
figure = "cells_added"
max = 280

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

# The ECO's directed runs, with the release's, on the patched copy
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["$eco/src/tb/vtx_tb_pkg.sv", "$eco/src/tb/elblag_vtx_tb.sv"]
inc = ["$eco/src/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=interleave +cases=build/eco/src/tests/cases",
  "+test=modecut +cases=build/eco/src/tests/cases",
  "+test=cutline +cases=build/eco/src/tests/cases",
  "+test=flat +cases=build/eco/src/tests/cases",
  "+test=steady +cases=build/eco/src/tests/cases",
  "+test=stall +cases=build/eco/src/tests/cases",
  "+test=reserve +cases=build/eco/src/tests/cases",
  "+test=rawcut +cases=build/eco/src/tests/cases",
  "+test=apb +cases=build/eco/src/tests/cases",
  "+test=rawline +cases=build/eco/src/tests/cases",
  "+test=budgetrow +cases=build/eco/src/tests/cases",
]
