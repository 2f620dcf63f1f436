# Vicosa-CBR sign-off configuration: files, modes, macros and crossings of this implementation
include = "signoff/vicosa_cbr.limits.toml"
design = "design.json"
patience = 3

[vars]
results = "build/vicosa_cbr/results"

[files]
synth = "$results/1_synth.v"
def = "$results/5_3_fill.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vicosa_cbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicosa_cbr_shift.sdc"]

# macros, each with its own model
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# scan, added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; scan_en is held at 0 in functional mode"
