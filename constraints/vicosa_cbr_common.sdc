# Vicosa-CBR clocks, derates, drivers and loads for every mode (ps, fF)

set_units -time ps -capacitance fF

# clk_root
# Each speed grade sets clk_root_period in a file read ahead of the mode's
# (constraints/vicosa_cbr_1125.sdc, constraints/vicosa_cbr_1250.sdc). The
# figures that follow the period are derived from it here and in the mode
# files: the divided periods, setup uncertainty at 3% of each clock's period
# (to the picosecond) and the one-period bounds.
if {![info exists clk_root_period]} {
  error "constraints: no clk_root_period; read the grade's period file first"
}
proc setup_uncertainty {period} {
  expr {round(0.03 * $period)}
}
create_clock -name clk_root -period $clk_root_period [get_ports clk_root]
set_clock_uncertainty -setup [setup_uncertainty $clk_root_period] [get_clocks clk_root]
set_clock_uncertainty -hold 8 [get_clocks clk_root]

# clk_d2 and clk_d4
# Both are defined on the kit buffer after the divider register, because a
# generated clock on the register output itself stops the clock tree builder.
create_generated_clock -name clk_d2 -source [get_ports clk_root] -divide_by 2 \
  [get_pins u_clock_reset/u_buffer_d2/u_cell/Y]
set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $clk_root_period}]] [get_clocks clk_d2]
set_clock_uncertainty -hold 8 [get_clocks clk_d2]

create_generated_clock -name clk_d4 -source [get_ports clk_root] -divide_by 4 \
  [get_pins u_clock_reset/u_buffer_d4/u_cell/Y]
set_clock_uncertainty -setup [setup_uncertainty [expr {4 * $clk_root_period}]] [get_clocks clk_d4]
set_clock_uncertainty -hold 8 [get_clocks clk_d4]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist only at the typical corner, so
# their own delays take twice the derate of the cells.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_root hclk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 5 [all_inputs]
