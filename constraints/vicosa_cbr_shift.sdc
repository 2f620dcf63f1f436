# Vicosa-CBR scan shift mode

source constraints/vicosa_cbr_common.sdc

# test controls
# scan_mode puts every register but the divider on scan_clk, and scan_en
# selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# scan and functional ports, scan_clk
# In shift every register behind a clock mux runs on scan_clk, so the ports
# that those registers read or drive take 30% of scan_clk for the tester.
set scan_clk_outside [at_mean_arrival scan_clk]
set shift_in [get_ports -filter "direction == input" {ch0_* ch1_* eg_* ahb_* div_sync scan_en scan_mode scan_in[*]}]
set shift_out [get_ports -filter "direction == output" {eg_* ahb_* scan_out[*]}]
set_input_delay {*}$scan_clk_outside -max 3000 $shift_in
set_input_delay {*}$scan_clk_outside -min 0 $shift_in
set_output_delay {*}$scan_clk_outside -max 3000 $shift_out
set_output_delay {*}$scan_clk_outside -min 0 $shift_out

# asynchronous resets
# With the synchronizers bypassed, rst_n and hresetn reach every register of
# their domains, and two synchronizer inputs see nothing else. They are held
# still while shifting, so we bound them by the 70% of scan_clk that the
# tester leaves, and leave out hold.
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
