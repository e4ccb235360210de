# Elblag-VTX sign-off configuration

include = "signoff/elblag_vtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
