# Vicosa-CBR timing after placement, slow corner, one mode per run

source flow/common.tcl
read_db $results_dir/3_1_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Worst and total negative setup slack of the endpoints that a clock captures.
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -path_delay max -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

set report $reports_dir/3_2_timing_$mode.rpt
set summary [open $report w]
puts $summary [format "%-10s %14s %12s %14s" clock "worst (ps)" "WNS (ps)" "TNS (ps)"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [clock_slack $clock] worst total
  if {$worst eq ""} {
    puts $summary [format "%-10s %14s %12s %14s" $clock - - -]
  } else {
    puts $summary [format "%-10s %14.1f %12.1f %14.1f" $clock $worst [expr {min($worst, 0)}] $total]
  }
}
close $summary

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -path_group clk_root -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_design_area >> $report
