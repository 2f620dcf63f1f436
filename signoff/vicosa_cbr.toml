# Vicosa-CBR sign-off configuration, release 1.0
include = ["signoff/vicosa_cbr.limits.toml", "signoff/vicosa_cbr_common.toml", "signoff/vicosa_cbr_until_3_0.toml"]
design = "design.json"
patience = 3

[vars]
results = "build/vicosa_cbr/results"

[files]
synth = "$results/1_synth.v"
def = "$results/5_3_fill.def"
gds = "$results/6_final.gds"

# modes, with the grade's clock period read ahead of each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/vicosa_cbr_1125.sdc", "constraints/vicosa_cbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicosa_cbr_1125.sdc", "constraints/vicosa_cbr_shift.sdc"]

