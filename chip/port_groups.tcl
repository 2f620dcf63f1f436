# Vicosa-CBR port groups and their slack per port bit, shared by the block and chip runs

# group {direction patterns} of each mode; in shift every group is on scan_clk
# and hresetn is an asynchronous reset
proc port_groups {mode} {
  set groups [dict create \
    ingress  {input {ch0_* ch1_*}} \
    eg_ready {input {eg_ready}} \
    egress   {output {eg_*}} \
    div_sync {input {div_sync}} \
    ahb_in   {input {ahb_* hresetn}} \
    ahb_out  {output {ahb_*}}]
  if {$mode eq "shift"} {
    dict set groups ahb_in {input {ahb_*}}
    dict set groups scan_in {input {scan_in[*]}}
    dict set groups scan_out {output {scan_out[*]}}
  }
  return $groups
}

# Port bits of a group as pins of the instance, or as top ports when the
# instance is empty
proc group_bits {group_spec {instance ""}} {
  lassign $group_spec direction patterns
  set bits {}
  foreach pattern $patterns {
    if {$instance eq ""} {
      set objects [get_ports -quiet $pattern]
    } else {
      set objects [get_pins -quiet $instance/$pattern]
    }
    foreach object $objects {
      if {[get_property $object direction] eq $direction} {
        lappend bits $object
      }
    }
  }
  if {![llength $bits]} {
    error "port groups: no $direction bit matches $patterns"
  }
  return $bits
}

# One line a port bit: group, bit, worst setup and hold slack (ps), or
# "none" where no path passes the bit.
proc write_group_slacks {file groups {instance ""}} {
  set table [open $file w]
  dict for {group spec} $groups {
    foreach bit [group_bits $spec $instance] {
      set name [get_name $bit]
      if {$instance ne ""} {
        set name [string range [get_full_name $bit] [string length $instance/] end]
      }
      set line [list $group $name]
      foreach property {slack_max slack_min} {
        set slack [get_property $bit $property]
        if {$slack eq "" || abs($slack) > 1e20} {
          lappend line none
        } else {
          lappend line [format %.2f $slack]
        }
      }
      puts $table [join $line " "]
    }
  }
  close $table
}

# worst setup and hold path through each group, for the record
proc write_group_paths {file groups {instance ""}} {
  set report [open $file w]
  dict for {group spec} $groups {
    set bits [group_bits $spec $instance]
    foreach delay {max min} {
      with_output_to_variable text {report_checks -through $bits -path_delay $delay \
        -format full_clock_expanded -fields {slew capacitance input_pins} -digits 2}
      puts $report "group $group, $delay\n$text"
    }
  }
  close $report
}
