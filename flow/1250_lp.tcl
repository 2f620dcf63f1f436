# Vicosa-CBR release 3.1, the low-power 1,250 MHz grade: settings over
# flow/1250.tcl. Release 3.0's outline, pins, floorplan and period, with
# clock gates in the RTL.
source flow/1250.tcl

# clock gates
# On layout T7 the gates of 16 to 24 registers, sized ICGx3 by their count,
# gave 61 to 96 ps of slew at TT where their registers stood far apart
# (writer 0's FIFO), against sign-off's 60 ps, and the ICGx2 gates of up to
# 12 registers at most 53 ps. So a gate with more than 12 registers is
# copied, one copy for each cluster, and each copy drives a shorter net.
set gate_tree_sinks 12

# With the fixes' netlist and the smaller clusters, four balance rounds
# moving a gate for a gain of 10 ps ended from 37 to 130 ps off the aim, and
# rounds 5 to 8 moved 160 to 180 gates each while the worst grew again. A
# gain of 15 ps settles in eight rounds (5 and 4 gates in the last two,
# 32.8 ps off the aim).
set gate_balance_rounds 8
set gate_move_gain 15.0

# floorplan
# On layout T7's flow every change of the netlist or the trees left one
# track over the derated capacity at one or two gcell edges 2 to 5 um below
# bank 1's low SRAM and bank 2's high SRAM (x 110 to 137 um), where the
# banks' read data runs along the row towards the middle. A strip of 3 um
# below them is kept free of cells. Ended at the SRAMs' edges it moved the
# miss to its east end, at the foot of bank 2's pin edge, so it reaches
# 10 um into both channels, to their middle.
set bank_foot_height 3.0
set bank_foot_reach 10.0

# Then the top of bank 2's channel, where the address and control wires
# cross between its halves, came one track over in five layouts (x 146 to
# 154 um, y 137 to 144 um), in global route or a hold round. The rows there
# are kept free of cells for 4 um below the SRAMs' top edge. The same strip
# in bank 1's channel too put the SRAM gates of bank 0 on a late feed and
# left the gate balance 130 ps off its aim.
set channel_top_height 4.0
set channel_top_banks {2}

# scan chains
# Walked in stripes across the core, the chains crossed the bank SRAMs once
# in each stripe for each clock tree: 129 of the 324 nets that spanned bank
# 2's high SRAM above its foot were scan links on the mended RTL's first
# layout, whose routed hold round then stopped one track over at that
# SRAM's pin edge near its top. Walked column by column between the bank
# SRAMs' centres, a chain crosses a bank SRAM only where it leaves a column,
# and that layout's hold rounds ended with no edge over.
set scan_column_masters {fakeram_256x64}

# hold cells
# That layout's routed utilization came to 70.1% of the core, over the
# 70.0% ceiling, and 14,911 hold buffers (BUFx2 and BUFx4, 1,173 um2) made
# 3.4% of it. The kit's hold cells are barred with the smallest drive
# strengths (*xp*); HB1xp67 gives a BUFx2's delay or more on 80% of its
# area, so the functional hold repairs may use the HB cells. In the shift
# repairs too, they put four of them (194 ps at SS) on div_sync's path,
# which shift shares with functional mode, and left it at -43 ps of
# functional setup.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# port budgets
# The hold repairs choose each budget's reference register on the latencies
# of the stage's wires (flow/settings.tcl, budgets_on_wires).
set budgets_on_wires 1

# ECO taps
# Each writer's captures hang on root_phase[0], which synthesis shares
# between both writers, the gearbox and the clock block. The fix of review
# finding E1 must reach one writer's 352 loads alone (doc/design_review.rst,
# P3).
set eco_taps {
  {u_clock_reset/root_phase[0]$_DFF_P_} u_writer0/ eco_tap_writer0
  {u_clock_reset/root_phase[0]$_DFF_P_} u_writer1/ eco_tap_writer1
}

# clock trees
# On the netlist with the aligner's one-bit prefetch arrays in packed rows,
# global placement left the clock root cells 79 um west of the clk_root
# pin. The tree builder then began the clk_root register tree with a level
# more, and its insertion at SS after routing came to 376.8 ps, against the
# 350 ps limit. Moved to the pin's column, the tree has layout Y8's depth.
set clock_root_at_pin 1

# Every tree runs on scan_clk in shift, and hclk's short tree took the edge
# about 120 ps ahead of clk_root's (doc/design_review.rst, F2).
set hclk_scan_balance 1

# spare cells
# Sized from the fix of review finding E1 (doc/plan.rst, Release 3.1): a
# cluster beside each writer's capture logic and a grid of clusters over
# the core.
set spare_cluster {
  DFFHQNx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  INVx1_ASAP7_75t_L    2
  AO21x1_ASAP7_75t_L   1
  OR2x2_ASAP7_75t_L    1
}
set spare_near {u_writer0/cap_* u_writer1/cap_*}
set spare_grid {4 3}

# routing
# Repaired to 12 ps, the first routed layout's functional round left one
# clk_d2 path at 11.95 ps at FF once the 2,248 new buffers were routed, so
# the rounds repair to 14 ps and check the 12 ps margin as before.
set routed_hold_repair_margin 14

# The shift rounds' buffers on div_sync's path, which functional mode
# shares, left it 9 to 43 ps short of functional setup on three layouts of
# the mended RTL while shift hold kept 37.6 ps at FF, so the skew repair
# also resizes the cells of paths that miss functional setup. It aims for
# 10 ps, so that the difference between the flow's extraction and
# sign-off's does not take the path below zero.
set routed_setup_sizing 1
set routed_setup_margin 10.0

# The functional round steps up each gate whose clock pins see more than
# 70 ps at SS on the routes, about 52 ps at TT against sign-off's 60 ps.
set routed_gate_slew_max 70.0

# After the hold rounds every register on a leaf of the ungated clk_root
# tree that arrives more than this (ps) ahead of the tree's latest sink gets
# a delay cell, 5 ps inside the clock report's skew limit of 80 ps. With the
# store search one register stood alone on a leaf 7.3 ps ahead of the next
# sink and took the tree's skew to 81.3 ps.
set clock_skew_repair 75.0

# final check
# The project's routed ceiling again
set routed_utilization_max 0.70
