# Check a final Vicosa-CBR DEF for threshold mix, utilization and size

source scripts/check_common.tcl

proc percent {part whole} {
  format %.1f%% [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# instances by kind
# Taps, end caps, fillers and decaps carry no logic, and macros have no
# threshold flavour, so every other instance is a logic cell. Fillers and
# decaps share the class CORE SPACER and are told apart by name.
set kinds {logic tap endcap filler decap macro}
set count [dict create]
set area [dict create]
foreach kind [list {*}$kinds slvt] {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match ENDCAP* $type]} {
    set kind endcap
  } elseif {[string match FILLER* $name]} {
    set kind filler
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } else {
    set kind logic
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  if {$kind eq "logic" && [string match *_SL $name]} {
    dict incr count slvt
    dict set area slvt [expr {[dict get $area slvt] + $cell_area}]
  }
}
set logic [dict get $count logic]
set slvt [dict get $count slvt]

# threshold mix, against the level's ceiling in its settings
set max_slvt_share $slvt_share_max
set faults {}
if {$logic == 0} {
  lappend faults "no logic cells in $def_file"
} elseif {$slvt > $max_slvt_share * $logic} {
  lappend faults "[percent $slvt $logic] of the logic cells are SLVT ($slvt of $logic), over [percent $max_slvt_share 1]"
}
result "slvt share" $faults "$slvt of $logic logic cells are SLVT ([percent $slvt $logic], [percent [dict get $area slvt] [dict get $area logic]] of their area), at most [percent $max_slvt_share 1]"

# utilization, against the level's routed ceiling in its settings
set max_utilization $routed_utilization_max
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set standard_area 0.0
foreach kind {logic tap endcap decap} {
  set standard_area [expr {$standard_area + [dict get $area $kind]}]
}
set used_area [expr {$standard_area + [dict get $area macro]}]
set faults {}
if {$core_area <= 0} {
  lappend faults "no core area in $def_file"
} elseif {$used_area > $max_utilization * $core_area} {
  lappend faults [format "%s of %.0f um2 is used, over %s (standard cells %s, macros %s)" [percent $used_area $core_area] \
    $core_area [percent $max_utilization 1] [percent $standard_area $core_area] [percent [dict get $area macro] $core_area]]
}
result utilization $faults [format "%s of %.0f um2 without fillers (standard cells %s, macros %s), at most %s" \
  [percent $used_area $core_area] $core_area [percent $standard_area $core_area] [percent [dict get $area macro] $core_area] \
  [percent $max_utilization 1]]

# cell count
# Only reported, since sign-off judges the size on the synthesized netlist.
set faults {}
if {$logic == 0} {
  lappend faults "no logic cells in $def_file"
}
set labels {logic "logic cells" tap taps endcap "end caps" filler fillers decap decaps macro macros}
set parts [lmap kind $kinds {format "%d %s" [dict get $count $kind] [dict get $labels $kind]}]
result "cell count" $faults "[llength [$block getInsts]] instances: [join $parts {, }]"

finish_checks
