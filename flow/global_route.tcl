# Vicosa-CBR global route and repair on its wires

source flow/corners.tcl
open_stage 4_3_repair_shift 1 placement
keep_clock_cells
leave_scan_ports_to_shift

# Clock nets keep to M4 and above, where the wires are wider and faster.
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# Without -allow_congestion the router stops on overflow beyond the real
# tracks. Overflow beyond the derated capacity only shows in the congestion
# reports, which the router writes only when there is some, so old ones go
# first and the stage fails below on any edge over.
set congestion_reports [list $reports_dir/5_1_congestion.rpt $reports_dir/5_1_congestion_repair.rpt]
file delete -force {*}$congestion_reports
global_route -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $reports_dir/5_1_grt.txt
set summary [open $report w]
puts $summary "on global routes, before repair"
puts $summary [slack_summary]

# repair on global routes
# Setup repair keeps every buffer, because this session sees functional mode
# alone and would take out the hold buffers that the shift stage put on
# paths with setup slack to spare here (div_sync into the divider, say).
# It runs only where some setup slack is negative. On a design that meets
# every clock here it resized thousands of cells for area and slack alone,
# and the legalisation after it crowded a bank channel until one gcell edge
# over the SRAMs overflowed.
set worst_setup [lmap path [find_timing_paths -path_delay max -scene ss -sort_by_slack -group_path_count 1] {
  get_property $path slack
}]
set setup_misses [expr {[llength $worst_setup] && [tcl::mathfunc::min {*}$worst_setup] < 0}]
global_route -start_incremental
repair_electrical
if {$setup_misses} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
repair_hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

puts $summary "\non global routes, after repair"
puts $summary [slack_summary]

# gcell edges over the derated capacity
# Only the routes after repair are judged.
set before [edges_over [lindex $congestion_reports 0]]
set over [edges_over [lindex $congestion_reports 1]]
puts $summary "\ngcell edges over the derated capacity: [llength $before] before repair, [llength $over] after"
foreach line $over {
  puts $summary "  $line"
}
close $summary
report_design_area >> $report

# worst slack by class of paths, for the run records
source flow/path_classes.tcl
set classes [open $reports_dir/5_1_classes.txt w]
puts $classes "on global routes, after repair\n"
puts $classes [path_class_table ss max]\n
puts $classes [path_class_table ff min]
close $classes
if {[llength $over]} {
  error "global route: [llength $over] gcell edges over the derated capacity after repair\n[join $over \n]"
}
save_stage 5_1_grt
