# Vicosa-CBR sign-off configuration, release 3.1: the low-power 1,250 MHz grade
include = ["signoff/vicosa_cbr_1250_lp.limits.toml", "signoff/vicosa_cbr_common.toml"]
name = "vicosa_cbr_1250_lp"
design = "build/vicosa_cbr_1250_lp/source/design.json"
patience = 3

[vars]
results = "build/vicosa_cbr_1250_lp/results"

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

# hresetn into clk_root
[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_clock_reset.u_sync_cfg.meta"]
modes = ["func"]
reason = "AHB reset into clk_root for the configuration copy, sampled by a two-register synchronizer so that it asserts and releases at a clk_root edge, where every configuration register takes its default at once"

# superframe bits above the aligner's 8
[[allow]]
what = "unread_input"
names = ["ch0_sfc[8]", "ch0_sfc[9]", "ch1_sfc[8]", "ch1_sfc[9]"]
reason = "the aligner keeps the low 8 bits of a superframe count, since its marks order heads written far apart"

# The design description runs every bench at the grade's period.
[power]
workload = "test=workload,seed=1"

