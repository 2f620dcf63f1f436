# Vicosa-CBR scan chains, stitched by location after global placement

source flow/common.tcl
read_db $results_dir/3_1_place.odb
read_constraints
source $platform_dir/setRC.tcl

set_layout_rules

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set stripe_height [expr {20 * [$block getDbUnitsPerMicron] * $row_height}]

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clock net of a register named by the cell that drives it
proc clock_label {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# A clock gate's output belongs to the tree of its clock input: the chains
# group flops by tree, and a lockup latch goes only where a chain passes
# from one tree to the next.
proc tree_net {net} {
  while 1 {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return $net
    }
    set net [pin_net $gate CLK]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# With scan_column_masters set, the core is cut into columns at the centres
# of the macros of those masters, and the walk goes column by column
# (upwards and downwards by turns), so that a chain crosses such a macro once
# for each column that it leaves rather than once in each stripe.
set column_edges {}
if {[llength $scan_column_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_column_masters} {
      lappend column_edges [lindex [centre $inst] 0]
    }
  }
  if {![llength $column_edges]} {
    error "scan: no macro of the masters $scan_column_masters"
  }
  set column_edges [lsort -integer $column_edges]
}

# the place of a point along the walk: a rank and a key within the rank
proc walk_place {x y} {
  set stripe [expr {int($y / $::stripe_height)}]
  if {![llength $::column_edges]} {
    return [list $stripe [expr {$stripe % 2 ? -$x : $x}]]
  }
  set column 0
  foreach edge $::column_edges {
    if {$x >= $edge} {
      incr column
    }
  }
  set step [expr {$column % 2 ? 999 - $stripe : $stripe}]
  return [list [expr {1000 * $column + $step}] [expr {$step % 2 ? -$x : $x}]]
}

# scan flops by clock tree
# Each tree is walked as a serpentine of horizontal stripes, 20 rows high.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [[tree_net [pin_net $inst CLK]] getName]
  lassign [centre $inst] x y
  lassign [walk_place $x $y] stripe key
  dict lappend flops $clock [list $stripe $key $inst]
}

set clock_order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}
}}} [dict keys $flops]]

# A synchronizer's second stage follows its first stage in the chain, so the
# first stage drives nothing but its own partner and never ends a chain.
set partner [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*/u_sync_[^/]+)/meta(.*)$} $name -> prefix suffix]} {
    set second [$block findInst $prefix/q$suffix]
    if {$second eq "NULL"} {
      error "scan: no second stage for $name"
    }
    dict set partner $name $second
  }
}
set followers [lmap second [dict values $partner] {$second getName}]

# Behind a clock gate a flop is clocked later than the ungated flops of its
# tree, and a chain that passed from an ungated flop into a gated one took a
# hold buffer at the scan input (about 7,000 of them in the first trial).
# So each tree's gated flops come first, gate by gate in serpentine order of
# the gates' centres, and its ungated flops after them.
proc serpentine {entries} {
  return [lsort -integer -index 0 [lsort -real -index 1 $entries]]
}

proc tree_order {entries} {
  set ungated {}
  set groups [dict create]
  foreach entry $entries {
    set net [pin_net [lindex $entry 2] CLK]
    if {[tree_net $net] eq $net} {
      lappend ungated $entry
    } else {
      dict lappend groups [$net getName] $entry
    }
  }
  if {![dict size $groups]} {
    return [serpentine $entries]
  }
  set centres {}
  dict for {net members} $groups {
    set ys [lmap entry $members {lindex [centre [lindex $entry 2]] 1}]
    set xs [lmap entry $members {lindex [centre [lindex $entry 2]] 0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend centres [list {*}[walk_place $x $y] $net]
  }
  set ordered {}
  foreach centre [serpentine $centres] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $centre 2]]]
  }
  return [concat $ordered [serpentine $ungated]]
}

set order {}
foreach clock $clock_order {
  foreach entry [tree_order [dict get $flops $clock]] {
    set inst [lindex $entry 2]
    set name [$inst getName]
    if {$name in $followers} continue
    lappend order $inst
    if {[dict exists $partner $name]} {
      lappend order [dict get $partner $name]
    }
  }
}

# chain cuts
set total [llength $order]
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($total * $chain) / $chain_count}]
  if {[dict exists $partner [[lindex $order [expr {$cut - 1}]] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $total

# stitching
set lockups 0
set report [open $reports_dir/3_4_scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups clocks]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  set chain_clocks {}

  foreach inst $members {
    set clock_net [pin_net $inst CLK]
    set si [$inst findITerm SI]
    $si disconnect

    # lockup latch, transparent while the launching clock is low
    if {$previous_clock ne "" && [tree_net $previous_clock] ne [tree_net $clock_net]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous_inst] x0 y0
      lassign [centre $inst] x1 y1
      place_at $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      set previous_net $latch_net
      incr lockups
      incr chain_lockups
    }

    $si connect $previous_net
    set previous_net [pin_net $inst QN]
    set previous_clock $clock_net
    set previous_inst $inst
    set label [clock_label [tree_net $clock_net]]
    if {$label ni $chain_clocks} {
      lappend chain_clocks $label
    }
  }

  # The scan_out port buffer was tied low in synthesis; it now takes the
  # last flop of the chain.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne [$port_buffer_master getName]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous_net
  puts $report [format "%-6d %7d %8d  %s" $chain [llength $members] $chain_lockups [join $chain_clocks " "]]
}
puts $report "lockup latches: $lockups"

# Each synchronizer's first stage must hand its scan data to its own second
# stage and to nothing else of a chain: no other scan input, lockup latch or
# scan output.
proc check_synchronizers {partner} {
  set faults {}
  dict for {name second} $partner {
    set first [$::block findInst $name]
    set successors {}
    foreach iterm [[pin_net $first QN] getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
        lappend successors [$inst getName]
      } elseif {[$inst findITerm Y] ne "NULL" && [[[$inst findITerm Y] getNet] getBTerms] ne ""} {
        lappend successors [$inst getName]
      }
    }
    if {$successors ne [list [$second getName]]} {
      lappend faults "$name hands scan data to {$successors}"
    }
  }
  if {[llength $faults]} {
    error "scan: synchronizer first stages out of place:\n[join $faults \n]"
  }
}
check_synchronizers $partner
puts $report "synchronizers: [dict size $partner] first stages, each followed by its second stage"

# The tie cell that held the scan outputs low now drives nothing.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [pin_net $inst L]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# scan_en buffer tree
# Timing-driven placement already buffers scan_en, with inverter pairs, as it
# does any net of this fanout. We walk that tree from the port and stop if it
# is missing, leaves a scan flop off it or drives over enable_fanout loads.
set enable_fanout 48
set dbu [$block getDbUnitsPerMicron]

# The clock gates' test enables join the flops on that tree, and a net that
# they take over enable_fanout gets a buffer for the loads east of its
# middle.
set split 0
set todo [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm Y] ne "NULL" && [[$iterm getMTerm] getName] ne "SE"} {
      lappend todo [[$inst findITerm Y] getNet]
    }
    lappend loads [list [lindex [centre $inst] 0] [lindex [centre $inst] 1] "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] <= $enable_fanout} continue
  set east [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $east {lindex $load 0}]] / [llength $east] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $east {lindex $load 1}]] / [llength $east] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [lmap load $east {lindex $load 2}]] \
    -location [list $x $y] -buffer_name scan_enable_split -net_name scan_enable_split
  incr split
}
if {$split} {
  detailed_placement
}

set level_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set depth 0
set tree_cells 0
set widest 0
set reached 0
set gates_reached 0
while {[llength $level_nets]} {
  set next {}
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[$inst getMaster] getName]]} {
        incr gates_reached
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      } elseif {[[$inst getMaster] getName] ne "" && [$inst findITerm Y] ne "NULL"} {
        incr tree_cells
        lappend next [[$inst findITerm Y] getNet]
      } else {
        error "scan: scan_en reaches [$inst getName] ([[$iterm getMTerm] getName])"
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level_nets $next
  if {[llength $next]} {
    incr depth
  }
}
set scan_flops [llength $order]
set gates [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] ICG*]]
if {$reached != $scan_flops || $gates_reached != $gates || $widest > $enable_fanout} {
  error "scan: scan_en tree reaches $reached of $scan_flops scan flops and $gates_reached of $gates clock gates,\
    widest fanout $widest"
}
set line "scan_en tree: $tree_cells cells in $depth levels, widest fanout $widest, $reached scan flops"
if {$gates} {
  append line ", $gates clock gates"
}
puts $report $line
close $report

global_connect

# incremental placement
global_placement -incremental -timing_driven -density 0.60
detailed_placement
check_placement

read_constraints
save_stage 3_4_scan_chains
