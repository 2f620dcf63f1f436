# Vicosa-CBR sign-off configuration, release 3.0: the 1,250 MHz grade of release 2.0
include = ["signoff/vicosa_cbr_1250.limits.toml", "signoff/vicosa_cbr_common.toml", "signoff/vicosa_cbr_until_3_0.toml"]
name = "vicosa_cbr_1250"
design = "build/vicosa_cbr_eco/source/design.json"
patience = 3

[vars]
results = "build/vicosa_cbr_1250/results"

[files]
synth = "$results/1_synth.v"
def = "$results/5_3_fill.def"
gds = "$results/6_final.gds"

# modes, with the grade's clock period read ahead of each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/vicosa_cbr_1250.sdc", "constraints/vicosa_cbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicosa_cbr_1250.sdc", "constraints/vicosa_cbr_shift.sdc"]

# The workload runs clk_root at the grade's period; the bench takes it as a
# plusarg and the other runs keep the design's 888.9 ps.
[power]
workload = "test=workload,seed=1 +period_ns=0.8"
