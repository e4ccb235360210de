# Elblag-VTX sign-off configuration

include = "signoff/elblag_vtx.limits.toml"
design = "design.json"

# The flow's build folder, which make passes on
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after placement, and the inferred clock gates get scan_en on their test pins there"

# The APB bridge starts an access on apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on apb_psel, so that an access already in its access phase when prst_n ends is still served; apb_penable then adds nothing"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request", "u_regs.irq"]
reason = "request and acknowledge of the four-phase APB handshake, and the interrupt level, each through two flops"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_bridge.u_prst_sync.first_stage"]
reason = "prst_n enters through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
modes = ["func"]
reason = "rst_n enters through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_ingest", "rst_path", "rst_pgroup", "rst_coded", "rst_pbuf", "rst_enc", "rst_rate", "rst_regs", "rst_transmit", "rst_shaper"]
reason = "the reset fanout registers see rst_n only through the synchronizer's test_mode bypass, which test_mode = 0 holds off in the func mode and which scan uses on purpose"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_addr"]
to = ["u_bridge.cmd_write", "u_bridge.cmd_wdata", "u_bridge.cmd_addr"]
reason = "APB command held stable while the synchronized request is high; the clk side loads it on that request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_error", "u_bridge.answer_rdata"]
to = ["u_bridge.apb_prdata", "u_bridge.apb_pslverr"]
reason = "answer held stable while the synchronized acknowledge is high; the pclk side takes it on that acknowledge"

# Directed runs of the compressed path, kept apart so that each bench stays within its run count
# and time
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
]
