# Constraints shared by the func and shift modes, read after the mode's clocks and case analysis

# Clock uncertainty
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk} {
    set_clock_uncertainty -setup 0.375 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Lane buffers
# The Gray pointers cross between each lane clock and core_clk through two-flop synchronizers, and the
# buffer words are read only behind the synchronized write pointer. The six clocks are asynchronous,
# so each crossing gets a 10 ns bound in place of a clock relation, and no hold check.
foreach lane {0 1 2 3} {
    # Write pointer and buffer words into the core, bounded to 10 ns
    set_max_delay 10 -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    # Write pointer and buffer words into the core, asynchronous, so no hold check
    set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
    # Read pointer and the core's reset state back to the lane, bounded to 10 ns
    set_max_delay 10 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
    # Read pointer and the core's reset state back to the lane, asynchronous, so no hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# Register port
# Request toggle and held request into the core, through a synchronizer and qualified by it
set_max_delay 10 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Request toggle and held request into the core, asynchronous, so no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Acknowledge toggle and held read data back to cfg_clk, through a synchronizer and qualified by it
set_max_delay 10 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Acknowledge toggle and held read data back to cfg_clk, asynchronous, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Slew
# The SRAM's Liberty is characterized only up to 0.04 ns of input slew, which no cell meets at ss
# over a macro-sized wire. OpenSTA takes no limit on a pin, so the design-wide limit below is the
# one that the SRAM pins are held to.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
