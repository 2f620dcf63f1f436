# Vicosa-CBR skew repair on the routed database, after the hold rounds

source flow/corners.tcl
source flow/hold_checks.tcl
set start $::env(ECO_START)
set stage 5_2_route
open_stage $start 1 $results_dir/$start.spef
keep_clock_cells
leave_scan_ports_to_shift
set_routing_layers -signal $signal_layers -clock M4-$top_signal_layer
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$start.spef
}

set report $reports_dir/$stage.txt
set summary [open $report w]
puts $summary "func mode on extracted wires, before the skew repair"
puts $summary [slack_summary]

# clk_root sinks
# The clock report's walk from the scan mux, through buffers and through
# clock gates. A register hung straight on a leaf of the ungated tree can be
# given a delay cell; one behind a gate is the gate balance's business.
set block [ord::get_db_block]
set leaf_sinks {}
set all_sinks {}
set todo [list [[[$block findInst u_clock_reset/u_mux_root/u_cell] findITerm Y] getNet] 0]
while {[llength $todo]} {
  lassign [lrange $todo 0 1] net gated
  set todo [lrange $todo 2 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set output [$load findITerm Y]
    if {![$master isBlock] && $output ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      lappend todo [$output getNet] $gated
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend todo [[$load findITerm GCLK] getNet] 1
      continue
    }
    if {![$master isBlock] && ![$master isSequential]} continue
    set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    lappend all_sinks $pin
    if {!$gated && ![$master isBlock]} {
      lappend leaf_sinks [list $pin $iterm]
    }
  }
}

# Arrival of the rising edge, midway between early and late, as the clock
# report reads it.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clock eco: no arrival at [get_full_name $pin]"
}

set latest [tcl::mathfunc::max {*}[lmap pin $all_sinks {arrival $pin}]]
set floor [expr {$latest - $clock_skew_repair}]
puts $summary "\nclk_root at SS: latest sink at [format %.1f $latest] ps, registers before [format %.1f $floor] ps get a delay cell"

# delay cells
# Each early register takes one delay cell beside its clock pin, fed from
# its leaf.
global_route -start_incremental
set count 0
set moving [dict create]
set touched {}
foreach entry $leaf_sinks {
  lassign $entry pin iterm
  set time [arrival $pin]
  if {$time >= $floor} continue
  set register [$iterm getInst]
  set leaf_net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_buffer] clkbuf_skew_eco_$count]
  set net [odb::dbNet_create $block clknet_skew_eco_$count]
  $net setSigType CLOCK
  set box [$register getBBox]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $leaf_net
  [$cell findITerm Y] connect $net
  dict set moving [$cell getName] 1
  lappend touched $leaf_net $net
  puts $summary "  [get_full_name $pin]: [format %.1f $time] ps, delay cell [$cell getName]"
  incr count
}
puts $summary "$count delay cells"

# setup on the routes
# A shift round's hold buffers on a path that functional mode shares are not
# held against functional setup. With routed_setup_sizing set and a path
# that misses functional setup, the cells of paths under
# routed_setup_margin are resized, with no buffer added or taken out, and
# the resized cells move in legalisation like the delay cells.
set resized 0
if {$routed_setup_sizing} {
  set before_masters [dict create]
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $routed_setup_margin -sequence {size vt_swap} -skip_buffer_removal
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      dict set moving $name 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
      puts $summary "  $name: [dict get $before_masters $name] -> [[$inst getMaster] getName]"
      incr resized
    }
  }
  puts $summary "$resized cells resized for setup"
}

# slew on the routes
# Each cell whose output is over its slew limit on the extracted wires steps
# up, a hold cell to a BUFx2 and a buffer to the next drive, until no pin is
# over; the resized cells move in legalisation like the delay cells. No
# slew repair runs after the hold rounds, and the functional ones may add
# the kit's HB cells, which are weak drivers: sign-off's electrical check of
# layout Y7 found three HB1xp67 in a chain at 366 to 404 ps at SS, over the
# 320 ps limit.
set slew_steps {
  HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
  BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set stepped 0
for {set round 0} {$round < 4} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    if {![regexp {^(.*)/[^/]+$} $pin -> name]} {
      error "clock eco: no instance in the pin name $pin"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock eco: slew over its limit at $pin, which is no instance's pin"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $slew_steps $master]} {
      error "clock eco: slew over its limit at $pin, a $master, which has no larger step"
    }
    set next [dict get $slew_steps $master]
    if {![replace_cell $name $next]} {
      error "clock eco: $name could not become a $next"
    }
    puts $summary "  $pin over its slew limit: $master -> $next"
    dict set moving $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
    incr stepped
  }
}
if {[llength [slew_violators]]} {
  error "clock eco: pins still over their slew limit: [slew_violators]"
}
puts $summary "$stepped cells stepped up for slew"

# The new cells move in legalisation alone, and the touched nets are routed
# again.
if {$count || $resized || $stepped} {
  set locked {}
  foreach inst [$block getInsts] {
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
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/${stage}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
    -verbose 1
  if {[file size $reports_dir/${stage}_drc.rpt] > 0} {
    error "clock eco: router violations left, see $reports_dir/${stage}_drc.rpt"
  }
}
set antennas [check_antennas -report_file $reports_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
  error "clock eco: $antennas antenna violations, see $reports_dir/${stage}_antennas.rpt"
}
save_stage $stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/$stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results_dir/$stage.spef
}
puts $summary "\nfunc mode on extracted wires, after the skew repair"
puts $summary [slack_summary]

set faults [routed_hold_faults $summary $reports_dir/${stage}_congestion.rpt]
close $summary
report_design_area >> $report
if {[llength $faults]} {
  error "clock eco: [join $faults {; }]"
}
