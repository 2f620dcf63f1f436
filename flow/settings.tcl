# Vicosa-CBR implementation settings, read by synthesis, every layout stage and the floorplan check

set design vicosa_cbr

# kit
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Flops and clock buffers come from the first threshold named.
set thresholds {LVT L RVT R SLVT SL}

set liberty_files {}
foreach {vt suffix} $thresholds {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {vt suffix} $thresholds {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}

set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_256x32}
foreach macro $macro_masters {
  lappend liberty_files $lib_dir/$macro.lib
  lappend cell_lefs $lef_dir/$macro.lef
}

# cells kept out of synthesis and repair
# The smallest drive strengths are barred as in the kit's own flow, for
# routability. Flops are held to LVT parts that have a scan twin; DFFHQx4
# has a Q output while every ASAP7 scan flop has only QN.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DHL*
  DLL*
  DFFHQx4*
  DFFLQx4*
  *DFF*_ASAP7_75t_R
  *DFF*_ASAP7_75t_SL
}

# scan twins
# The asynchronous flops of the reset synchronizers have none, and the
# divider registers run on the raw clk_root, which scan_clk never replaces.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set plain_flops {
  u_clock_reset/u_reset_*
  u_clock_reset/count*
  u_clock_reset/clk_d2_q*
  u_clock_reset/clk_d4_q*
}
set scan_enable_port scan_en

# clock cells kept as written
set clock_cells {
  u_clock_reset/u_buffer_*/u_cell
  u_clock_reset/u_mux_*/u_*
  u_clock_reset/u_scan_delay/*
}

# constraints
# the file that sets the grade's clock period, read ahead of each mode's
set grade_sdc constraints/vicosa_cbr_1125.sdc

# outline
# die_size is fixed at RTL freeze from the two figures above it.
# The floorplan check holds placement to placed_utilization_max, and the
# final check the routed cells and macros to routed_utilization_max (the
# routability bound for about 108,000 cells routed on M1 to M7) and the
# SLVT cells to slvt_share_max of the logic cells.
set target_utilization 0.53
set placed_utilization_max 0.65
set routed_utilization_max 0.70
set slvt_share_max 0.35
set aspect_ratio 1.6
set die_size {255.096 160.920}
set core_margin 2.16
set site_width 0.054
set row_height 0.27

# ECO taps: register, load prefix, buffer name (flow/floorplan.tcl)
set eco_taps {}

# macros
# Channels are the gaps between the pin edges of a bank pair. A gap narrower
# than narrow_gap that no pin edge faces gets a soft blockage. The strip of
# bank_top_gap (16 rows) above the banks holds the 80 address and control
# wires of all four banks twice over on M2 and M4 at the router's 75%.
set macro_halo 2.0
set bank_channel 14.04
set bank_top_gap 4.32
set narrow_gap 15.0
set store_bottom_share 0.30
set context_bottom_share 0.28
set pin_strip_width 0.0
set pin_strip_density 0
# A strip of bank_foot_height (um) below the two middle banks, reaching
# bank_foot_reach (um) past their outer edges, can be kept free of cells.
set bank_foot_height 0.0
set bank_foot_reach 0.0
# The top channel_top_height (um) of the channels of channel_top_banks can be
# kept free of cells.
set channel_top_height 0.0
set channel_top_banks {}
set rows_over_banks 1

# Scan chains walk the core in stripes across its whole width, or, with
# macro masters named here, column by column between those macros' centres
# (flow/scan_chains.tcl).
set scan_column_masters {}

# With routed_setup_sizing set, the skew repair on the routed database also
# resizes the cells of paths under routed_setup_margin (ps) of functional
# setup, once any path misses (flow/clock_eco.tcl).
set routed_setup_sizing 0
set routed_setup_margin 0.0

# Cells that the hold repairs may add although dont_use bars them
# (flow/corners.tcl, repair_hold).
set hold_cells {}

# The port budgets are referred to the register nearest the clock's mean
# arrival, which the constraints choose when they are read. With
# budgets_on_wires set, a stage behind the clock tree reads its wires first,
# the placement estimate or the stage's extracted SPEF, so that the register
# is chosen on the latencies that the stage then times (flow/corners.tcl,
# open_stage).
set budgets_on_wires 0

# clock trees
# Release 1.0 leaves a scan input that meets one flop without a port
# buffer; repair in its later stages buffered such ports.
set scan_input_buffers 0

# With clock_root_at_pin, the tree stage moves the clock root cells before it
# builds the trees: the cells of u_clock_reset that global placement put
# within 6 um of clk_root's scan mux (the scan muxes of clk_root and the
# divided clocks, the divider and the scan clock's delay line) move as one
# group, the mux to the clk_root pin's column, halfway from the pin to the
# centre of the register clock pins. Placement puts them between the pins
# that they meet, clk_root on the south edge and scan_clk and scan_mode on
# the west, and the tree builder then starts the register tree with a level
# more where they lie far from the registers.
set clock_root_at_pin 0

# A clock gate drives two, three or four by the registers on its output,
# and a gate with more than gate_tree_sinks of them is copied.
set gate_fanout_x2 12
set gate_fanout_x3 24
set gate_tree_sinks 24
# Gates hang on copies of their branch's driver (gate_feed_buffer), at the
# branch's level or one above, each with up to gate_delay_cells delay cells
# (gate_delay_buffer, guessed at gate_delay_step ps each) after it. In up to
# gate_balance_rounds rounds a gate whose sinks come more than
# gate_late_max (ps) from its tree's aim changes level
# where that brings them gate_move_gain nearer. An SRAM's gate stands
# gate_macro_offset (um) out from its pin edge.
set gate_feed_buffer BUFx24_ASAP7_75t_L
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_delay_cells 2
set gate_delay_step 20.0
set gate_late_max 32.0
set gate_move_gain 10.0
set gate_balance_rounds 4
set gate_macro_offset 10.0

# With hclk_scan_balance set, delay cells go ahead of the hclk mux's scan
# input until, in shift, hclk's registers are clocked within
# scan_balance_window (ps) of clk_root's.
set hclk_scan_balance 0
set scan_balance_cell BUFx2_ASAP7_75t_L
set scan_balance_window 10.0
set scan_balance_limit 16

# spare cells
# Clusters of spare_cluster (cell, count) go at the centre of the cells
# matching each pattern of spare_near and at the centres of a spare_grid
# (columns, rows) over the core. Releases 1.0 to 3.0 have none.
set spare_cluster {}
set spare_near {}
set spare_grid {0 0}

# routing
# A grade may repair hold once more on the routed database, in each mode,
# to this margin (ps). Releases 1.0 to 2.0 leave it empty and repair hold
# on placement estimates only.
set routed_hold_margin {}
# The routed hold rounds repair to this margin (ps), or to
# routed_hold_margin where it is empty, and check routed_hold_margin once the
# new buffers are routed.
set routed_hold_repair_margin {}
# With routed_gate_slew_max set (ps, SS, extracted wires), the functional
# routed hold round first steps each clock gate whose clock pins see more
# than that up gate_drives, splits the registers of a gate still over at
# the largest with a copy of it, and routes the gates' nets again before it
# repairs hold. The kit's wider ICGs (2.6 um) are not in gate_drives: they
# moved far enough in legalisation that writer 0's FIFO area came one track
# over.
set routed_gate_slew_max {}
set gate_drives {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# power grid
# pitch of the M8 and M9 mesh, whose M9 straps are the supply pins
set mesh_pitch 21.6

# placement
set placement_density 0.60
set placement_options {}

# pins
set south_layer M5
set west_layer M4
set ingress_pitch 0.336
set egress_pitch 0.192
set west_pitch 0.48
set centre_clearance 2.016
set corner_clearance 1.2
set ingress_order {
  ch0_data ch0_valid ch0_frame_start ch0_sfc ch0_cw_fail
  ch1_data ch1_valid ch1_frame_start ch1_sfc ch1_cw_fail
}
set centre_order {clk_root div_sync}
set egress_order {
  eg_data eg_valid eg_start eg_end eg_empty eg_port_id eg_ready
}
set west_order {
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp
  scan_en scan_mode scan_in scan_out
  hclk hresetn rst_n scan_clk
}

# Port bits of the groups above in pin order: group by group, and within a
# bus from the highest bit down.
proc ordered_ports {groups} {
  set bits [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base [list $index $name]
    } else {
      dict lappend bits $name [list 0 $name]
    }
  }
  set names {}
  foreach group $groups {
    if {![dict exists $bits $group]} {
      error "no port $group"
    }
    foreach bit [lsort -integer -decreasing -index 0 [dict get $bits $group]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# layers
set signal_layers M2-M7
set top_signal_layer M7
set supply_pin_layer M9

# A derivative's own settings, read over the release's
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source flow/$::env(FLOW_VARIANT).tcl
}
