# Vicosa-CBR release 3.1, the low-power 1,250 MHz grade: settings over
# flow/1250.tcl. Release 3.0's outline, pins, floorplan and period, with
# clock gates in the RTL.
source flow/1250.tcl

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

# Clock gates sized by their count of registers gave up to 96 ps of slew at
# TT on layout T7, over sign-off's 60 ps. The functional round can step
# them up and split the worst (routed_gate_slew_max 75.0), but each layout
# built so came one track over at an SRAM pin edge in a hold round's fresh
# global route, so it is left off and the slew stands open
# (runs/1250lp-2.rst, signoff/pending).
set routed_gate_slew_max {}

# final check
# The project's routed ceiling again
set routed_utilization_max 0.70
