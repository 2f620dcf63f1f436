# Vicosa-CBR sign-off configuration, release 1.1: the ECO on release 1.0's routed database
include = ["signoff/vicosa_cbr.limits.toml", "signoff/vicosa_cbr_common.toml", "signoff/vicosa_cbr_until_3_0.toml", "signoff/vicosa_cbr_eco_frozen.toml"]
name = "vicosa_cbr-eco1"
design = "build/vicosa_cbr_eco/source/design.json"
patience = 3

[vars]
results = "build/vicosa_cbr_eco/results"

# files.synth is the ECO's netlist before layout: release 1.0's synthesized
# netlist with the new cones, proved equal to the patched RTL by make
# eco_equiv. Against the patched RTL's own synthesis, whose gates differ
# almost everywhere, 2,439 registers stayed undecided.
[files]
synth = "$results/1_synth_eco.v"
def = "$results/5_3_fill.def"
gds = "$results/6_final.gds"

# modes, with the grade's clock period read ahead of each mode's constraints
[[mode]]
name = "func"
sdc = ["constraints/vicosa_cbr_1125.sdc", "constraints/vicosa_cbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vicosa_cbr_1125.sdc", "constraints/vicosa_cbr_shift.sdc"]

# the frozen check's exceptions as the ECO stage lists them
[[rebuilt]]
committed = "signoff/vicosa_cbr_eco_frozen.toml"
built = "build/vicosa_cbr_eco/reports/frozen.toml"

# the ECO's own targets, from the specification
[[goal]]
figure = "cells_added"
max = 748

[[goal]]
figure = "cells_removed"
max = 351

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1751
