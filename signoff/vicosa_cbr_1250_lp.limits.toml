# Vicosa-CBR 1,250 MHz grade, low-power release, sign-off limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                   # planned placed cells; synthesis may give 1.5 times this

[limits]
ir_drop_pct = 2.0                # static drop per rail; the chip's own 0.9% down to the block's M9
                                 # straps, set at 118.7 mW per block, grows to about 1.0% at 1,250 MHz

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

[power.macro_mw]                 # estimated macro power for IR analysis
fakeram_256x64 = 3.0
fakeregfile_64x64 = 1.5
fakeram7_256x32 = 1.8

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = "clk_root"
modes = ["func", "shift"]
period_ns = 0.8                  # 1,250 MHz
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_d2"
modes = ["func", "shift"]
period_ns = 1.6                  # clk_root divided by 2
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "clk_d4"
modes = ["func", "shift"]
period_ns = 3.2                  # clk_root divided by 4
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = "hclk"
modes = ["func", "shift"]
period_ns = 4.0                  # 250 MHz fabric clock
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift"]
period_ns = 10.0                 # 100 MHz, scan shift only
uncertainty_ns = [0.008, 0.300]

# Port budgets, functional mode: the neighbours' delays are the same
# absolute figures as at 1,125 MHz

[[timing.port]]
name = ["ch0_*", "ch1_*"]        # ingress, captured on clk_d2
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["eg_*"]                  # egress data and eg_ready, on clk_d4
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["div_sync"]              # divider phase, on clk_root
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]                 # AHB-Lite on hclk
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in both modes, 30% of their clock's period for the tester

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Functional ports in scan shift, where they carry no traffic

[[timing.port]]
name = ["ch0_*", "ch1_*", "eg_*", "div_sync", "ahb_*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, in both modes

[[timing.port]]
name = ["clk_root", "hclk", "scan_clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency from the testbench's FIGURE lines

[[goal]]
figure = "bench_commits_per_cycle"   # sustained workload: merge commits per clk_root cycle
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"  # worst run: first ingress word to first egress word, in order, no contention
max = 40

# Outline: release 2.0's compact die (239.544 x 150.660 um, 36,089.7 um2)
# within the compact derivative's bound

[[goal]]
figure = "die_area_um2"
max = 36124.0

# Power on the sustained workload at 1,250 MHz: about 14% below the
# 1,250 MHz grade's 128.4 mW, with the same workload and macro figures

[[goal]]
figure = "power_mw"
max = 110.0
