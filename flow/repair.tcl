# Vicosa-CBR setup and hold repair behind the clock trees, functional mode, SS and FF

source flow/corners.tcl
open_stage 4_1_cts 1
keep_clock_cells
leave_scan_ports_to_shift
estimate_parasitics -placement

set report $reports_dir/4_2_repair.txt
set summary [open $report w]
puts $summary "before repair"
puts $summary [slack_summary]

# Sign-off extracts a few percent more on long nets than the estimate, which
# took 13 pins of the scan_en tree 4% over the slew limit, so repair keeps a
# margin.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

puts $summary "\nafter repair"
puts $summary [slack_summary]
close $summary
report_design_area >> $report
save_stage 4_2_repair
