# Release 1.1 ECO: detailed routing of the nets that the change touched

source flow/corners.tcl
open_stage 6_1_eco_grt 1
keep_clock_cells
leave_scan_ports_to_shift
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

# The router goes on from the wires that are left and lays only the missing
# ones, as after the release's global route.
detailed_route -output_drc $reports_dir/6_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1

if {[file size $reports_dir/6_2_route_drc.rpt] > 0} {
  error "eco route: router violations left, see $reports_dir/6_2_route_drc.rpt"
}
set antennas [check_antennas -report_file $reports_dir/6_2_antennas.rpt]
if {$antennas > 0} {
  error "eco route: $antennas antenna violations, see $reports_dir/6_2_antennas.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage 5_2_route

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/5_2_route.spef
}
set summary [open $reports_dir/6_2_route.txt w]
puts $summary [slack_summary]
close $summary
report_design_area >> $reports_dir/6_2_route.txt
report_wire_length -summary -detailed_route >> $reports_dir/6_2_route.txt

# scan chains with the new registers
source eco/chains.tcl
