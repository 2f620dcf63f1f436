# Vicosa-CBR hold repair of the scan chains, shift mode, SS and FF

source flow/corners.tcl
open_stage 4_2_repair 1 placement
keep_clock_cells
estimate_parasitics -placement

set report $reports_dir/4_3_repair_shift.txt
set summary [open $report w]
puts $summary "before repair"
puts $summary [slack_summary]

repair_hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement

puts $summary "\nafter repair"
puts $summary [slack_summary]
close $summary
report_design_area >> $report
save_stage 4_3_repair_shift
