# The checks that end a routed hold round, on a routed stage as it stands

source flow/corners.tcl
source flow/hold_checks.tcl
set stage $::env(CHECK_STAGE)
open_stage $stage 1 $results_dir/$stage.spef
keep_clock_cells
if {$mode eq "func"} {
  leave_scan_ports_to_shift
}
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$stage.spef
}

set summary [open $reports_dir/check_routed_hold.txt w]
set faults [routed_hold_faults $summary $reports_dir/check_routed_hold_congestion.rpt]
close $summary
if {[llength $faults]} {
  error "routed hold: [join $faults {; }]"
}
puts "routed hold: every check passed on $stage"
