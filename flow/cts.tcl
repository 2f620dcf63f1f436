# Vicosa-CBR clock trees

source flow/corners.tcl
open_stage 3_4_scan_chains
set block [ord::get_db_block]

# spare cells
if {[llength $spare_cluster]} {
  source flow/spares.tcl
}

# port buffers
# Sign-off wants a buffer at every input that switches. Placement leaves some
# inputs on logic gates, and the ports under case analysis (scan_en,
# scan_mode) on many loads. An input gets a buffer at its pin unless it
# drives exactly one buffer, inverter or register. The scan input of a flop
# counts as logic at sign-off, so with scan_input_buffers a port that meets
# its chain's first flop there gets a buffer too. The other clock ports each
# meet one clock mux and are left to the trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
set port_buffer_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![llength [$net getITerms]]} continue
  set masters [lmap iterm [$net getITerms] {[$iterm getInst] getMaster}]
  if {[$bterm getName] in $clock_ports} continue
  if {[llength $masters] == 1} {
    set master [lindex $masters 0]
    set pin [[[lindex [$net getITerms] 0] getMTerm] getName]
    if {([$master isSequential] && ($pin ne "SI" || !$scan_input_buffers))
        || [regexp {^(BUF|INV)} [$master getName]]} continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
                -buffer_name port_buffer -net_name port_net]
  lappend port_buffer_names [get_full_name $buffer]
  incr port_buffers
}
puts "port buffers: $port_buffers"

# clk_root port buffer
# clk_root meets its scan mux and the divider registers. One buffer at the
# pin drives all of them, so the divider has a tree stage of its own and the
# divided clocks keep their offset to clk_root.
set clk_root_pin [[$block findBTerm clk_root] getBBox]
set clk_root_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net clk_root \
  -location [list [expr {([$clk_root_pin xMin] + [$clk_root_pin xMax]) / (2.0 * $dbu)}] \
                  [expr {([$clk_root_pin yMin] + [$clk_root_pin yMax]) / (2.0 * $dbu)}]] \
  -buffer_name clkbuf_port -net_name clknet_port]
set clk_root_buffer [$block findInst [get_full_name $clk_root_buffer]]
set divider_net [[$clk_root_buffer findITerm Y] getNet]
$divider_net setSigType CLOCK
lappend port_buffer_names [$clk_root_buffer getName]

# clock root cells (flow/settings.tcl, clock_root_at_pin)
if {$clock_root_at_pin} {
  lassign [[$block findInst u_clock_reset/u_mux_root/u_cell] getLocation] mux_x mux_y
  lassign [$clk_root_buffer getLocation] pin_x pin_y
  set sum_y 0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm ne "NULL"} {
      set sum_y [expr {$sum_y + [lindex [[$iterm getInst] getLocation] 1]}]
      incr count
    }
  }
  set to_x $pin_x
  set to_y [expr {int(($pin_y + $sum_y / $count) / 2)}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_clock_reset/* $name] || [string match u_clock_reset/u_mux_h/* $name]} continue
    lassign [$inst getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) > 6 * $dbu} continue
    $inst setLocation [expr {$x - $mux_x + $to_x}] [expr {$y - $mux_y + $to_y}]
    incr moved
  }
  puts [format "clock root cells: %d moved by %.1f um, %.1f um" $moved \
    [expr {($to_x - $mux_x) / double($dbu)}] [expr {($to_y - $mux_y) / double($dbu)}]]
}
detailed_placement

# Repair would otherwise take the port buffers out again where they cost
# setup time, so they are kept as placed.
if {[llength $port_buffer_names]} {
  set_dont_touch [get_cells $port_buffer_names]
}

# SLVT at the clock roots
# Every register clock passes the port buffer and a scan mux, and the
# divided ones the divider register and its buffer too. Those cells are
# swapped to their SLVT twins, which takes about 25 ps off every tree and
# 15 ps more off the divided ones, so clk_root stays under its insertion
# limit with the port buffer in front. The scan clock's delay line matches
# the divider in shift, so it is swapped with it.
set root_cells [concat [list $clk_root_buffer] \
  [lmap name {u_clock_reset/u_mux_root/u_cell u_clock_reset/u_mux_d2/u_cell u_clock_reset/u_mux_d4/u_cell
              u_clock_reset/u_mux_h/u_cell u_clock_reset/u_buffer_d2/u_cell u_clock_reset/u_buffer_d4/u_cell
              u_clock_reset/clk_d2_q$_DFF_P_ u_clock_reset/clk_d4_q$_DFF_P_} {$block findInst $name}] \
  [lmap cell [get_cells u_clock_reset/u_scan_delay/*] {$block findInst [get_full_name $cell]}]]
set db [ord::get_db]
foreach inst $root_cells {
  if {$inst eq "NULL"} {
    error "cts: a clock root cell is missing"
  }
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "cts: no SLVT twin $twin"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

keep_clock_cells
estimate_parasitics -placement

# clock nets of the registers
set clock_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}

# SRAM clock pins
# The tree builder would put the eleven macros on a tree of their own and
# clock them well ahead of their registers. We take their clock pins off
# before the build. Afterwards each gets a leaf buffer of its own, a copy of
# the leaf driver nearest to it on the same parent net, so that it sits at
# register latency without the long wire of a leaf that serves registers too.
# A gated macro keeps its gate, which stands in for that leaf buffer.
proc gate_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set macro_pins {}
set gated_macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
    if {[gate_driven $net]} {
      lappend gated_macro_nets [$net getName]
      continue
    }
    lappend macro_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"
if {[llength $gated_macro_nets]} {
  puts "gated macro clock pins: [llength $gated_macro_nets]"
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gates
# The builder reaches a gate's clock pin early by its guess of the depth
# below it, and guesses badly: with the gates on their trees, clk_root's
# registers came out 100 ps later with 388 ps of slew at one. Hung after
# the build on the leaves' input nets, the gates overloaded the few
# branches above the gated arrays (189 loads on one). So each gate steps
# aside for the build: its registers go onto the tree net that it hangs
# from, and the builder places its leaves among them. Afterwards each gate
# takes its registers back and hangs on the input net of the leaf that
# clocked most of them, one leaf delay ahead, beside that leaf, so that the
# branch takes no long wire to it. A gate with more than
# gate_tree_sinks registers is copied, one copy for each cluster of them,
# since a gate that drove leaf buffers over a whole array clocked them up
# to 228 ps after its clock pin. A gate that clocks an SRAM stands at the
# macro's clock pin, gate_macro_offset out from the pin edge, since its
# three inputs at the pin crowded that edge's gcells one track over on
# layouts B and D, and 5 um out still did on two later builds; it hangs on
# the input net of the leaf nearest to it.
# Hung one level higher, the stores' clocks came 98 ps ahead of their
# writers'.
proc clusters {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

set gates {}
set gated_nets {}
set gate_roots [dict create]
set gate_sinks [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  set clock_input [$inst findITerm CLK]
  set root_net [$clock_input getNet]
  dict set gate_roots [$inst getName] [$root_net getName]
  $clock_input disconnect
  set gated_net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated_net getName]
  set loads [lsearch -all -inline -not [lmap iterm [$gated_net getITerms] {
    expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    lassign [centre_of [[lindex $loads 0] getBBox]] x y
    lassign [centre_of [[[lindex $loads 0] getInst] getBBox]] macro_x
    set offset [expr {int($gate_macro_offset * $dbu) * ($x < $macro_x ? -1 : 1)}]
    $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    continue
  }
  set sinks {}
  foreach iterm $loads {
    lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $root_net
  }
  dict set gate_sinks [$inst getName] $sinks
}
if {[llength $gates]} {
  detailed_placement
  puts "clock gates: [llength $gates], [dict size $gate_sinks] of them with their registers on the trees for the build"
}

# Trees are built on the register clock nets behind the scan muxes, so the
# divider registers stay on the port net, next to the pin. Skew is bounded,
# because the builder would otherwise spend it on the data paths. The slew
# aim of 70 ps at SS keeps the register clock pins near 50 ps at typical.
set_max_transition -clock_path 70 [all_clocks]
set tree_nets [lsearch -all -inline -not -exact [dict keys $clock_nets] [$divider_net getName]]
foreach name [lsort -unique [concat $gated_macro_nets $gated_nets]] {
  set tree_nets [lsearch -all -inline -not -exact $tree_nets $name]
}
puts "tree nets: $tree_nets"
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L \
  -max_skew 40
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# register and macro clock pins behind a gate's output, through the tree
# that the builder put there
proc gated_sinks {output} {
  set sinks {}
  set todo [list [$output getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm Y] ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# leaf drivers of a tree: buffers that drive register clock pins
proc leaf_drivers {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [$output getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves [driver_of $current]
    }
  }
  return $leaves
}

set leaves_of [dict create]
set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry iterm net
  set name [$net getName]
  if {![dict exists $leaves_of $name]} {
    dict set leaves_of $name [leaf_drivers $net]
  }
  lassign [centre_of [$iterm getBBox]] x y
  set best ""
  foreach leaf [dict get $leaves_of $name] {
    lassign [centre_of [$leaf getBBox]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_buffers]
  set buffer_net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s/%s: own copy of %s, %.1f um away" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr macro_buffers
}
detailed_placement
estimate_parasitics -placement

# gates back on their registers
set gate_copies 0
set gate_clones {}
set copy_roots [dict create]
foreach gate $gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  if {![dict exists $gate_sinks $name]} continue
  set leaves [dict create]
  set loads {}
  foreach sink [dict get $gate_sinks $name] {
    lassign $sink inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set leaf [driver_of [$iterm getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      dict incr leaves [$leaf getName]
    }
    $iterm disconnect
    $iterm connect $gated_net
    lassign [centre_of [[$iterm getInst] getBBox]] x y
    lappend loads [list "$inst_name/$pin" $x $y [expr {$leaf eq "" ? "" : [$leaf getName]}]]
  }
  if {![dict size $leaves]} {
    error "cts: no leaf buffer clocked the registers of $name"
  }
  set groups [clusters $loads $gate_tree_sinks]
  if {[llength $groups] > 1} {
    set leaves [dict create]
    foreach load [lindex $groups 0] {
      dict incr leaves [lindex $load 3]
    }
  }
  set leaf [$block findInst [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
  $gate setLocation {*}[$leaf getLocation]

  # A larger group is cut into clusters, and every cluster but the first
  # gets a copy of the gate with the same enables, on the input net of the
  # leaf that clocked most of its registers.
  foreach cluster [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
    dict set copy_roots clock_gate_copy_$gate_copies [dict get $gate_roots $name]
    set clone_net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_gclk]
    $clone_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    set cluster_leaves [dict create]
    foreach load $cluster {
      set iterm [$block findITerm [lindex $load 0]]
      dict incr cluster_leaves [lindex $load 3]
      $iterm disconnect
      $iterm connect $clone_net
    }
    set cluster_leaf [$block findInst [lindex [lsort -integer -decreasing -stride 2 -index 1 $cluster_leaves] 0]]
    [$clone findITerm CLK] connect [[$cluster_leaf findITerm A] getNet]
    $clone setLocation {*}[$cluster_leaf getLocation]
    $clone setPlacementStatus PLACED
    lappend gate_clones $clone
    incr gate_copies
  }
}
set gates [concat $gates $gate_clones]

# Leaf buffers that clocked only gated registers now drive nothing.
set idle_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr idle_leaves
  }
}

# gated macros, on the input net of the leaf nearest to each
set leaves_of_root [dict create]
foreach gate $gates {
  if {![dict exists $gate_roots [$gate getName]] || [dict exists $gate_sinks [$gate getName]]} continue
  set root [dict get $gate_roots [$gate getName]]
  if {![dict exists $leaves_of_root $root]} {
    dict set leaves_of_root $root [leaf_drivers [$block findNet $root]]
  }
  lassign [centre_of [$gate getBBox]] x y
  set best ""
  foreach leaf [dict get $leaves_of_root $root] {
    lassign [centre_of [$leaf getBBox]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer on $root for [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
}

# gate sizes
# Each gate takes the drive of its load: four for a macro,
# else by the registers that it drives.
set gate_sizes {}
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set macro [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]}]
  if {$macro || [llength $loads] > $gate_fanout_x3} {
    set drive 4
  } elseif {[llength $loads] > $gate_fanout_x2} {
    set drive 3
  } else {
    set drive 2
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_L]
  dict incr gate_sizes ICGx${drive}[expr {$macro ? " (macro)" : ""}]
}
if {[llength $gates]} {
  puts "clock gates: $gate_sizes, $gate_copies of them copies, $idle_leaves idle leaves taken out"
  detailed_placement
  estimate_parasitics -placement
}

# The gates' clock pins (about 2 fF each) and wires came to about 30 on
# each branch above the leaves, which the builder had sized without them,
# and layout A's ungated registers came out 60 ps later than release 3.0's.
# So the gates of a branch move to copies of that branch's driver, BUFx24
# at the centre of the gates they drive: one on the driver's own input net,
# which gives a gate the branch's arrival, and one a level higher, which
# gives it the arrival one level earlier. Which one a gate takes is settled
# in rounds on measured arrivals below, since a one-shot guess from each
# gate's lead put gated groups on both sides of the ungated registers
# (layouts D and E, 258 to 424 ps against 278 to 324).
proc clock_arrival {iterm} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 \
    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_of {values} {
  set values [lsearch -all -inline -not $values {}]
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}]
}

# Tree aims: the middle of each root net's register arrivals, gated
# registers left out, between the 1st and the 99th percentile. Skew is
# judged from the earliest to the latest sink, so the gated groups aim at
# the middle of the ungated spread rather than at its mean.
proc tree_aims {roots} {
  set aims [dict create]
  foreach root $roots {
    set times {}
    foreach leaf [leaf_drivers [$::block findNet $root]] {
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend times [clock_arrival $iterm]
        }
      }
    }
    set times [lsort -real [lsearch -all -inline -not $times {}]]
    set last [expr {[llength $times] - 1}]
    set low [lindex $times [expr {int(0.01 * $last)}]]
    set high [lindex $times [expr {int(0.99 * $last)}]]
    dict set aims $root [expr {($low + $high) / 2.0}]
  }
  return $aims
}

# the copy of a branch's driver for one level, made on first use
proc feed_net {branch level {gate ""}} {
  global feeds gate_feeds gate_feed_buffer gate_delay_buffer block
  set key [expr {[string match *+* $level] ? "$branch,$level,$gate" : "$branch,$level"}]
  if {[dict exists $feeds $key]} {
    return [dict get $feeds $key]
  }
  # A level with delay cells: one more cell after the level below it. Each
  # gate has delay cells of its own, since a cell shared by the gates of a
  # branch took their clock pins and slowed with each gate that joined it.
  if {[regexp {^(\w+)\+(\d+)$} $level -> base count]} {
    set source [feed_net $branch [expr {$count == 1 ? $base : "$base+[expr {$count - 1}]"}] $gate]
    if {$source eq ""} {
      return ""
    }
    set driver [driver_of $source]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_buffer] clkbuf_gate_delay_$gate_feeds]
    set net [odb::dbNet_create $block clknet_gate_delay_$gate_feeds]
  } else {
    set driver [driver_of [$block findNet $branch]]
    set source [[$driver findITerm A] getNet]
    if {$level eq "upper"} {
      set above [driver_of $source]
      if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
        return ""
      }
      set source [[$above findITerm A] getNet]
    }
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $gate_feed_buffer] clkbuf_gate_feed_$gate_feeds]
    set net [odb::dbNet_create $block clknet_gate_feed_$gate_feeds]
  }
  $net setSigType CLOCK
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $net
  $feed setLocation {*}[$driver getLocation]
  $feed setPlacementStatus PLACED
  dict set feeds $key $net
  incr gate_feeds
  return $net
}

# feeds to the centre of the gates they drive
proc centre_feeds {} {
  global feeds block
  dict for {key net} $feeds {
    set xs {}
    set ys {}
    set feed ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [$iterm getInst]
        continue
      }
      lassign [centre_of [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$feed ne "" && [llength $xs]} {
      $feed setLocation [expr {int([mean_of $xs])}] [expr {int([mean_of $ys])}]
    }
  }
}

if {[llength $gates]} {
  set feeds [dict create]
  set gate_feeds 0
  set gate_branch [dict create]
  set gate_level [dict create]
  set gate_root [dict create]
  foreach gate $gates {
    set name [$gate getName]
    set net [[$gate findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict set gate_branch $name [$net getName]
    dict set gate_level $name branch
    dict set gate_root $name [expr {[dict exists $gate_roots $name] ? [dict get $gate_roots $name] : [dict get $copy_roots $name]}]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [feed_net [$net getName] branch]
  }
  centre_feeds
  detailed_placement

  # Rounds of balance. Each gate's registers (or macro) come its lead after
  # its clock pin, so on any level they would come at that level's arrival
  # plus the lead. The levels are the branch's copy and the upper copy, each
  # with up to gate_delay_cells delay cells after it. A gate goes to the
  # level that brings its sinks nearest its tree's aim,
  # when they are more than gate_late_max from that mean and the new level
  # is nearer by gate_move_gain. A level not yet built is guessed from the
  # driver that its copy would copy, gate_delay_step for each delay cell.
  # All arrivals of a round are read before any gate moves, since each move
  # makes the timer update the whole design again. Toggling each gate
  # between two levels on its own lateness left about 150 gates of the last
  # round on the wrong level (groups from 244 to 372 ps at this stage,
  # ungated registers from 295 to 355), and with the two levels alone the
  # step between them (60 to 80 ps) left groups up to 53 ps from the mean
  # and the SRAMs of bank 3 at 384 ps. An SRAM's gate takes no delay cell:
  # with them, and the gate 5 um off the pin edge, the top of bank 1's pin
  # edge came one track over at global route (7 on 6).
  proc level_arrival {branch level gate} {
    global feeds block gate_delay_step
    set key [expr {[string match *+* $level] ? "$branch,$level,$gate" : "$branch,$level"}]
    if {[dict exists $feeds $key]} {
      return [clock_arrival [[driver_of [dict get $feeds $key]] findITerm Y]]
    }
    if {[regexp {^(\w+)\+(\d+)$} $level -> base count]} {
      set below [level_arrival $branch [expr {$count == 1 ? $base : "$base+[expr {$count - 1}]"}] $gate]
      return [expr {$below eq "" ? "" : $below + $gate_delay_step}]
    }
    set feed [driver_of [$block findNet $branch]]
    if {$level eq "upper"} {
      set feed [driver_of [[$feed findITerm A] getNet]]
      if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} {
        return ""
      }
    }
    return [clock_arrival [$feed findITerm Y]]
  }
  set levels {}
  foreach base {upper branch} {
    lappend levels $base
    for {set count 1} {$count <= $gate_delay_cells} {incr count} {
      lappend levels $base+$count
    }
  }
  set roots [lsort -unique [dict values $gate_root]]
  set best_worst ""
  for {set round 1} {$round <= $gate_balance_rounds + 1} {incr round} {
    estimate_parasitics -placement
    set aims [tree_aims $roots]
    set moves {}
    set worst 0.0
    foreach gate $gates {
      set name [$gate getName]
      if {![dict exists $gate_branch $name]} continue
      set sinks [gated_sinks [$gate findITerm GCLK]]
      set aim [dict get $aims [dict get $gate_root $name]]
      set clock [clock_arrival [$gate findITerm CLK]]
      set lead [expr {[mean_of [lmap iterm $sinks {clock_arrival $iterm}]] - $clock}]
      set late [expr {$clock + $lead - $aim}]
      set worst [expr {max($worst, abs($late))}]
      if {abs($late) <= $gate_late_max || $round > $gate_balance_rounds} continue
      set best ""
      set best_late $late
      set macro [[[[lindex $sinks 0] getInst] getMaster] isBlock]
      foreach level $levels {
        if {$level eq [dict get $gate_level $name] || ($macro && [string match *+* $level])} continue
        set other_clock [level_arrival [dict get $gate_branch $name] $level $name]
        if {$other_clock eq ""} continue
        set other_late [expr {$other_clock + $lead - $aim}]
        if {abs($other_late) < abs($best_late)} {
          set best $level
          set best_late $other_late
        }
      }
      if {$best ne "" && abs($late) - abs($best_late) > $gate_move_gain} {
        lappend moves [list $gate $best]
      }
    }
    if {$best_worst eq "" || $worst < $best_worst} {
      set best_worst $worst
      set best_round [expr {$round - 1}]
      set best_levels $gate_level
    }
    if {$round > $gate_balance_rounds} {
      puts [format "gate balance, after %d rounds: worst %.1f ps from the aim" $gate_balance_rounds $worst]
      break
    }
    set moved 0
    foreach move $moves {
      lassign $move gate level
      set net [feed_net [dict get $gate_branch [$gate getName]] $level [$gate getName]]
      if {$net eq ""} continue
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      dict set gate_level [$gate getName] $level
      incr moved
    }
    centre_feeds
    detailed_placement
    puts [format "gate balance, round %d: worst %.1f ps from the aim, %d gates moved" $round $worst $moved]
    if {!$moved} break
  }

  # The rounds need not improve on each other, so the gates go back to the
  # levels that measured best.
  if {$worst > $best_worst} {
    foreach name [dict keys $best_levels] {
      set level [dict get $best_levels $name]
      if {$level eq [dict get $gate_level $name]} continue
      set gate [$block findInst $name]
      set net [feed_net [dict get $gate_branch $name] $level $name]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
      dict set gate_level $name $level
    }
    centre_feeds
    detailed_placement
    puts [format "gate balance: back to the levels after round %d, worst %.1f ps from the aim" $best_round $best_worst]
  }

  # copies and delay cells that were left with no load go
  set removed 1
  while {$removed} {
    set removed 0
    foreach key [dict keys $feeds] {
      set net [dict get $feeds $key]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      odb::dbInst_destroy [driver_of $net]
      odb::dbNet_destroy $net
      dict unset feeds $key
      incr removed
    }
  }
  set delay_cells [llength [lsearch -all [dict keys $feeds] *,*+*]]
  puts "clock gates on [expr {[dict size $feeds] - $delay_cells}] branch copies and $delay_cells delay cells"
}


# tree balance
# The crossings between clk_root and the divided clocks are one-period paths,
# so each divided tree must meet the clk_root tree at its registers. The
# divided clocks reach their muxes about 120 ps after clk_root does, through
# the divider register and its buffer. We delay the root of a tree by
# buffers after its mux (the mux itself is kept as written): clk_root until
# its mean register arrival at SS comes within balance_window of the later
# divided tree, then clk_d4 or clk_d2 until it comes within that window of
# clk_root. A buffer that takes a tree's latest register past its insertion
# limit, less a guard for routing, is taken out again, and the tree is left
# there.
set balance_window 35.0
set balance_guard 10.0
set balance_buffer BUFx12_ASAP7_75t_L
set tree_muxes {
  clk_root u_clock_reset/u_mux_root/u_cell
  clk_d2   u_clock_reset/u_mux_d2/u_cell
  clk_d4   u_clock_reset/u_mux_d4/u_cell
}
set insertion_limit {clk_root 350 clk_d2 420 clk_d4 420}

proc tree_arrival {clock} {
  set total 0.0
  set latest 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
      set time [expr {($early + $late) / 2.0}]
      set total [expr {$total + $time}]
      set latest [expr {max($latest, $time)}]
      incr count
    }
  }
  return [list [expr {$count ? $total / $count : 0.0}] $latest]
}

proc take_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set means [dict create]
foreach clock [dict keys $tree_muxes] {
  dict set means $clock [lindex [tree_arrival $clock] 0]
}
puts "mean arrival at SS before balance: $means"

proc lengthen {clock aim} {
  global block dbu means tree_muxes insertion_limit balance_guard balance_buffer
  set added 0
  while {[dict get $means $clock] < $aim} {
    set driver [$block findInst [dict get $tree_muxes $clock]]
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    lassign [centre_of [$driver getBBox]] x y
    set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_balance_${clock} -net_name clknet_balance_${clock}]
    estimate_parasitics -placement
    lassign [tree_arrival $clock] mean latest
    if {$latest > [dict get $insertion_limit $clock] - $balance_guard} {
      take_out [$block findInst [get_full_name $buffer]]
      estimate_parasitics -placement
      return "$clock +$added, held at its limit"
    }
    dict set means $clock $mean
    incr added
  }
  return "$clock +$added"
}

set balance_report {}
set divided_latest [expr {max([dict get $means clk_d2], [dict get $means clk_d4])}]
lappend balance_report [lengthen clk_root [expr {$divided_latest - $balance_window}]]
foreach clock {clk_d2 clk_d4} {
  lappend balance_report [lengthen $clock [expr {[dict get $means clk_root] - $balance_window}]]
}
puts "mean arrival at SS after balance: $means ([join $balance_report {, }])"

# scan clock into the hclk mux
# In shift every tree runs on scan_clk, and hclk's few registers, on a
# short tree, took the edge about 120 ps ahead of clk_root's, which cost
# hold buffers on every shift path between them. With hclk_scan_balance set,
# delay cells go between scan_clk and the hclk mux's scan input until the
# hclk tree's registers meet clk_root's in shift, as far as the depths of
# the two trees at SS tell.
proc pin_arrival {name} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $name]]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "cts: no arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

set scan_balance_report ""
if {$hclk_scan_balance} {
  set root_depth [expr {[lindex [tree_arrival clk_root] 0] - [pin_arrival u_clock_reset/u_mux_root/u_cell/Y]}]
  set hclk_depth [expr {[lindex [tree_arrival hclk] 0] - [pin_arrival u_clock_reset/u_mux_h/u_cell/Y]}]
  set aim [expr {[pin_arrival u_clock_reset/u_mux_root/u_cell/B1] + $root_depth - $hclk_depth}]
  set mux [$block findInst u_clock_reset/u_mux_h/u_cell]
  lassign [centre_of [$mux getBBox]] x y
  set delay_cells 0
  while {[pin_arrival u_clock_reset/u_mux_h/u_cell/B1] < $aim - $scan_balance_window} {
    if {$delay_cells >= $scan_balance_limit} {
      error "cts: the hclk scan input is still early after $delay_cells delay cells"
    }
    set input [$mux findITerm B1]
    set source [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $scan_balance_cell] clkbuf_scan_hclk_$delay_cells]
    set net [odb::dbNet_create $block clknet_scan_hclk_$delay_cells]
    $net setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    $mux setDoNotTouch 0
    $input disconnect
    $input connect $net
    $mux setDoNotTouch 1
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    global_connect
    detailed_placement
    estimate_parasitics -placement
    incr delay_cells
  }
  set scan_balance_report [format "hclk scan input: %d delay cells, %.1f ps at SS against an aim of %.1f\
    (tree depths clk_root %.1f, hclk %.1f)" $delay_cells [pin_arrival u_clock_reset/u_mux_h/u_cell/B1] \
    $aim $root_depth $hclk_depth]
  puts $scan_balance_report
}

detailed_placement
check_placement
estimate_parasitics -placement

set report $reports_dir/4_1_cts.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# The gates are kept from here on, as the other clock cells are. The tree
# balance above inserts buffers ahead of them and must be free to.
foreach gate $gates {
  $gate setDoNotTouch 1
}

# gate lead
# Each gate's clock pin against its registers' mean arrival at SS, the time
# that its enable loses against a register's D pin
if {[llength $gates] || $scan_balance_report ne ""} {
  set channel [open $report a]
  if {$scan_balance_report ne ""} {
    puts $channel "\n$scan_balance_report"
  }
  if {[llength $gates]} {
    puts $channel [format "\n%-60s %-18s %6s %10s %10s" "clock gate" cell sinks "clock (ps)" "lead (ps)"]
    foreach gate $gates {
      set name [$gate getName]
      set times {}
      foreach iterm [gated_sinks [$gate findITerm GCLK]] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $pin]]
        if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
          lappend times [expr {($early + $late) / 2.0}]
        }
      }
      set clock [pin_arrival $name/CLK]
      set lead [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] - $clock : 0.0}]
      puts $channel [format "%-60s %-18s %6d %10.1f %10.1f" [string map {\\ {}} $name] [[$gate getMaster] getName] \
                       [llength $times] $clock $lead]
    }
  }
  close $channel
}
save_stage 4_1_cts
