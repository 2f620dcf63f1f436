# Vicosa-CBR timing of the routed design on extracted wires, one mode per run

source flow/corners.tcl
read_db $results_dir/5_2_route.odb
report_worst_slack -max -digits 1
if {$budgets_on_wires} {
  read_wires_for_budgets $results_dir/5_2_route.spef
}
read_constraints_after_tree
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/5_2_route.spef
}

set report $reports_dir/5_5_timing_$mode.txt
set summary [open $report w]
set failing {}
foreach {corner delay} {ss max ss min ff max ff min} {
  set table [clock_slack_table $corner $delay]
  puts $summary $table
  foreach line [lrange [split $table \n] 1 end] {
    lassign $line clock - - worst
    if {[string is double -strict $worst] && $worst < 0} {
      lappend failing "$clock $corner $delay $worst ps"
    }
  }
}
close $summary
report_checks -path_delay max -scene ss -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scene ff -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# worst slack by class of paths, for the run records
source flow/path_classes.tcl
set classes [open $reports_dir/5_5_classes_$mode.txt w]
foreach {corner delay} {ss max ff min} {
  puts $classes [path_class_table $corner $delay]\n
}
close $classes

# Any negative slack, setup or hold, in this mode at either corner stops the
# stage. The report stays beside the target to be read.
if {[llength $failing]} {
  error "route timing: negative slack in $mode mode: [join $failing {, }]"
}
