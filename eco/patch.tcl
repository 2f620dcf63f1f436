# Release 1.1 ECO: the netlist edit, shared by the layout and the netlist
# before layout. eco_layout tells which one it edits.

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set new_cells [dict create]
set new_nets [dict create]

proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

# New cells and nets keep the new netlist's names with eco_ ahead of the
# last part, since the netlist's numbering starts afresh in every run.
proc eco_name {name prefix} {
  set parts [split $name /]
  set last [string trim [lindex $parts end] _]
  return [db_name [join [lreplace $parts end end $prefix$last] /]]
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc is_buffer {master} {
  return [string match BUFx* $master]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# An input port's net feeds only its port buffer, so new loads go behind it.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [[$inst getMaster] getName]]} {
      return [[output_iterm $inst] getNet]
    }
  }
  return $net
}

proc source_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      return [dict get $::new_nets [lindex $reference 1]]
    }
    pin {
      set net [[find_iterm [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $reference 1]/[lindex $reference 2] drives no net"
      }
      return $net
    }
    port {
      return [port_signal [lindex $reference 1]]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

proc connect {inst pin net} {
  [find_iterm $inst $pin] connect $net
  touch $net
}

# new nets of the cones
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    lassign $connection pin kind name
    if {$kind eq "net" && ![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block [eco_name $name eco_n]]
    }
  }
}
foreach entry $eco_register_pins {
  lassign $entry register pin name
  dict set new_nets $name [odb::dbNet_create $block [eco_name $name eco_n]]
}

# new registers
# Each takes its twin's clock net, and in the layout its scan twin cell,
# scan_en net and, for now, its place.
set twin_of [dict create]
foreach entry $eco_registers {
  lassign $entry name master
  set twin_name $name
  foreach {pattern replacement} $eco_twins {
    regsub $pattern $twin_name $replacement twin_name
  }
  set twin [find_inst $twin_name]
  if {$eco_layout} {
    set master [dict get $scan_twins $master]
  }
  set register [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  dict set new_cells [$register getName] $register
  dict set twin_of $name $twin
  connect $register CLK [[find_iterm $twin CLK] getNet]
  if {$eco_layout} {
    connect $register SE [[find_iterm $twin SE] getNet]
    $register setLocation {*}[$twin getLocation]
    $register setOrient [$twin getOrient]
    $register setPlacementStatus PLACED
  }
}
foreach entry $eco_register_pins {
  lassign $entry register pin name
  connect [find_inst $register] $pin [dict get $new_nets $name]
}

# new cone cells
foreach cell $eco_cells {
  lassign $cell name master connections
  set master_db [$db findMaster $master]
  if {$master_db eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_db [eco_name $name eco_]]
  dict set new_cells [$inst getName] $inst
  foreach connection $connections {
    connect $inst [lindex $connection 0] [source_net [lrange $connection 1 end]]
  }
}

# changed registers take their new cones, and the old cones go
set loose {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set inst [find_inst $name]
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend loose [$old getName]
  }
  connect $inst $pin [source_net [lrange $endpoint 2 end]]
}

# Cells whose outputs load nothing any more are removed, and then their
# drivers, back to registers, ports, macros and kept clock cells.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIXED LOCKED}} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match *DFF* $name] && ![string match SDF* $name] && ![string match DLL* $name]
                && ![string match *ICG* $name] && [output_iterm $inst] ne "NULL"}]
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set removed 0
set removed_names {}
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [output_iterm_of_net $net]
  if {$driver eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![is_sweepable $inst]} {
    continue
  }
  set outputs_used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[has_loads $other]} {
        set outputs_used 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach name $inputs {
    dict set touched $name 1
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  lappend loose {*}$inputs
}

