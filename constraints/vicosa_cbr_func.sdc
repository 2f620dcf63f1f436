# Vicosa-CBR functional mode

source constraints/vicosa_cbr_common.sdc

# test controls
# scan_mode holds every clock mux on its functional clock and scan_en holds
# the scan flops on their D inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ingress, clk_d2
set clk_d2_outside [at_mean_arrival clk_d2]
set ingress [get_ports {ch0_* ch1_*}]
set_input_delay {*}$clk_d2_outside -max 700 $ingress
set_input_delay {*}$clk_d2_outside -min 0 $ingress

# egress, clk_d4
set clk_d4_outside [at_mean_arrival clk_d4]
set egress_out [get_ports -filter "direction == output" eg_*]
set_input_delay {*}$clk_d4_outside -max 1600 [get_ports eg_ready]
set_input_delay {*}$clk_d4_outside -min 0 [get_ports eg_ready]
set_output_delay {*}$clk_d4_outside -max 1600 $egress_out
set_output_delay {*}$clk_d4_outside -min 0 $egress_out

# divider phase, clk_root
set clk_root_outside [at_mean_arrival clk_root]
set_input_delay {*}$clk_root_outside -max 450 [get_ports div_sync]
set_input_delay {*}$clk_root_outside -min 0 [get_ports div_sync]

# AHB-Lite, hclk
# hresetn is the slave's synchronous reset, released by the fabric on an hclk
# edge, so it takes the AHB inputs' budget with setup and hold checked.
set hclk_outside [at_mean_arrival hclk]
set ahb_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 2000 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 2000 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# scan ports, scan_clk
set scan_clk_outside [at_mean_arrival scan_clk]
set scan_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$scan_clk_outside -max 3000 $scan_in
set_input_delay {*}$scan_clk_outside -min 0 $scan_in
set_output_delay {*}$scan_clk_outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$scan_clk_outside -min 0 [get_ports scan_out[*]]

# asynchronous reset
# rst_n may assert in any cycle and reaches only the reset synchronizers and
# the datapath reset state in hclk. We bound it by one clk_root period, the
# fastest domain it reaches, and leave out hold, as for any input that is not
# in step with a clock.
set_max_delay $clk_root_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn into clk_root
# hresetn also enters the configuration's reset synchronizer on clk_root,
# which is asynchronous to hclk. The path starts at the fabric's hclk edge, so
# the bound is the AHB input budget plus one clk_root period. Hold is left out
# by the hclk to clk_root entry below. Up to release 3.0 hresetn clears that
# synchronizer's stages, and from release 3.1 on its first stage samples it.
set cfg_reset_pins [get_pins -quiet u_clock_reset/u_reset_cfg/stage*/RESETN]
if {![llength $cfg_reset_pins]} {
  set cfg_reset_pins [get_pins u_clock_reset/u_sync_cfg/meta*/D]
}
set_max_delay [expr {2000 + $clk_root_period}] -ignore_clock_latency -from [get_ports hresetn] \
  -to $cfg_reset_pins

# hclk into clk_root
# The AHB request and the configuration transfer register are taken through
# a two-register synchronizer on clk_root, and the transfer register holds
# still until the acknowledge returns. Each bit needs only to arrive within
# one clk_root period of the request, and there is no hold relation.
set_max_delay $clk_root_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_root]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_root]

# clk_root into hclk
# The acknowledges, the counter snapshot and the CMD handshake return the same
# way through two-register synchronizers on hclk, with the snapshot held until
# the request drops, so the same one-period bound applies.
set_max_delay $clk_root_period -ignore_clock_latency -from [get_clocks clk_root] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_root] -to [get_clocks hclk]

# scan ports in functional mode
# scan_en is held at 0, so scan_in reaches only the SI pins of the first
# flops, which take no data from it, and scan_out shows a register that the
# tester reads only in shift. scan_clk shares no period with the functional
# clocks, so we bound these paths by one scan_clk period and leave out hold,
# as for an input that is not in step with the clocks it reaches.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_false_path -hold -to [get_ports scan_out[*]]
