# Release 1.1 ECO: changed cones into the routed release 1.0 database

source flow/corners.tcl
source eco/settings.tcl
source $::env(ECO_CONES)

# release database and its constraints, as open_stage reads a stage
read_db $::env(ECO_START)
report_worst_slack -max -digits 1
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_layout_rules
set_wire_rc -clock -layer M5
keep_clock_cells
leave_scan_ports_to_shift
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer

# filler cells out; the fill stage lays them again
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] 1
}

set eco_layout 1
source eco/patch.tcl

# scan chains
# A new register goes into its twin's chain right behind the twin, or behind
# the register put there before it.
source eco/scan_path.tcl

set behind [dict create]
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set twin [dict get $twin_of $name]
  set register [find_inst $name]
  set previous [expr {[dict exists $behind [$twin getName]] ? [dict get $behind [$twin getName]] : $twin}]
  set sink [scan_sink [[find_iterm $previous QN] getNet]]
  if {$sink eq ""} {
    error "eco: no scan input follows [$previous getName]"
  }
  set net [$sink getNet]
  $sink disconnect
  connect $register SI $net
  $sink connect [[find_iterm $register QN] getNet]
  dict set behind [$twin getName] $register
}

# places of the new cone cells
# Each starts at the mean of the registers its cone ends at, and then moves
# to the mean of the cells that drive it and that it drives.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cone_cells [dict filter $new_cells script {name inst} {
  expr {![string match SDF* [[$inst getMaster] getName]]}
}]
set place [dict create]
dict for {name inst} $cone_cells {
  dict set place $name [location [find_inst [lindex [lindex $eco_endpoints 0] 0]]]
}
foreach endpoint $eco_endpoints {
  set target [location [find_inst [lindex $endpoint 0]]]
  set net [source_net [lrange $endpoint 2 end]]
  set driver [output_iterm_of_net $net]
  if {$driver ne "NULL" && [dict exists $cone_cells [[$driver getInst] getName]]} {
    dict set place [[$driver getInst] getName] $target
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend found [$other getInst]
        }
      }
    } else {
      set driver [output_iterm_of_net $net]
      if {$driver ne "NULL"} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}

for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  dict for {name inst} $cone_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $place $other_name]} {
        lassign [dict get $place $other_name] x y
      } else {
        lassign [location $other] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $cone_cells {
  lassign [dict get $place $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalisation moves only the new cells: every other placed cell is locked
# for it and released after.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::original [$inst getName]]} {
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

legalize_new_cells

# Loads on a buffered signal move to the copy whose buffer is nearest.
proc copies {net} {
  set found [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![is_buffer [[$inst getMaster] getName]]
          || [dict exists $::new_cells [$inst getName]]} {
        continue
      }
      set copy [[output_iterm $inst] getNet]
      if {$copy ne "NULL" && ![dict exists $seen [$copy getName]]} {
        dict set seen [$copy getName] 1
        lappend found $copy
      }
    }
  }
  return $found
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set moved 0
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [dict exists $new_nets [$net getName]] || [llength [$net getBTerms]]} {
      continue
    }
    set here [location $inst]
    set best $net
    set best_distance inf
    foreach copy [copies $net] {
      set driver [output_iterm_of_net $copy]
      if {$driver eq "NULL" || [llength [$copy getBTerms]]} {
        continue
      }
      set length [distance $here [location [$driver getInst]]]
      if {$length < $best_distance} {
        set best $copy
        set best_distance $length
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr moved
    }
  }
}

# The touched nets lose their wires, and the router lays them again.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
file delete -force $reports_dir/6_1_congestion.rpt $reports_dir/6_1_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports_dir/6_1_congestion.rpt
estimate_parasitics -global_routing

set registers [llength $eco_registers]
set summary [open $reports_dir/6_1_eco.txt w]
puts $summary "registers added: $registers"
puts $summary "cone cells added: [expr {[dict size $new_cells] - $registers}]"
puts $summary "cells removed: $removed"
puts $summary "changed registers: [llength $eco_endpoints] endpoints, new registers included"
puts $summary "loads moved to a nearer buffered copy: $moved"
puts $summary "nets rerouted: $rerouted"

# cells that the ECO removed and registers it added, for the sign-off's
# list of frozen exceptions
set cells [open $reports_dir/6_1_eco_cells.txt w]
foreach name [lsort $removed_names] {
  puts $cells "removed $name"
}
foreach entry $eco_registers {
  puts $cells "added [db_name [lindex $entry 0]]"
}
close $cells
puts $summary "\non global routes, before repair"
puts $summary [slack_summary]

# repair of what the change made worse
# Every cell of the release stays as it is: repair may size and buffer only
# the new cells and their nets. Hold is left to the routed stage, where the
# wires are extracted.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 0 -skip_buffer_removal
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize_new_cells
global_route -end_incremental -congestion_report_file $reports_dir/6_1_congestion_repair.rpt
estimate_parasitics -global_routing

puts $summary "\non global routes, after repair"
puts $summary [slack_summary]
close $summary
report_design_area >> $reports_dir/6_1_eco.txt

save_stage 6_1_eco_grt
