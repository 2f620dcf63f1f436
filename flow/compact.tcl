# Vicosa-CBR compact derivative: settings over flow/settings.tcl

# outline
# At most 88% of the release's die at 1.6:1, in whole sites and rows inside
# the same margin, and of a width that puts the die centre, and so
# clk_root, on an M5 track (doc/plan.rst, Compact derivative)
set die_size {239.544 150.660}

# The synthesized cells and the macros fill 60.7% of this core. Scan, taps
# and the first repair bring placement to 67.6%, and the tree and repair
# on global routes add about two points more, up to the routed ceiling of
# 70% that the final check holds.
set target_utilization 0.607
set placed_utilization_max 0.68

# macros
# The bank pairs stand back to back, 4.3 um apart, and the width that the
# release left between pairs goes to the channels, which every bank pin
# faces. Beside each pin edge a strip 3 um wide holds cells to half
# density, so that wires can turn into the pins.
set bank_channel 22.2
set pin_strip_width 3.0
set pin_strip_density 50

# The strip above each bank SRAM carries wires only. Cells there sat on
# rails that no strap crosses and gave the worst drop of the first layout.
set rows_over_banks 0

# clock trees
# Chain 10's scan input met its first flop 60 um from the pin and missed
# hold in shift after routing, and sign-off wants a buffer there.
set scan_input_buffers 1

# power grid
# The same power from 12% less area, under 2.1% rather than 3%: the M8 and
# M9 mesh, which carries no signals, at twice the density
set mesh_pitch 10.8
