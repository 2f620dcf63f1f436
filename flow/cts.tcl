# Vicosa-CBR clock trees

source flow/corners.tcl
open_stage 3_4_scan_chains
set block [ord::get_db_block]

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
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
    lappend macro_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# Trees are built on the register clock nets behind the scan muxes, so the
# divider registers stay on the port net, next to the pin. Skew is bounded,
# because the builder would otherwise spend it on the data paths. The slew
# aim of 70 ps at SS keeps the register clock pins near 50 ps at typical.
set_max_transition -clock_path 70 [all_clocks]
set tree_nets [lsearch -all -inline -not -exact [dict keys $clock_nets] [$divider_net getName]]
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

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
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

detailed_placement
check_placement
estimate_parasitics -placement

set report $reports_dir/4_1_cts.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
save_stage 4_1_cts
