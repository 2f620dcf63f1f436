# Vicosa-CBR layout: libraries, folders and the steps that every stage shares

source flow/settings.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file constraints/${design}_${mode}.sdc
# A planted fault times a layout at another period (PERIOD_SDC).
set period_sdc [expr {[info exists ::env(PERIOD_SDC)] ? $::env(PERIOD_SDC) : $grade_sdc}]
set sdc_files [list {*}$period_sdc $sdc_file]

foreach file $liberty_files {
  read_liberty $file
}

# Constraints are read strictly. The router only warns about a pattern that
# matches nothing or an exception that is dropped, so any warning during the
# read stops the stage, as does a register left unclocked or an endpoint left
# untimed. An endpoint that only an asynchronous reset reaches, which a
# set_max_delay bounds (shift mode has two), counts as timed, as at sign-off.
proc read_constraints {} {
  set read_log ""
  foreach file $::sdc_files {
    tee -quiet -variable file_log [list read_sdc $file]
    append read_log $file_log
  }
  shift_through_gates
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $read_log]
  if {[llength $warnings]} {
    error "constraints: $::sdc_files did not read cleanly:\n[join $warnings \n]"
  }

  tee -quiet -variable setup_log {check_setup -verbose -no_clock -generated_clocks -loops}
  if {[string trim $setup_log] ne ""} {
    error "constraints: check_setup found gaps in $::sdc_file:\n$setup_log"
  }

  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set untimed {}
  foreach line [split $setup_log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "constraints: untimed endpoints in $::sdc_file:\n[join $untimed \n]"
  }
}

# Shift mode holds scan_en at 1, and the timer passes no rising edge through
# a clock gate whose test enable is constant, so every gated register would
# lose its clock here (sign-off times them). With clock gates in the
# netlist the flow holds the scan flops' SE pins at 1 in place of the port,
# which leaves the gates' SE pins switching and their registers clocked.
proc shift_through_gates {} {
  if {$::mode ne "shift"} return
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
  if {![llength $gates]} return
  unset_case_analysis [get_ports $::scan_enable_port]
  set_case_analysis 1 [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *] -filter "name == SE"]
}

# Cells kept out of repair, and the signal layers, for every stage that adds cells
proc set_layout_rules {} {
  foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}
