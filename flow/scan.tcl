# Vicosa-CBR scan flop swap

source flow/common.tcl
read_db $results_dir/2_4_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Each plain flop is rebuilt as its scan twin under the same name, with the
# same nets on D, CLK and QN and scan_en on SE. Until the chains are
# stitched, SI joins the flop's own QN net, which needs no tie cell and no
# constant net across the die.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set name [$inst getName]
  set plain 0
  set plain_name [string map {\\ {}} $name]
  foreach pattern $plain_flops {
    if {[string match $pattern $plain_name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $plain_name
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    error "scan: $name drives nothing"
  }

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

set summary [open $reports_dir/2_5_scan.txt w]
puts $summary "scan flops swapped: $swapped"
puts $summary "plain flops kept: [llength $kept]"
foreach name [lsort $kept] {
  puts $summary "  $name"
}
close $summary

read_constraints
save_stage 2_5_scan
