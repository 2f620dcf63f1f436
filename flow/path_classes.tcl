# Worst setup and hold slack of each class of paths, for the run records
#
# A class is a launch and a capture clock and, for some, a pattern that the
# start or end pin must match. A path goes to the first class that takes it.

set path_classes {
  {"clock-gate enables"          clk_root clk_root {} {/ENA$}}
  {"clock-gate enables (clk_d2)" clk_d2   clk_d2   {} {/ENA$}}
  {"clock-gate enables (clk_d4)" clk_d4   clk_d4   {} {/ENA$}}
  {"merge pick loop"             clk_root clk_root {^u_merge/} {^u_merge/entry_in_order}}
  {"other merge engine"          clk_root clk_root {^u_merge/} {^u_merge/}}
  {"bank crossbar, write data"   clk_root clk_root {} {^u_(buffer|writer[01])/}}
  {"AHB-Lite, counters"          clk_root clk_root {} {^u_(csr|ahb)/}}
  {"other clk_root"              clk_root clk_root {} {}}
  {"parser (clk_d2)"             clk_d2   clk_d2   {} {^u_parser[01]/}}
  {"other clk_d2"                clk_d2   clk_d2   {} {}}
  {"clk_d2 into clk_root"        clk_d2   clk_root {} {}}
  {"clk_root into clk_d2"        clk_root clk_d2   {} {}}
  {"clk_root into clk_d4"        clk_root clk_d4   {} {}}
  {"clk_d4 into clk_root"        clk_d4   clk_root {} {}}
  {"inside clk_d4"               clk_d4   clk_d4   {} {}}
  {"AHB-Lite (hclk)"             hclk     hclk     {} {}}
  {"hclk into clk_root"          hclk     clk_root {} {}}
  {"clk_root into hclk"          clk_root hclk     {} {}}
  {"scan"                        scan_clk scan_clk {} {}}
}

proc path_class_table {corner delay} {
  set lines [list [format "%-28s %-6s %-5s %10s  %s" class corner check "worst (ps)" "endpoint"]]
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  set taken [dict create]
  foreach class $::path_classes {
    lassign $class name launch capture start_pattern end_pattern
    if {$launch ni $clock_names || $capture ni $clock_names} {
      continue
    }
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                    -scene $corner -sort_by_slack -group_path_count 200000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {[dict exists $taken $end,$launch]} {
        continue
      }
      if {($start_pattern ne "" && ![regexp $start_pattern $start])
          || ($end_pattern ne "" && ![regexp $end_pattern $end])} {
        continue
      }
      dict set taken $end,$launch 1
      if {$worst eq ""} {
        set worst [get_property $path slack]
        set endpoint $end
      }
    }
    if {$worst ne ""} {
      lappend lines [format "%-28s %-6s %-5s %10.1f  %s" $name $corner $delay $worst $endpoint]
    }
  }
  return [join $lines \n]
}
