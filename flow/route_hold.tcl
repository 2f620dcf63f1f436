# Vicosa-CBR hold repair on the routed database and extracted wires, one mode per run

source flow/corners.tcl
source flow/hold_checks.tcl
set start $::env(HOLD_START)
set stage $::env(HOLD_STAGE)
open_stage $start 1 $results_dir/$start.spef
keep_clock_cells
if {$mode eq "func"} {
  leave_scan_ports_to_shift
}
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$start.spef
}

set report $reports_dir/$stage.txt
set summary [open $report w]
puts $summary "$mode mode on extracted wires, before repair"
puts $summary [slack_summary]

# Legalisation moves only the cells in moving: every other placed cell is
# locked for it and released after.
proc legalize_only {moving} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The nets whose wires were taken off are routed again; any router
# violation left stops the stage.
proc route_again {drc_report what} {
  global signal_layers top_signal_layer
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
    -verbose 1
  if {[file size $drc_report] > 0} {
    error "routed hold: router violations left$what, see $drc_report"
  }
}

# wires extracted into spef and read at both corners
proc extract_wires {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Clock gate drives, in the functional round where routed_gate_slew_max is
# set: each gate whose clock pins see more slew than that on the extracted
# wires steps up gate_drives until they see less, or it has the largest.
# The wires keep their extracted values while the gate changes, so each step
# is read on the routes. On layout T7, 52 gates sized by their count of
# registers gave up to 96 ps at TT, over sign-off's 60 ps; at SS on the
# routes such pins read 1.3 to 1.4 times their TT slew.
proc clock_pin_slew {gate} {
  set slew 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  return $slew
}
# A gate still over at the largest drive has its registers split in two by
# place, along the wider side of their spread, and the second half goes to
# a copy of it with the same inputs; each stands at the centre of its half.
# An SRAM's gate has one sink and stays whole.
proc split_gate {gate} {
  global block gate_splits
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_split_$gate_splits]
  set copy_net [odb::dbNet_create $block clock_gate_split_${gate_splits}_gclk]
  incr gate_splits
  $copy_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach sink [lrange $sinks $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $net setDoNotTouch $kept
  foreach {inst part} [list $gate [lrange $sinks 0 [expr {$half - 1}]] $copy [lrange $sinks $half end]] {
    set x [expr {int([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  $copy setDoNotTouch [$gate isDoNotTouch]
  return [$copy getName]
}

set block [ord::get_db_block]
set resized {}
set gate_splits 0
if {$mode eq "func" && $routed_gate_slew_max ne ""} {
  set steps 0
  foreach inst [$block getInsts] {
    set at [lsearch $gate_drives [[$inst getMaster] getName]]
    if {$at < 0} continue
    set before_slew [clock_pin_slew $inst]
    set slew $before_slew
    while {$slew > $routed_gate_slew_max && $at < [llength $gate_drives] - 1} {
      incr at
      incr steps
      # clock cells are kept from repair (keep_clock_cells), but not from this
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_drives $at]]
      $inst setDoNotTouch $kept
      set slew [clock_pin_slew $inst]
    }
    if {$slew != $before_slew} {
      lappend resized [$inst getName]
      puts $summary [format "clock gate %s: %s, %.1f to %.1f ps" [$inst getName] [lindex $gate_drives $at] $before_slew $slew]
    }
    if {$slew > $routed_gate_slew_max} {
      set copy [split_gate $inst]
      if {$copy ne ""} {
        lappend resized $copy
        puts $summary "clock gate [$inst getName]: registers split with $copy"
      }
    }
  }
  puts $summary "\n[expr {[llength $resized] - $gate_splits}] clock gates up $steps drive steps for slew over $routed_gate_slew_max ps, $gate_splits split"
}

# The resized gates alone move in legalisation, their nets are routed again
# and the wires extracted, before hold is repaired on them: repaired on the
# old wires of those nets, one clk_root path came out at 11.5 ps at FF.
if {[llength $resized]} {
  global_route -start_incremental
  set moving [dict create]
  foreach name $resized {
    dict set moving $name 1
  }
  legalize_only $moving
  set rerouted 0
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  route_again $reports_dir/${stage}_gates_drc.rpt " after the gates' drives"
  extract_wires $results_dir/${stage}_gates.spef
  puts $summary "$rerouted nets of the resized gates routed again\n"
  puts $summary "$mode mode on extracted wires, after the gates' drives"
  puts $summary [slack_summary]
}

# pins of every net before repair
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

# Hold buffers only. Setup is left as routed, and repair may not spend it:
# a buffer that would take a path's setup slack below zero is not placed.
global_route -start_incremental
set repair_margin [expr {$routed_hold_repair_margin eq "" ? $routed_hold_margin : $routed_hold_repair_margin}]
repair_hold -hold_margin $repair_margin -setup_margin 0

# Only the new buffers move in legalisation.
set moving [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    dict set moving [$inst getName] 1
  }
}
legalize_only $moving

# Nets that gained or lost a pin lose their wires, and the router lays them
# again from new guides.
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
set added [expr {[llength [$block getInsts]] - [dict size $original]}]
route_again $reports_dir/${stage}_drc.rpt ""
set antennas [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
  error "routed hold: $antennas antenna violations, see $reports_dir/${stage}_antennas.rpt"
}
save_stage $stage

# timing on extracted wires again
extract_wires $results_dir/$stage.spef
puts $summary "\n$added hold buffers, $touched nets routed again"
puts $summary "\n$mode mode on extracted wires, after repair"
puts $summary [slack_summary]

set faults [routed_hold_faults $summary $reports_dir/${stage}_congestion.rpt]
close $summary
report_design_area >> $report
if {[llength $faults]} {
  error "routed hold: [join $faults {; }]"
}
