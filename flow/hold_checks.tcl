# Checks that end each routed hold round

# Every clock's hold at SS and FF must reach the margin, since a clock that
# repair left short would pass route timing and may still miss at sign-off.
# The placement, hold buffers included, is then routed globally afresh at
# the global-route stage's derated capacity and must leave no edge over; the
# database keeps its own routes. Findings go to the summary and are returned.
proc routed_hold_faults {summary congestion} {
  set short {}
  foreach corner {ss ff} {
    foreach clock [all_clocks] {
      set paths [find_timing_paths -path_group [get_name $clock] -path_delay min -scene $corner -sort_by_slack \
                   -group_path_count 1]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::routed_hold_margin} {
        lappend short "[get_name $clock] $corner [format %.1f [get_property [lindex $paths 0] slack]] ps"
      }
    }
  }

  # The router skips a net that has wires, so every signal net loses them
  # in this session first.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_global_routing_layer_adjustment M2-$::top_signal_layer 0.25
  file delete -force $congestion
  global_route -congestion_report_file $congestion
  set over [edges_over $congestion]
  puts $summary "\ngcell edges over the derated capacity, placement routed globally again: [llength $over]"
  foreach line $over {
    puts $summary "  $line"
  }

  set faults {}
  if {[llength $short]} {
    lappend faults "under the $::routed_hold_margin ps margin after repair: [join $short {, }]"
  }
  if {[llength $over]} {
    lappend faults "[llength $over] gcell edges over the derated capacity, first [lindex $over 0]"
  }
  return $faults
}
