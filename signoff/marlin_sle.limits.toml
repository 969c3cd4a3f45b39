# Marlin-SLE sign-off limits, from the specification's targets
kind = "block"
kit = "sky130hd"

# Ceiling of twice the planned 37,000 cells, since synthesis settings alone move the count by half
cells = 74000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

# Scan shift, every clock port at 20 MHz
[[timing.clock]]
name = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Lane words, valid 5.0 ns after the lane clock at the pin
[[timing.port]]
name = ["lane0_data*", "lane1_data*", "lane2_data*", "lane3_data*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"

# DAC word
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

# Sweep trigger and status
[[timing.port]]
name = ["sweep_trig"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["status*"]
modes = ["func"]
output_ns = [0.0, 6.25]

# Register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Scan ports in functional mode, on their chain's clock
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.25]
optional = true

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.25]
optional = true

# Every port in scan shift, 40% of the 50 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Outline fixed at RTL freeze, 3,149.16 x 2,102.56 um
[[goal]]
figure = "die_area_um2"
min = 6621000
max = 6621600

# Eight 512x32 SRAMs of 683.1 x 416.54 um
[[goal]]
figure = "macro_area_um2"
min = 2276000

[[goal]]
figure = "bench_max_trigger_to_drive_cycles"
max = 9

[[goal]]
figure = "bench_max_update_cycles"
max = 1024

[[goal]]
figure = "bench_max_deskew_latency_spread_cycles"
max = 1

[[goal]]
figure = "bench_drive_samples_per_kcycle"
min = 4000
