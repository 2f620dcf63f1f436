# Vicosa-CBR synthesis at the slow corner (gatesyn script)

source flow/settings.tcl

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# libraries, cells first and the macros last
foreach file $liberty_files {
  read_liberty $file
}
set_dont_use $dont_use

# registers
# Registers stay as written, also constant and equal ones, so that the
# sign-off RTL check can pair them by name, and -same_polarity keeps each one
# storing its own value rather than the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every level is kept for the count by unit, with logic still optimised
# across the borders. Flattened names take a slash, so that the constraints
# name the same pins here and in the flat netlist.
set_keep_hierarchy -all -across
set_flatten_separator /

read_rtl -top $design {*}$::env(RTL_FILES)
# The grade's period file sets a global variable, and read_sdc sees only
# copies of the script's own globals, so the script reads it first.
foreach file $grade_sdc {
  source $file
}
read_sdc -read_dir /opt/signoff constraints/vicosa_cbr_func.sdc

# A constraint that fails here is only a warning, so at least every clock
# must be seen to have its source.
foreach clock {clk_root clk_d2 clk_d4 hclk scan_clk} {
  set found [get_clocks -quiet $clock]
  if {![llength $found] || ![llength [get_property $found sources]]} {
    error "synthesis: clock $clock has no source"
  }
}

# gatesyn times the resets' set_max_delay from their unclocked ports as if
# they started late in the period (2,992 ps), which put all of clk_root out
# of reach (FLOW-042) and relaxed it. The paths are short, and the router and
# sign-off still time them under the bound, so synthesis leaves them out.
set_false_path -from [get_ports {rst_n hresetn}]

# A late derate 5% above the layout's leaves synthesis the margin that
# placement takes back: without it the netlist met 889 ps by 1 ps in the
# estimate and missed by 25 ps after placement.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_netlist -flat -paths $netlist
