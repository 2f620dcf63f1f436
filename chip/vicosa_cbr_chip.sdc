# Vicosa-CBR between its neighbours' registers, one mode and one corner (ps, fF)
#
# Read by chip/chip_sta.tcl, which sets chip_mode (func or shift) and
# outside_latency, the early and late arrival of the block's reference
# register of each block clock at this corner.

set_units -time ps -capacitance fF

# chip clocks into the block
# chip/chip_sta.tcl reads the grade's period file first.
create_clock -name clk_root -period $clk_root_period [get_ports clk_root]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks {clk_root hclk scan_clk}]

# clocks of the outside registers
# Each is the chip clock that the block's budget names, at the block's own
# divider phase. They stay ideal, and their source latency is the early and
# late arrival of the block's reference register, because the budgets count
# from that register's edge. Set this way, it replaces the latency along the
# wrapper's dividers.
proc outside_clock {name master divide groups reference} {
  set pins [lmap group $groups {get_pins u_clock_$group/Y}]
  create_generated_clock -name $name -source [get_ports $master] -divide_by $divide $pins
  lassign [dict get $::outside_latency $reference] early late
  set_clock_latency -source -early $early [get_clocks $name]
  set_clock_latency -source -late $late [get_clocks $name]
}

if {$chip_mode eq "func"} {
  outside_clock clk_d2 clk_root 2 {ingress} clk_d2
  outside_clock clk_d4 clk_root 4 {eg_ready egress} clk_d4
  outside_clock clk_root_outside clk_root 1 {div_sync} clk_root
  outside_clock hclk_outside hclk 1 {ahb_in ahb_out} hclk
} else {
  outside_clock scan_clk_outside scan_clk 1 {ingress eg_ready egress div_sync ahb_in ahb_out scan_in scan_out} scan_clk
}

# uncertainty, as the block's own clocks
# Setup takes 3% of each clock's period, to the picosecond.
set root_setup [expr {round(0.03 * $clk_root_period)}]
set d2_setup [expr {round(0.06 * $clk_root_period)}]
set d4_setup [expr {round(0.12 * $clk_root_period)}]
foreach {clock setup} [list clk_root $root_setup clk_d2 $d2_setup clk_d4 $d4_setup clk_root_outside $root_setup \
                         hclk 120 hclk_outside 120 scan_clk 300 scan_clk_outside 300] {
  set found [get_clocks -quiet $clock]
  if {[llength $found]} {
    set_clock_uncertainty -setup $setup $found
    set_clock_uncertainty -hold 8 $found
  }
}

# divided clocks at the block's clk_root pin
# Every arc of the view is related to clk_root, the pin that the block's
# dividers hang from. A path into a clk_d2 or clk_d4 register therefore
# meets a clk_root edge in the view, and is given back the divided period
# and the uncertainty of the register's own clock.
if {$chip_mode eq "func"} {
  set_multicycle_path -setup -end 2 -from [get_clocks clk_d2] -to [get_clocks clk_root]
  set_multicycle_path -hold -end 1 -from [get_clocks clk_d2] -to [get_clocks clk_root]
  set_multicycle_path -setup -end 4 -from [get_clocks clk_d4] -to [get_clocks clk_root]
  set_multicycle_path -hold -end 3 -from [get_clocks clk_d4] -to [get_clocks clk_root]
  set_multicycle_path -setup -start 4 -from [get_clocks clk_root] -to [get_clocks clk_d4]
  set_multicycle_path -hold -start 3 -from [get_clocks clk_root] -to [get_clocks clk_d4]
  set_clock_uncertainty -setup $d2_setup -from [get_clocks clk_d2] -to [get_clocks clk_root]
  set_clock_uncertainty -setup $d4_setup -from [get_clocks clk_d4] -to [get_clocks clk_root]
}

# scan_out in functional mode
# The views leave out the block's exceptions that name -to, so scan_out gets
# an ordinary clock-to-output arc. The tester reads it in shift alone, so the
# chip bounds it by one scan_clk period and leaves out hold, as the block did.
if {$chip_mode eq "func"} {
  set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_block/scan_out[*]}]
  set_false_path -hold -through [get_pins {u_block/scan_out[*]}]
}

# hresetn into clk_root in functional mode
# The block bounds hresetn into the configuration's reset synchronizer
# without clock latency, which a view cannot carry: its arc nets out the
# latency, and the bound names -to, so it is left out. The part inside the
# block is signed off with the block, and the part outside is the AHB
# budget, which the hclk arcs check. The chip cuts the path into clk_root.
if {$chip_mode eq "func"} {
  set_false_path -through [get_pins u_block/hresetn] -to [get_clocks clk_root]
}

# test controls
set test_value [expr {$chip_mode eq "func" ? 0 : 1}]
set_case_analysis $test_value [get_ports scan_mode]
set_case_analysis $test_value [get_ports scan_en]

# port budgets
# The outside registers stand for the neighbours' whole paths. A launching
# register's clock-to-output is set to the input budget (0 for hold), and a
# capturing register's setup check to the output budget (hold 0), so that
# every arrival and requirement at the block's pins is exactly the one of
# the block's own run. Input and output delays cannot be set on an instance
# pin, and a wire delay would add to the register's own clock-to-output.
if {$chip_mode eq "func"} {
  set budgets {ingress 700 eg_ready 1600 egress 1600 div_sync 450 ahb_in 2000 ahb_out 2000}
} else {
  set budgets {ingress 3000 eg_ready 3000 egress 3000 div_sync 3000 ahb_in 3000 ahb_out 3000
               scan_in 3000 scan_out 3000}
}
dict for {group budget} $budgets {
  foreach clock_pin [get_pins -of_objects [get_nets ${group}_clock] -filter "direction == input"] {
    set flop [get_full_name [get_cells -of_objects $clock_pin]]
    if {[string match u_launch_* $flop]} {
      set_assigned_delay -cell -from [get_pins $flop/CLK] -to [get_pins $flop/QN] -max $budget
      set_assigned_delay -cell -from [get_pins $flop/CLK] -to [get_pins $flop/QN] -min 0
    } else {
      set_assigned_check -setup -from [get_pins $flop/CLK] -to [get_pins $flop/D] $budget
      set_assigned_check -hold -from [get_pins $flop/CLK] -to [get_pins $flop/D] 0
    }
  }
}

# The view was written without port drivers, and so is the block's own run
# that the check compares with: an input switches with no slew, and every
# pin sees 5 fF.
set_assigned_transition 0 [get_pins u_launch_*/QN]
set_load 5 [get_nets *_pin]

# on-chip variation of the block
# The chip derates the block's delay arcs by 5% like those of any cell. The
# timer writes the view's setup and hold arcs with the block's derates, but
# its clock-to-output arcs without them, so this gives those back and leaves
# the others as they are. The outside registers' assigned delays are the
# budgets and take no derate.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]
