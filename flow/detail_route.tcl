# Vicosa-CBR detailed route, antenna check and timing on extracted wires

source flow/corners.tcl
open_stage 5_1_grt 1 placement
keep_clock_cells
leave_scan_ports_to_shift
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

# A grade that repairs hold on the routes names its own stage, so that the
# hold rounds after it keep their reports apart.
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_2_route"}]

detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1

# The router lists what it could not mend, and any entry stops the stage.
if {[file size $reports_dir/${stage}_drc.rpt] > 0} {
  error "route: router violations left, see $reports_dir/${stage}_drc.rpt"
}

# ASAP7's technology LEF states no antenna rules, so the check is expected
# to find nothing. A count above zero stops the stage.
set antennas [check_antennas -report_file $reports_dir/5_2_antennas.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations, see $reports_dir/5_2_antennas.rpt"
}

# The database is written ahead of extraction, which drops the router's
# patches.
save_stage $stage

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$stage.spef
}
set summary [open $reports_dir/$stage.txt w]
puts $summary [slack_summary]
close $summary
report_design_area >> $reports_dir/$stage.txt
report_wire_length -summary -detailed_route >> $reports_dir/$stage.txt
