# Vicosa-CBR clock tree report against the tree targets, one mode a run

source flow/corners.tcl

# The crossing pairs go to a second file, for the neighbours. Parasitics are
# placement or global_routing estimates, or a SPEF file read at both corners.
set database $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)
set crossings_file [expr {[info exists ::env(CLOCK_CROSSINGS)] ? $::env(CLOCK_CROSSINGS)
                          : "[file rootname $report_file]_crossings.txt"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "placement"}]

# The graph is built ahead of the constraints, as open_stage does.
read_db $database
report_worst_slack -max -digits 1
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    foreach corner {ss ff} {
      read_spef -corner $corner $parasitics
    }
  }
}

# targets (ps)
# Insertion delay counts from the clk_root port, so it is judged in func
# alone. In shift the trees start at the scan_clk port on the west edge,
# and the figures are only reported.
set insertion_limit [expr {$mode eq "func" ? {clk_root 350 clk_d2 420 clk_d4 420} : {}}]
set tree_skew_limit 80
set crossing_skew_limit 80
set corners {ss ff}

# trees
# Every register and macro clock pin is given the tree of the scan mux whose
# output it hangs from, found by walking forward through the tree's buffers
# and inverters, and through clock gates from their clock input to their
# gated output. Only register and macro clock pins count as sinks. Trees
# are named by their functional clock, in both modes.
set block [ord::get_db_block]
set tree_roots {
  clk_root u_clock_reset/u_mux_root/u_cell
  clk_d2   u_clock_reset/u_mux_d2/u_cell
  clk_d4   u_clock_reset/u_mux_d4/u_cell
  hclk     u_clock_reset/u_mux_h/u_cell
}
set tree_of [dict create]
set sinks [dict create]
set gates [dict create]
set gate_sinks [dict create]
set gate_of_net [dict create]
dict for {tree root} $tree_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "clock report: no scan mux $root"
  }
  set todo [list [[$inst findITerm Y] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set output [$load findITerm Y]
      if {![$master isBlock] && $output ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        if {[dict exists $gate_of_net [$net getName]]} {
          dict set gate_of_net [[$output getNet] getName] [dict get $gate_of_net [$net getName]]
        }
        lappend todo [$output getNet]
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$load findITerm GCLK] getNet]
        dict set gates [$load getName] $tree
        dict set gate_of_net [$gated getName] [$load getName]
        lappend todo $gated
        continue
      }
      if {![$master isBlock] && ![$master isSequential]} continue
      set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set name [get_full_name $pin]
      dict set tree_of $name $tree
      dict lappend sinks $tree $name
      if {[dict exists $gate_of_net [$net getName]]} {
        dict lappend gate_sinks [dict get $gate_of_net [$net getName]] $name
      }
    }
  }
}

# Arrival of the rising edge at a clock pin, midway between early and late
# so that the derates do not count, as the port budgets do.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

set arrivals [dict create]
foreach corner $corners {
  dict for {tree pins} $sinks {
    foreach pin $pins {
      set time [arrival [get_pins $pin] $corner]
      if {$time ne ""} {
        dict set arrivals $corner $pin $time
      }
    }
  }
  foreach gate [dict keys $gates] {
    set time [arrival [get_pins $gate/CLK] $corner]
    if {$time ne ""} {
      dict set arrivals $corner $gate/CLK $time
    }
  }
}

set failures {}
set report [open $report_file w]
puts $report "Clock trees of $database, mode $mode, parasitics from $parasitics"
puts $report "Arrivals are midway between early and late, from the [expr {$mode eq "func" ? "clk_root" : "scan_clk"}] port (ps)."
puts $report ""

# insertion delay and skew within each tree
puts $report [format "%-8s %-6s %7s %9s %9s %9s %8s  %-28s %s" tree corner sinks earliest latest mean skew result "latest sink"]
foreach tree [dict keys $tree_roots] {
  foreach corner $corners {
    set times {}
    set last_sink ""
    set last_time ""
    foreach pin [dict get $sinks $tree] {
      if {[dict exists $arrivals $corner $pin]} {
        set time [dict get $arrivals $corner $pin]
        if {$last_time eq "" || $time > $last_time} {
          set last_sink $pin
          set last_time $time
        }
        lappend times $time
      }
    }
    if {[llength $times] != [llength [dict get $sinks $tree]]} {
      lappend failures "$tree $corner: [expr {[llength [dict get $sinks $tree]] - [llength $times]}] sinks without a clock arrival"
    }
    if {![llength $times]} continue
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set result pass
    if {[dict exists $insertion_limit $tree] && $latest > [dict get $insertion_limit $tree]} {
      set result "FAIL insertion over [dict get $insertion_limit $tree]"
      lappend failures "$tree $corner: insertion [format %.1f $latest] ps"
    }
    if {$skew > $tree_skew_limit} {
      set result "FAIL skew over $tree_skew_limit"
      lappend failures "$tree $corner: skew [format %.1f $skew] ps"
    }
    puts $report [format "%-8s %-6s %7d %9.1f %9.1f %9.1f %8.1f  %-28s %s" $tree $corner [llength $times] \
                    $earliest $latest $mean $skew $result $last_sink]
  }
}
puts $report ""

# clock gates
# A gate's lead is its registers' mean arrival less the arrival at its clock
# pin, which its enable loses against a register's D pin. A gate whose
# registers a tree walk misses, or that clocks nothing, fails.
if {[dict size $gates]} {
  puts $report [format "%-52s %-8s %-6s %6s %9s %9s %9s" "clock gate" tree corner sinks clock "lead" "skew"]
  set leads [dict create]
  foreach gate [lsort [dict keys $gates]] {
    set tree [dict get $gates $gate]
    if {![dict exists $gate_sinks $gate]} {
      lappend failures "[string map {\\ {}} $gate]: clocks no register or macro"
      continue
    }
    foreach corner $corners {
      if {![dict exists $arrivals $corner $gate/CLK]} {
        lappend failures "[string map {\\ {}} $gate] $corner: no clock arrival"
        continue
      }
      set times {}
      foreach pin [dict get $gate_sinks $gate] {
        if {[dict exists $arrivals $corner $pin]} {
          lappend times [dict get $arrivals $corner $pin]
        }
      }
      if {![llength $times]} continue
      set clock [dict get $arrivals $corner $gate/CLK]
      set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $clock}]
      dict lappend leads $corner $lead
      puts $report [format "%-52s %-8s %-6s %6d %9.1f %9.1f %9.1f" [string map {\\ {}} $gate] $tree $corner \
                      [llength $times] $clock $lead \
                      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  foreach corner $corners {
    if {[dict exists $leads $corner]} {
      set values [dict get $leads $corner]
      puts $report [format "gates at %s: %d, lead %.1f to %.1f ps, mean %.1f" $corner [llength $values] \
                      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  puts $report ""
}

# crossings
# A crossing is a timed path from a register of one tree into a register or
# macro of another, and the descriptor-store writes from clk_root registers
# into the register files. Scan inputs are left out, because the chains
# cross trees through lockup latches. Its skew is the launch arrival less
# the capture arrival, path by path.
proc clock_pin_of {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach name {CLK clk wclk rclk} {
    set found [get_pins -quiet "$cell/$name"]
    if {[llength $found] && [dict exists $::tree_of [get_full_name $found]]} {
      return [get_full_name $found]
    }
  }
  return ""
}

proc data_pins {tree} {
  set pins {}
  foreach clock_pin [dict get $::sinks $tree] {
    set cell [get_cells -of_objects [get_pins $clock_pin]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $::tree_of $name] || [regexp {/(SI|SE)$} $name]} continue
      lappend pins $pin
    }
  }
  return $pins
}

set register_files {}
foreach pin [dict get $sinks clk_root] {
  if {[string match */wclk $pin]} {
    lappend register_files $pin
  }
}

set crossing_sets [list \
  "clk_d2 -> clk_root" clk_d2 clk_root all \
  "clk_root -> clk_d2" clk_root clk_d2 all \
  "clk_root -> clk_d4" clk_root clk_d4 all \
  "clk_d4 -> clk_root" clk_d4 clk_root all \
  "clk_root -> store" clk_root clk_root $register_files]

set pairs [open $crossings_file w]
puts $pairs "Register pairs at the clock crossings of $database, mode $mode (ps)"
puts $pairs [format "%-20s %-6s %9s %9s %8s  %s" crossing corner launch capture skew "launch clock pin -> capture clock pin"]

puts $report [format "%-20s %-6s %6s %9s %9s %9s  %s" crossing corner paths "mean" "min" "max" result]
foreach {label from_tree to_tree capture_pins} $crossing_sets {
  set from_pins [lmap pin [dict get $sinks $from_tree] {get_pins $pin}]
  if {$capture_pins eq "all"} {
    set to_pins [data_pins $to_tree]
  } else {
    set to_pins {}
    foreach clock_pin $capture_pins {
      set cell [get_cells -of_objects [get_pins $clock_pin]]
      lappend to_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1]
  set matched {}
  foreach path $paths {
    set launch [clock_pin_of [get_property $path startpoint]]
    set capture [clock_pin_of [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} continue
    if {$capture_pins ne "all" && $capture ni $capture_pins} continue
    if {[dict get $tree_of $launch] ne $from_tree || [dict get $tree_of $capture] ne $to_tree} continue
    lappend matched [list $launch $capture]
  }
  if {![llength $matched]} {
    lappend failures "$label: no crossing paths found"
    puts $report [format "%-20s %-6s %6d %9s %9s %9s  %s" $label - 0 - - - "FAIL no paths"]
    continue
  }
  foreach corner $corners {
    set skews {}
    foreach pair $matched {
      lassign $pair launch capture
      set skew [expr {[dict get $arrivals $corner $launch] - [dict get $arrivals $corner $capture]}]
      lappend skews $skew
      puts $pairs [format "%-20s %-6s %9.1f %9.1f %8.1f  %s -> %s" $label $corner \
                     [dict get $arrivals $corner $launch] [dict get $arrivals $corner $capture] $skew $launch $capture]
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
    set result pass
    if {max(abs($low), abs($high)) > $crossing_skew_limit} {
      set result "FAIL over $crossing_skew_limit"
      lappend failures "$label $corner: skew [format %.1f $low] to [format %.1f $high] ps"
    }
    puts $report [format "%-20s %-6s %6d %9.1f %9.1f %9.1f  %s" $label $corner [llength $matched] $mean $low $high $result]
  }
}
close $pairs

puts $report ""
if {[llength $failures]} {
  puts $report "FAILED: [llength $failures] target(s) missed"
  foreach failure $failures {
    puts $report "  $failure"
  }
} else {
  puts $report "PASSED: every target met"
}
close $report

if {[llength $failures]} {
  error "clock report: [llength $failures] target(s) missed, see $report_file"
}
