# Scan chains of the ECO layout, traced from each scan input to its scan
# output, in the release's report form. The clock column is the release's,
# because the new registers join chains inside their twins' clock trees.

source eco/scan_path.tcl
set block [ord::get_db_block]

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] eq "INPUT" && [is_scan_path_cell $master]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set release_clocks [dict create]
set channel [open $::env(RELEASE_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+)\s+\d+\s+\d+\s+(.*)$} $line -> index clocks]} {
    dict set release_clocks $index $clocks
  }
}
close $channel

set report [open $reports_dir/3_4_scan_chains.txt w]
puts $report [format "%-6s %8s %8s  %s" chain flops lockups clocks]
set total_lockups 0
set total_flops 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set steps 0
  while {![reaches_port $net "scan_out\[$chain\]"]} {
    set sink [scan_sink $net]
    set inst [expr {$sink eq "" ? "" : [$sink getInst]}]
    if {$inst eq "" || [incr steps] > 100000} {
      error "chains: chain $chain breaks after $flops flops at [$net getName]: [lmap i [$net getITerms] {list [[$i getInst] getName] [[$i getMTerm] getName] [[[$i getInst] getMaster] getName]}]"
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
  }
  puts $report [format "%-6d %7d %8d  %s" $chain $flops $lockups [dict get $release_clocks $chain]]
  incr total_lockups $lockups
  incr total_flops $flops
}
puts $report "lockup latches: $total_lockups"
puts $report "scan flops on the chains: $total_flops"
close $report
