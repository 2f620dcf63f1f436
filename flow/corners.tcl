# Slow and fast corners for the stages after placement

source flow/settings.tcl

# A timing view is written with its own corner alone (VIEW_CORNER), because
# with the slow corner loaded beside it the fast view kept the slow minimum
# periods.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {ss ff}
}
define_corners {*}$corners

# common.tcl reads each slow view. We put the matching view of each corner
# into that corner, so that common.tcl stays the only place that reads the
# libraries. The memories have only a typical view, which serves them all.
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  foreach corner $::corners {
    read_liberty_corner -corner $corner [string map [list _SS_ _[string toupper $corner]_] $file]
  }
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

# database, constraints and wire values of a stage; built is 1 behind the
# clock tree. With budgets_on_wires set, wires names what the stage times:
# placement, for the placement estimate, or a SPEF file, read for each
# corner; the stage's script still estimates or reads its own wires after.
proc open_stage {name {built 0} {wires {}}} {
  read_db $::results_dir/$name.odb

  # The fast RVT views give XOR2 and XNOR2 other arc groups than the slow
  # ones, which the timer reports (STA-1122) when it first builds the graph.
  # We build it here, ahead of the strict constraint read, so that those
  # warnings land in the log and not in its check.
  report_worst_slack -max -digits 1
  if {$built && $::budgets_on_wires} {
    read_wires_for_budgets $wires
  }
  if {$built} {
    read_constraints_after_tree
  } else {
    read_constraints
  }
  source $::platform_dir/setRC.tcl
  foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  set_routing_layers -signal $::signal_layers

  # Clock nets are estimated on M5, which carries the trunks, at 19 ohm/um
  # against the 51 that setRC.tcl gives every layer.
  set_wire_rc -clock -layer M5
}

# Wires ahead of the constraints, so that each port budget's reference
# register is chosen on wired latencies, as the stage then times them.
# Chosen on cell delays alone, it can stand far from the mean once the wires
# are in: on layout Y7's tree, in the shift repair with SS and FF loaded, it
# was an egress register 62 ps ahead of the ingress capture registers at FF,
# where the register chosen on the placement estimate stood 33 ps ahead.
proc read_wires_for_budgets {wires} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {$wires eq "placement"} {
    estimate_parasitics -placement
  } elseif {$wires ne "" && [file exists $wires]} {
    foreach corner $::corners {
      read_spef -corner $corner $wires
    }
  } else {
    error "budgets on wires: no wires for the constraints ($wires)"
  }
}

# Constraints again once the tree is built, so that the port budgets take a
# reference pin at the mean register arrival. With such a reference the
# router lists input ports that load nothing (unused bits of ahb_hwdata and
# the superframe counts, say) as untimed endpoints. We let those pass, and
# only those.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  if {![catch read_constraints message]} {
    set_propagated_clock [all_clocks]
    return
  }
  set block [ord::get_db_block]
  set idle {}
  foreach name [lrange [split [string trim $message] \n] 1 end] {
    set bterm [$block findBTerm $name]
    if {![string match "*untimed endpoints*" $message] || $bterm eq "NULL" || [$bterm getIoType] ne "INPUT"
        || [llength [[$bterm getNet] getITerms]]} {
      error $message
    }
    lappend idle $name
  }
  puts "constraints: [llength $idle] input ports that load nothing are left untimed"
  set_propagated_clock [all_clocks]
}

# Functional mode times scan_in and scan_out against scan_clk, which clocks
# no register in that mode and has no common period with clk_root, so those
# 32 paths read about -3 ns whatever is done to them. Repair would spend
# itself on them, so they are set false in the repair sessions alone; the
# clock and timing reports still time them.
proc leave_scan_ports_to_shift {} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# Setup at SS and hold at SS and FF, the tables that every stage reports
proc slack_summary {} {
  set tables {}
  foreach {corner delay} {ss max ss min ff min} {
    lappend tables [clock_slack_table $corner $delay]
  }
  return [join $tables \n]
}

# Worst and total negative slack of each clock at one corner, as a table
proc clock_slack_table {corner delay} {
  set lines [list [format "%-10s %-6s %-5s %12s %10s %12s %8s" clock corner check "worst (ps)" "WNS (ps)" "TNS (ps)" failing]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_group $clock -path_delay $delay -scene $corner -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      lappend lines [format "%-10s %-6s %-5s %12s %10s %12s %8s" $clock $corner $delay - - - -]
    } else {
      lappend lines [format "%-10s %-6s %-5s %12.1f %10.1f %12.1f %8d" $clock $corner $delay $worst \
                       [expr {min($worst, 0)}] $total $failing]
    }
  }
  return [join $lines \n]
}

# Clock cells of the design stay as written, so that the generated clocks
# and the scan muxes keep their pins.
proc keep_clock_cells {} {
  foreach pattern $::clock_cells {
    set_dont_touch [get_cells $pattern]
  }
}

# Slew, capacitance and fanout repair
# The scan_en tree is constant under case analysis in both modes, so the
# timer gives its nets no slew, and repair left an INVx1 on 23 fF that
# sign-off read at 337 ps against 320. Repair sees it with the case taken off
# and keeps some margin for extraction.
proc repair_electrical {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports $::scan_enable_port]
}

# gcell edges over the derated capacity in a congestion report, which the
# router writes only when some edge is over. An entry that the pattern
# misses stops the stage.
proc edges_over {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set entries [regexp -all -inline {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = ([^\n]*) on} $text]
  if {[llength $entries] / 4 != [regexp -all {violation type} $text]} {
    error "global route: unread entries in $file"
  }
  set over {}
  foreach {- capacity usage box} $entries {
    if {$usage > $capacity} {
      lappend over "$usage on $capacity at $box"
    }
  }
  return $over
}

# Hold repair, with the cells of hold_cells free for it alone in functional
# mode. A shift round's delay on a path that functional mode shares is not
# held against functional setup, so shift repairs keep the plain buffers.
proc repair_hold {args} {
  set cells {}
  if {$::mode ne "func"} {
    repair_timing -hold {*}$args
    return
  }
  foreach pattern $::hold_cells {
    set found [get_lib_cells -quiet $pattern]
    if {![llength $found]} {
      error "repair_hold: no library cell matches $pattern"
    }
    lappend cells {*}$found
  }
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  repair_timing -hold {*}$args
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
