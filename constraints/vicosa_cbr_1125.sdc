# Vicosa-CBR 1,125 MHz grade (releases 1.0 to 2.0): the clk_root period, read
# ahead of the mode's constraints by synthesis, every layout stage and sign-off.
# The divided clocks, their uncertainties and the one-period bounds follow
# from it in constraints/vicosa_cbr_common.sdc and the mode files.

set clk_root_period 888.89
