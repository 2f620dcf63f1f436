# Vicosa-CBR timing of the routed design on extracted wires, one mode per run

source flow/corners.tcl
read_db $results_dir/5_2_route.odb
report_worst_slack -max -digits 1
read_constraints_after_tree
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/5_2_route.spef
}

set report $reports_dir/5_5_timing_$mode.rpt
set summary [open $report w]
foreach {corner delay} {ss max ss min ff max ff min} {
  puts $summary [clock_slack_table $corner $delay]
}
close $summary
report_checks -path_delay max -scene ss -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scene ff -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
