# Elblag-VTX ECO 2 sign-off configuration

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
  # Release gates that the patch left without a load, as the ECO's record lists them
  "_168349_",
  "_168350_",
  "rebuffer970",
  "rebuffer980",
  "rebuffer12636",
  "rebuffer12637",
  "hold33008",
]
reason = "The seven release cells listed by name drove only logic that the patch replaced (the shaper's restart terms and the ingests' bank loads), so the ECO removed them. The ECO's own cells (eco2_*) are added beside the release's and touch no clock net, because the patch adds no register."

# The ECO's size, derived in its record (runs/eco2.rst) from the patch: 16 registers change their
# next state, at most two gates each of new logic and a tie cell per unit, and repair may add 60
# buffers; at most one release gate per changed register loses its loads; the patch changes the
# pins of 47 nets, the added cells bring two nets each and the router moves aside about as many
# again as it adds. Nothing of the release moves or changes size.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 360

# The release's directed runs on the patched copy
# The patched copy's main bench runs modeedge in place of modechange, which moves here.
[[extra_bench]]
top = "elblag_vtx_tb"
files = ["$eco/src/tb/vtx_tb_pkg.sv", "$eco/src/tb/elblag_vtx_tb.sv"]
inc = ["$eco/src/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=modechange +cases=build/eco/src/tests/cases",
  "+test=interleave +cases=build/eco/src/tests/cases",
  "+test=modecut +cases=build/eco/src/tests/cases",
  "+test=cutline +cases=build/eco/src/tests/cases",
  "+test=flat +cases=build/eco/src/tests/cases",
  "+test=steady +cases=build/eco/src/tests/cases",
  "+test=stall +cases=build/eco/src/tests/cases",
  "+test=reserve +cases=build/eco/src/tests/cases",
  "+test=rawcut +cases=build/eco/src/tests/cases",
  "+test=apb +cases=build/eco/src/tests/cases",
  "+test=raw +cases=build/eco/src/tests/cases",
  "+test=rawline +cases=build/eco/src/tests/cases",
  "+test=budgetrow +cases=build/eco/src/tests/cases",
]

[[extra_bench]]
top = "elblag_vtx_tb"
files = ["$eco/src/tb/vtx_tb_pkg.sv", "$eco/src/tb/elblag_vtx_tb.sv"]
inc = ["$eco/src/tb"]
timescale = "1ns/1ps"
plusargs = [
  "+test=rawlinecut +cases=build/eco/src/tests/cases",
]
