# Layout, result lines and verdict shared by the DEF checks

source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}
set failed 0

proc result {name faults detail} {
  global results failed
  if {[llength $faults]} {
    incr failed
    lappend results "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " ([llength $faults] in all)" : ""}]"
  } else {
    lappend results "pass $name: $detail"
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# verdict, printed and written to the report, and the exit code
proc finish_checks {} {
  global results failed report_file
  lappend results [expr {$failed ? "FAILED: $failed of the checks" : "PASSED: every check"}]
  puts [join $results \n]
  if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $results \n]
    close $out
  }
  exit [expr {$failed ? 1 : 0}]
}
