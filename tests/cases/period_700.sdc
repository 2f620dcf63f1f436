# clk_root at 700 ps, for the planted fault of the route-timing stop
set clk_root_period 700
