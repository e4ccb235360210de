# Elblag-VTX sign-off settings shared by the release and its ECOs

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
from = ["prst_n"]
to = ["u_bridge.u_core_prst_sync.first_stage"]
reason = "prst_n also enters the clk side of the bridge through a two-flop synchronizer of its own, which holds off APB requests there while prst_n is asserted"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
modes = ["func"]
reason = "rst_n enters through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rst_*", "g_stream[*].u_ingest.ready", "g_stream[*].u_ingest.vid_tready"]
reason = "the reset fanout registers (rst_ingest, rst_path, rst_pgroup, rst_coded, rst_pbuf, rst_enc, rst_rate, rst_regs, rst_transmit, rst_shaper, the only top-level registers named rst_) and the tready flops, which take the synchronizer's output one stage ahead of the ingest, see rst_n only through the synchronizer's test_mode bypass, which test_mode = 0 holds off in the func mode and which scan uses on purpose. The fanout registers are named by one pattern, because the check reports registers that share a buffered reset net under one of their names, which differs from layout to layout (layout r14 gave none under rst_coded, rst_pbuf and rst_transmit)"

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

# Feed points for static IR drop, written by scripts/ir_sources.py from the routed DEF
# (M8 straps of each net every 24 um, crossing the block's M7 straps).
[power]
sources.VDD = [
  ["M7", 3.880, 12.000],
  ["M7", 3.880, 36.000],
  ["M7", 3.880, 60.000],
  ["M7", 3.880, 84.000],
  ["M7", 3.880, 108.000],
  ["M7", 14.680, 12.000],
  ["M7", 14.680, 36.000],
  ["M7", 14.680, 60.000],
  ["M7", 14.680, 84.000],
  ["M7", 14.680, 108.000],
  ["M7", 25.480, 12.000],
  ["M7", 25.480, 36.000],
  ["M7", 25.480, 60.000],
  ["M7", 25.480, 84.000],
  ["M7", 25.480, 108.000],
  ["M7", 36.280, 12.000],
  ["M7", 36.280, 36.000],
  ["M7", 36.280, 60.000],
  ["M7", 36.280, 84.000],
  ["M7", 36.280, 108.000],
  ["M7", 47.080, 12.000],
  ["M7", 47.080, 36.000],
  ["M7", 47.080, 60.000],
  ["M7", 47.080, 84.000],
  ["M7", 47.080, 108.000],
  ["M7", 57.880, 12.000],
  ["M7", 57.880, 36.000],
  ["M7", 57.880, 60.000],
  ["M7", 57.880, 84.000],
  ["M7", 57.880, 108.000],
  ["M7", 68.680, 12.000],
  ["M7", 68.680, 36.000],
  ["M7", 68.680, 60.000],
  ["M7", 68.680, 84.000],
  ["M7", 68.680, 108.000],
  ["M7", 79.480, 12.000],
  ["M7", 79.480, 36.000],
  ["M7", 79.480, 60.000],
  ["M7", 79.480, 84.000],
  ["M7", 79.480, 108.000],
  ["M7", 90.280, 12.000],
  ["M7", 90.280, 36.000],
  ["M7", 90.280, 60.000],
  ["M7", 90.280, 84.000],
  ["M7", 90.280, 108.000],
  ["M7", 101.080, 12.000],
  ["M7", 101.080, 36.000],
  ["M7", 101.080, 60.000],
  ["M7", 101.080, 84.000],
  ["M7", 101.080, 108.000],
  ["M7", 111.880, 12.000],
  ["M7", 111.880, 36.000],
  ["M7", 111.880, 60.000],
  ["M7", 111.880, 84.000],
  ["M7", 111.880, 108.000],
  ["M7", 122.680, 12.000],
  ["M7", 122.680, 36.000],
  ["M7", 122.680, 60.000],
  ["M7", 122.680, 84.000],
  ["M7", 122.680, 108.000],
  ["M7", 133.480, 12.000],
  ["M7", 133.480, 36.000],
  ["M7", 133.480, 60.000],
  ["M7", 133.480, 84.000],
  ["M7", 133.480, 108.000],
  ["M7", 144.280, 12.000],
  ["M7", 144.280, 36.000],
  ["M7", 144.280, 60.000],
  ["M7", 144.280, 84.000],
  ["M7", 144.280, 108.000],
  ["M7", 155.080, 12.000],
  ["M7", 155.080, 36.000],
  ["M7", 155.080, 60.000],
  ["M7", 155.080, 84.000],
  ["M7", 155.080, 108.000],
  ["M7", 165.880, 12.000],
  ["M7", 165.880, 36.000],
  ["M7", 165.880, 60.000],
  ["M7", 165.880, 84.000],
  ["M7", 165.880, 108.000],
  ["M7", 176.680, 12.000],
  ["M7", 176.680, 36.000],
  ["M7", 176.680, 60.000],
  ["M7", 176.680, 84.000],
  ["M7", 176.680, 108.000],
  ["M7", 187.480, 12.000],
  ["M7", 187.480, 36.000],
  ["M7", 187.480, 60.000],
  ["M7", 187.480, 84.000],
  ["M7", 187.480, 108.000],
  ["M7", 198.280, 12.000],
  ["M7", 198.280, 36.000],
  ["M7", 198.280, 60.000],
  ["M7", 198.280, 84.000],
  ["M7", 198.280, 108.000],
  ["M7", 209.080, 12.000],
  ["M7", 209.080, 36.000],
  ["M7", 209.080, 60.000],
  ["M7", 209.080, 84.000],
  ["M7", 209.080, 108.000],
  ["M7", 219.880, 12.000],
  ["M7", 219.880, 36.000],
  ["M7", 219.880, 60.000],
  ["M7", 219.880, 84.000],
  ["M7", 219.880, 108.000],
  ["M7", 230.680, 12.000],
  ["M7", 230.680, 36.000],
  ["M7", 230.680, 60.000],
  ["M7", 230.680, 84.000],
  ["M7", 230.680, 108.000],
  ["M7", 241.480, 12.000],
  ["M7", 241.480, 36.000],
  ["M7", 241.480, 60.000],
  ["M7", 241.480, 84.000],
  ["M7", 241.480, 108.000],
  ["M7", 252.280, 12.000],
  ["M7", 252.280, 36.000],
  ["M7", 252.280, 60.000],
  ["M7", 252.280, 84.000],
  ["M7", 252.280, 108.000],
  ["M7", 263.080, 12.000],
  ["M7", 263.080, 36.000],
  ["M7", 263.080, 60.000],
  ["M7", 263.080, 84.000],
  ["M7", 263.080, 108.000],
  ["M7", 273.880, 12.000],
  ["M7", 273.880, 36.000],
  ["M7", 273.880, 60.000],
  ["M7", 273.880, 84.000],
  ["M7", 273.880, 108.000],
  ["M7", 284.680, 12.000],
  ["M7", 284.680, 36.000],
  ["M7", 284.680, 60.000],
  ["M7", 284.680, 84.000],
  ["M7", 284.680, 108.000],
  ["M7", 295.480, 12.000],
  ["M7", 295.480, 36.000],
  ["M7", 295.480, 60.000],
  ["M7", 295.480, 84.000],
  ["M7", 295.480, 108.000],
  ["M7", 306.280, 12.000],
  ["M7", 306.280, 36.000],
  ["M7", 306.280, 60.000],
  ["M7", 306.280, 84.000],
  ["M7", 306.280, 108.000],
  ["M7", 317.080, 12.000],
  ["M7", 317.080, 36.000],
  ["M7", 317.080, 60.000],
  ["M7", 317.080, 84.000],
  ["M7", 317.080, 108.000],
  ["M7", 327.880, 12.000],
  ["M7", 327.880, 36.000],
  ["M7", 327.880, 60.000],
  ["M7", 327.880, 84.000],
  ["M7", 327.880, 108.000],
  ["M7", 338.680, 12.000],
  ["M7", 338.680, 36.000],
  ["M7", 338.680, 60.000],
  ["M7", 338.680, 84.000],
  ["M7", 338.680, 108.000],
  ["M7", 349.480, 12.000],
  ["M7", 349.480, 36.000],
  ["M7", 349.480, 60.000],
  ["M7", 349.480, 84.000],
  ["M7", 349.480, 108.000],
  ["M7", 360.280, 12.000],
  ["M7", 360.280, 36.000],
  ["M7", 360.280, 60.000],
  ["M7", 360.280, 84.000],
  ["M7", 360.280, 108.000],
  ["M7", 371.080, 12.000],
  ["M7", 371.080, 36.000],
  ["M7", 371.080, 60.000],
  ["M7", 371.080, 84.000],
  ["M7", 371.080, 108.000],
  ["M7", 381.880, 12.000],
  ["M7", 381.880, 36.000],
  ["M7", 381.880, 60.000],
  ["M7", 381.880, 84.000],
  ["M7", 381.880, 108.000],
  ["M7", 392.680, 12.000],
  ["M7", 392.680, 36.000],
  ["M7", 392.680, 60.000],
  ["M7", 392.680, 84.000],
  ["M7", 392.680, 108.000],
  ["M7", 403.480, 12.000],
  ["M7", 403.480, 36.000],
  ["M7", 403.480, 60.000],
  ["M7", 403.480, 84.000],
  ["M7", 403.480, 108.000],
  ["M7", 414.280, 12.000],
  ["M7", 414.280, 36.000],
  ["M7", 414.280, 60.000],
  ["M7", 414.280, 84.000],
  ["M7", 414.280, 108.000],
  ["M7", 425.080, 12.000],
  ["M7", 425.080, 36.000],
  ["M7", 425.080, 60.000],
  ["M7", 425.080, 84.000],
  ["M7", 425.080, 108.000],
  ["M7", 435.880, 12.000],
  ["M7", 435.880, 36.000],
  ["M7", 435.880, 60.000],
  ["M7", 435.880, 84.000],
  ["M7", 435.880, 108.000],
  ["M7", 446.680, 12.000],
  ["M7", 446.680, 36.000],
  ["M7", 446.680, 60.000],
  ["M7", 446.680, 84.000],
  ["M7", 446.680, 108.000],
  ["M7", 457.480, 12.000],
  ["M7", 457.480, 36.000],
  ["M7", 457.480, 60.000],
  ["M7", 457.480, 84.000],
  ["M7", 457.480, 108.000],
  ["M7", 468.280, 12.000],
  ["M7", 468.280, 36.000],
  ["M7", 468.280, 60.000],
  ["M7", 468.280, 84.000],
  ["M7", 468.280, 108.000],
  ["M7", 479.080, 12.000],
  ["M7", 479.080, 36.000],
  ["M7", 479.080, 60.000],
  ["M7", 479.080, 84.000],
  ["M7", 479.080, 108.000],
  ["M7", 489.880, 12.000],
  ["M7", 489.880, 36.000],
  ["M7", 489.880, 60.000],
  ["M7", 489.880, 84.000],
  ["M7", 489.880, 108.000],
  ["M7", 500.680, 12.000],
  ["M7", 500.680, 36.000],
  ["M7", 500.680, 60.000],
  ["M7", 500.680, 84.000],
  ["M7", 500.680, 108.000],
  ["M7", 511.480, 12.000],
  ["M7", 511.480, 36.000],
  ["M7", 511.480, 60.000],
  ["M7", 511.480, 84.000],
  ["M7", 511.480, 108.000],
  ["M7", 522.280, 12.000],
  ["M7", 522.280, 36.000],
  ["M7", 522.280, 60.000],
  ["M7", 522.280, 84.000],
  ["M7", 522.280, 108.000],
  ["M7", 533.080, 12.000],
  ["M7", 533.080, 36.000],
  ["M7", 533.080, 60.000],
  ["M7", 533.080, 84.000],
  ["M7", 533.080, 108.000],
  ["M7", 543.880, 12.000],
  ["M7", 543.880, 36.000],
  ["M7", 543.880, 60.000],
  ["M7", 543.880, 84.000],
  ["M7", 543.880, 108.000],
  ["M7", 554.680, 12.000],
  ["M7", 554.680, 36.000],
  ["M7", 554.680, 60.000],
  ["M7", 554.680, 84.000],
  ["M7", 554.680, 108.000],
  ["M7", 565.480, 12.000],
  ["M7", 565.480, 36.000],
  ["M7", 565.480, 60.000],
  ["M7", 565.480, 84.000],
  ["M7", 565.480, 108.000],
  ["M7", 576.280, 12.000],
  ["M7", 576.280, 36.000],
  ["M7", 576.280, 60.000],
  ["M7", 576.280, 84.000],
  ["M7", 576.280, 108.000],
  ["M7", 587.080, 12.000],
  ["M7", 587.080, 36.000],
  ["M7", 587.080, 60.000],
  ["M7", 587.080, 84.000],
  ["M7", 587.080, 108.000],
  ["M7", 597.880, 12.000],
  ["M7", 597.880, 36.000],
  ["M7", 597.880, 60.000],
  ["M7", 597.880, 84.000],
  ["M7", 597.880, 108.000],
  ["M7", 608.680, 12.000],
  ["M7", 608.680, 36.000],
  ["M7", 608.680, 60.000],
  ["M7", 608.680, 84.000],
  ["M7", 608.680, 108.000],
  ["M7", 619.480, 12.000],
  ["M7", 619.480, 36.000],
  ["M7", 619.480, 60.000],
  ["M7", 619.480, 84.000],
  ["M7", 619.480, 108.000],
  ["M7", 630.280, 12.000],
  ["M7", 630.280, 36.000],
  ["M7", 630.280, 60.000],
  ["M7", 630.280, 84.000],
  ["M7", 630.280, 108.000],
  ["M7", 641.080, 12.000],
  ["M7", 641.080, 36.000],
  ["M7", 641.080, 60.000],
  ["M7", 641.080, 84.000],
  ["M7", 641.080, 108.000],
  ["M7", 651.880, 12.000],
  ["M7", 651.880, 36.000],
  ["M7", 651.880, 60.000],
  ["M7", 651.880, 84.000],
  ["M7", 651.880, 108.000],
  ["M7", 662.680, 12.000],
  ["M7", 662.680, 36.000],
  ["M7", 662.680, 60.000],
  ["M7", 662.680, 84.000],
  ["M7", 662.680, 108.000],
  ["M7", 673.480, 12.000],
  ["M7", 673.480, 36.000],
  ["M7", 673.480, 60.000],
  ["M7", 673.480, 84.000],
  ["M7", 673.480, 108.000],
  ["M7", 684.280, 12.000],
  ["M7", 684.280, 36.000],
  ["M7", 684.280, 60.000],
  ["M7", 684.280, 84.000],
  ["M7", 684.280, 108.000],
  ["M7", 695.080, 12.000],
  ["M7", 695.080, 36.000],
  ["M7", 695.080, 60.000],
  ["M7", 695.080, 84.000],
  ["M7", 695.080, 108.000],
  ["M7", 705.880, 12.000],
  ["M7", 705.880, 36.000],
  ["M7", 705.880, 60.000],
  ["M7", 705.880, 84.000],
  ["M7", 705.880, 108.000],
  ["M7", 716.680, 12.000],
  ["M7", 716.680, 36.000],
  ["M7", 716.680, 60.000],
  ["M7", 716.680, 84.000],
  ["M7", 716.680, 108.000],
  ["M7", 727.480, 12.000],
  ["M7", 727.480, 36.000],
  ["M7", 727.480, 60.000],
  ["M7", 727.480, 84.000],
  ["M7", 727.480, 108.000],
  ["M7", 738.280, 12.000],
  ["M7", 738.280, 36.000],
  ["M7", 738.280, 60.000],
  ["M7", 738.280, 84.000],
  ["M7", 738.280, 108.000],
]
sources.VSS = [
  ["M7", 3.080, 24.000],
  ["M7", 3.080, 48.000],
  ["M7", 3.080, 72.000],
  ["M7", 3.080, 96.000],
  ["M7", 3.080, 120.000],
  ["M7", 13.880, 24.000],
  ["M7", 13.880, 48.000],
  ["M7", 13.880, 72.000],
  ["M7", 13.880, 96.000],
  ["M7", 13.880, 120.000],
  ["M7", 24.680, 24.000],
  ["M7", 24.680, 48.000],
  ["M7", 24.680, 72.000],
  ["M7", 24.680, 96.000],
  ["M7", 24.680, 120.000],
  ["M7", 35.480, 24.000],
  ["M7", 35.480, 48.000],
  ["M7", 35.480, 72.000],
  ["M7", 35.480, 96.000],
  ["M7", 35.480, 120.000],
  ["M7", 46.280, 24.000],
  ["M7", 46.280, 48.000],
  ["M7", 46.280, 72.000],
  ["M7", 46.280, 96.000],
  ["M7", 46.280, 120.000],
  ["M7", 57.080, 24.000],
  ["M7", 57.080, 48.000],
  ["M7", 57.080, 72.000],
  ["M7", 57.080, 96.000],
  ["M7", 57.080, 120.000],
  ["M7", 67.880, 24.000],
  ["M7", 67.880, 48.000],
  ["M7", 67.880, 72.000],
  ["M7", 67.880, 96.000],
  ["M7", 67.880, 120.000],
  ["M7", 78.680, 24.000],
  ["M7", 78.680, 48.000],
  ["M7", 78.680, 72.000],
  ["M7", 78.680, 96.000],
  ["M7", 78.680, 120.000],
  ["M7", 89.480, 24.000],
  ["M7", 89.480, 48.000],
  ["M7", 89.480, 72.000],
  ["M7", 89.480, 96.000],
  ["M7", 89.480, 120.000],
  ["M7", 100.280, 24.000],
  ["M7", 100.280, 48.000],
  ["M7", 100.280, 72.000],
  ["M7", 100.280, 96.000],
  ["M7", 100.280, 120.000],
  ["M7", 111.080, 24.000],
  ["M7", 111.080, 48.000],
  ["M7", 111.080, 72.000],
  ["M7", 111.080, 96.000],
  ["M7", 111.080, 120.000],
  ["M7", 121.880, 24.000],
  ["M7", 121.880, 48.000],
  ["M7", 121.880, 72.000],
  ["M7", 121.880, 96.000],
  ["M7", 121.880, 120.000],
  ["M7", 132.680, 24.000],
  ["M7", 132.680, 48.000],
  ["M7", 132.680, 72.000],
  ["M7", 132.680, 96.000],
  ["M7", 132.680, 120.000],
  ["M7", 143.480, 24.000],
  ["M7", 143.480, 48.000],
  ["M7", 143.480, 72.000],
  ["M7", 143.480, 96.000],
  ["M7", 143.480, 120.000],
  ["M7", 154.280, 24.000],
  ["M7", 154.280, 48.000],
  ["M7", 154.280, 72.000],
  ["M7", 154.280, 96.000],
  ["M7", 154.280, 120.000],
  ["M7", 165.080, 24.000],
  ["M7", 165.080, 48.000],
  ["M7", 165.080, 72.000],
  ["M7", 165.080, 96.000],
  ["M7", 165.080, 120.000],
  ["M7", 175.880, 24.000],
  ["M7", 175.880, 48.000],
  ["M7", 175.880, 72.000],
  ["M7", 175.880, 96.000],
  ["M7", 175.880, 120.000],
  ["M7", 186.680, 24.000],
  ["M7", 186.680, 48.000],
  ["M7", 186.680, 72.000],
  ["M7", 186.680, 96.000],
  ["M7", 186.680, 120.000],
  ["M7", 197.480, 24.000],
  ["M7", 197.480, 48.000],
  ["M7", 197.480, 72.000],
  ["M7", 197.480, 96.000],
  ["M7", 197.480, 120.000],
  ["M7", 208.280, 24.000],
  ["M7", 208.280, 48.000],
  ["M7", 208.280, 72.000],
  ["M7", 208.280, 96.000],
  ["M7", 208.280, 120.000],
  ["M7", 219.080, 24.000],
  ["M7", 219.080, 48.000],
  ["M7", 219.080, 72.000],
  ["M7", 219.080, 96.000],
  ["M7", 219.080, 120.000],
  ["M7", 229.880, 24.000],
  ["M7", 229.880, 48.000],
  ["M7", 229.880, 72.000],
  ["M7", 229.880, 96.000],
  ["M7", 229.880, 120.000],
  ["M7", 240.680, 24.000],
  ["M7", 240.680, 48.000],
  ["M7", 240.680, 72.000],
  ["M7", 240.680, 96.000],
  ["M7", 240.680, 120.000],
  ["M7", 251.480, 24.000],
  ["M7", 251.480, 48.000],
  ["M7", 251.480, 72.000],
  ["M7", 251.480, 96.000],
  ["M7", 251.480, 120.000],
  ["M7", 262.280, 24.000],
  ["M7", 262.280, 48.000],
  ["M7", 262.280, 72.000],
  ["M7", 262.280, 96.000],
  ["M7", 262.280, 120.000],
  ["M7", 273.080, 24.000],
  ["M7", 273.080, 48.000],
  ["M7", 273.080, 72.000],
  ["M7", 273.080, 96.000],
  ["M7", 273.080, 120.000],
  ["M7", 283.880, 24.000],
  ["M7", 283.880, 48.000],
  ["M7", 283.880, 72.000],
  ["M7", 283.880, 96.000],
  ["M7", 283.880, 120.000],
  ["M7", 294.680, 24.000],
  ["M7", 294.680, 48.000],
  ["M7", 294.680, 72.000],
  ["M7", 294.680, 96.000],
  ["M7", 294.680, 120.000],
  ["M7", 305.480, 24.000],
  ["M7", 305.480, 48.000],
  ["M7", 305.480, 72.000],
  ["M7", 305.480, 96.000],
  ["M7", 305.480, 120.000],
  ["M7", 316.280, 24.000],
  ["M7", 316.280, 48.000],
  ["M7", 316.280, 72.000],
  ["M7", 316.280, 96.000],
  ["M7", 316.280, 120.000],
  ["M7", 327.080, 24.000],
  ["M7", 327.080, 48.000],
  ["M7", 327.080, 72.000],
  ["M7", 327.080, 96.000],
  ["M7", 327.080, 120.000],
  ["M7", 337.880, 24.000],
  ["M7", 337.880, 48.000],
  ["M7", 337.880, 72.000],
  ["M7", 337.880, 96.000],
  ["M7", 337.880, 120.000],
  ["M7", 348.680, 24.000],
  ["M7", 348.680, 48.000],
  ["M7", 348.680, 72.000],
  ["M7", 348.680, 96.000],
  ["M7", 348.680, 120.000],
  ["M7", 359.480, 24.000],
  ["M7", 359.480, 48.000],
  ["M7", 359.480, 72.000],
  ["M7", 359.480, 96.000],
  ["M7", 359.480, 120.000],
  ["M7", 370.280, 24.000],
  ["M7", 370.280, 48.000],
  ["M7", 370.280, 72.000],
  ["M7", 370.280, 96.000],
  ["M7", 370.280, 120.000],
  ["M7", 381.080, 24.000],
  ["M7", 381.080, 48.000],
  ["M7", 381.080, 72.000],
  ["M7", 381.080, 96.000],
  ["M7", 381.080, 120.000],
  ["M7", 391.880, 24.000],
  ["M7", 391.880, 48.000],
  ["M7", 391.880, 72.000],
  ["M7", 391.880, 96.000],
  ["M7", 391.880, 120.000],
  ["M7", 402.680, 24.000],
  ["M7", 402.680, 48.000],
  ["M7", 402.680, 72.000],
  ["M7", 402.680, 96.000],
  ["M7", 402.680, 120.000],
  ["M7", 413.480, 24.000],
  ["M7", 413.480, 48.000],
  ["M7", 413.480, 72.000],
  ["M7", 413.480, 96.000],
  ["M7", 413.480, 120.000],
  ["M7", 424.280, 24.000],
  ["M7", 424.280, 48.000],
  ["M7", 424.280, 72.000],
  ["M7", 424.280, 96.000],
  ["M7", 424.280, 120.000],
  ["M7", 435.080, 24.000],
  ["M7", 435.080, 48.000],
  ["M7", 435.080, 72.000],
  ["M7", 435.080, 96.000],
  ["M7", 435.080, 120.000],
  ["M7", 445.880, 24.000],
  ["M7", 445.880, 48.000],
  ["M7", 445.880, 72.000],
  ["M7", 445.880, 96.000],
  ["M7", 445.880, 120.000],
  ["M7", 456.680, 24.000],
  ["M7", 456.680, 48.000],
  ["M7", 456.680, 72.000],
  ["M7", 456.680, 96.000],
  ["M7", 456.680, 120.000],
  ["M7", 467.480, 24.000],
  ["M7", 467.480, 48.000],
  ["M7", 467.480, 72.000],
  ["M7", 467.480, 96.000],
  ["M7", 467.480, 120.000],
  ["M7", 478.280, 24.000],
  ["M7", 478.280, 48.000],
  ["M7", 478.280, 72.000],
  ["M7", 478.280, 96.000],
  ["M7", 478.280, 120.000],
  ["M7", 489.080, 24.000],
  ["M7", 489.080, 48.000],
  ["M7", 489.080, 72.000],
  ["M7", 489.080, 96.000],
  ["M7", 489.080, 120.000],
  ["M7", 499.880, 24.000],
  ["M7", 499.880, 48.000],
  ["M7", 499.880, 72.000],
  ["M7", 499.880, 96.000],
  ["M7", 499.880, 120.000],
  ["M7", 510.680, 24.000],
  ["M7", 510.680, 48.000],
  ["M7", 510.680, 72.000],
  ["M7", 510.680, 96.000],
  ["M7", 510.680, 120.000],
  ["M7", 521.480, 24.000],
  ["M7", 521.480, 48.000],
  ["M7", 521.480, 72.000],
  ["M7", 521.480, 96.000],
  ["M7", 521.480, 120.000],
  ["M7", 532.280, 24.000],
  ["M7", 532.280, 48.000],
  ["M7", 532.280, 72.000],
  ["M7", 532.280, 96.000],
  ["M7", 532.280, 120.000],
  ["M7", 543.080, 24.000],
  ["M7", 543.080, 48.000],
  ["M7", 543.080, 72.000],
  ["M7", 543.080, 96.000],
  ["M7", 543.080, 120.000],
  ["M7", 553.880, 24.000],
  ["M7", 553.880, 48.000],
  ["M7", 553.880, 72.000],
  ["M7", 553.880, 96.000],
  ["M7", 553.880, 120.000],
  ["M7", 564.680, 24.000],
  ["M7", 564.680, 48.000],
  ["M7", 564.680, 72.000],
  ["M7", 564.680, 96.000],
  ["M7", 564.680, 120.000],
  ["M7", 575.480, 24.000],
  ["M7", 575.480, 48.000],
  ["M7", 575.480, 72.000],
  ["M7", 575.480, 96.000],
  ["M7", 575.480, 120.000],
  ["M7", 586.280, 24.000],
  ["M7", 586.280, 48.000],
  ["M7", 586.280, 72.000],
  ["M7", 586.280, 96.000],
  ["M7", 586.280, 120.000],
  ["M7", 597.080, 24.000],
  ["M7", 597.080, 48.000],
  ["M7", 597.080, 72.000],
  ["M7", 597.080, 96.000],
  ["M7", 597.080, 120.000],
  ["M7", 607.880, 24.000],
  ["M7", 607.880, 48.000],
  ["M7", 607.880, 72.000],
  ["M7", 607.880, 96.000],
  ["M7", 607.880, 120.000],
  ["M7", 618.680, 24.000],
  ["M7", 618.680, 48.000],
  ["M7", 618.680, 72.000],
  ["M7", 618.680, 96.000],
  ["M7", 618.680, 120.000],
  ["M7", 629.480, 24.000],
  ["M7", 629.480, 48.000],
  ["M7", 629.480, 72.000],
  ["M7", 629.480, 96.000],
  ["M7", 629.480, 120.000],
  ["M7", 640.280, 24.000],
  ["M7", 640.280, 48.000],
  ["M7", 640.280, 72.000],
  ["M7", 640.280, 96.000],
  ["M7", 640.280, 120.000],
  ["M7", 651.080, 24.000],
  ["M7", 651.080, 48.000],
  ["M7", 651.080, 72.000],
  ["M7", 651.080, 96.000],
  ["M7", 651.080, 120.000],
  ["M7", 661.880, 24.000],
  ["M7", 661.880, 48.000],
  ["M7", 661.880, 72.000],
  ["M7", 661.880, 96.000],
  ["M7", 661.880, 120.000],
  ["M7", 672.680, 24.000],
  ["M7", 672.680, 48.000],
  ["M7", 672.680, 72.000],
  ["M7", 672.680, 96.000],
  ["M7", 672.680, 120.000],
  ["M7", 683.480, 24.000],
  ["M7", 683.480, 48.000],
  ["M7", 683.480, 72.000],
  ["M7", 683.480, 96.000],
  ["M7", 683.480, 120.000],
  ["M7", 694.280, 24.000],
  ["M7", 694.280, 48.000],
  ["M7", 694.280, 72.000],
  ["M7", 694.280, 96.000],
  ["M7", 694.280, 120.000],
  ["M7", 705.080, 24.000],
  ["M7", 705.080, 48.000],
  ["M7", 705.080, 72.000],
  ["M7", 705.080, 96.000],
  ["M7", 705.080, 120.000],
  ["M7", 715.880, 24.000],
  ["M7", 715.880, 48.000],
  ["M7", 715.880, 72.000],
  ["M7", 715.880, 96.000],
  ["M7", 715.880, 120.000],
  ["M7", 726.680, 24.000],
  ["M7", 726.680, 48.000],
  ["M7", 726.680, 72.000],
  ["M7", 726.680, 96.000],
  ["M7", 726.680, 120.000],
  ["M7", 737.480, 24.000],
  ["M7", 737.480, 48.000],
  ["M7", 737.480, 72.000],
  ["M7", 737.480, 96.000],
  ["M7", 737.480, 120.000],
]
# End of the feed points
