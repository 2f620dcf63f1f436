# Vicosa-CBR hold repair on the routed database and extracted wires, one mode per run

source flow/corners.tcl
source flow/hold_checks.tcl
set start $::env(HOLD_START)
set stage $::env(HOLD_STAGE)
open_stage $start 1
keep_clock_cells
if {$mode eq "func"} {
  leave_scan_ports_to_shift
}
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$start.spef
}

set report $reports_dir/$stage.txt
set summary [open $report w]
puts $summary "$mode mode on extracted wires, before repair"
puts $summary [slack_summary]

# pins of every net before repair
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

# Hold buffers only. Setup is left as routed, and repair may not spend it:
# a buffer that would take a path's setup slack below zero is not placed.
global_route -start_incremental
set repair_margin [expr {$routed_hold_repair_margin eq "" ? $routed_hold_margin : $routed_hold_repair_margin}]
repair_timing -hold -hold_margin $repair_margin -setup_margin 0

# Only the new buffers move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets that gained or lost a pin lose their wires, and the router lays them
# again from new guides.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
set added [expr {[llength [$block getInsts]] - [dict size $original]}]
global_route -end_incremental
detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1
if {[file size $reports_dir/${stage}_drc.rpt] > 0} {
  error "routed hold: router violations left, see $reports_dir/${stage}_drc.rpt"
}
set antennas [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
  error "routed hold: $antennas antenna violations, see $reports_dir/${stage}_antennas.rpt"
}
save_stage $stage

# timing on extracted wires again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$stage.spef
}
puts $summary "\n$added hold buffers, $touched nets routed again"
puts $summary "\n$mode mode on extracted wires, after repair"
puts $summary [slack_summary]

set faults [routed_hold_faults $summary $reports_dir/${stage}_congestion.rpt]
close $summary
report_design_area >> $report
if {[llength $faults]} {
  error "routed hold: [join $faults {; }]"
}
