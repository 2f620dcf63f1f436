# Vicosa-CBR setup and hold repair behind the clock trees, functional mode, SS and FF

source flow/corners.tcl
open_stage 4_1_cts 1 placement
keep_clock_cells
leave_scan_ports_to_shift
estimate_parasitics -placement

set report $reports_dir/4_2_repair.txt
set summary [open $report w]
puts $summary "before repair"
puts $summary [slack_summary]

repair_electrical
repair_timing -setup -setup_margin 0
repair_hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

puts $summary "\nafter repair"
puts $summary [slack_summary]
close $summary
report_design_area >> $report
save_stage 4_2_repair
