# Vicosa-CBR compact derivative: settings over flow/settings.tcl

# outline
# At most 88% of the release's die at 1.6:1, in whole sites and rows inside
# the same margin, and of a width that puts the die centre, and so
# clk_root, on an M5 track (doc/plan.rst, Compact derivative)
set die_size {239.544 150.660}

# macros
# The bank pairs stand back to back, 4.3 um apart, and the width that the
# release left between pairs goes to the channels, which every bank pin
# faces. Beside each pin edge a strip 3 um wide holds cells to half
# density, so that wires can turn into the pins.
set bank_channel 22.2
set pin_strip_width 3.0
set pin_strip_density 50
