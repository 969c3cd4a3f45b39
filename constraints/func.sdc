# Functional mode

# Clocks
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name lane0_clk -period 12.5 [get_ports lane0_clk]
create_clock -name lane1_clk -period 12.5 [get_ports lane1_clk]
create_clock -name lane2_clk -period 12.5 [get_ports lane2_clk]
create_clock -name lane3_clk -period 12.5 [get_ports lane3_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

# Test pins held inactive, so the scan muxes pass functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Test pins held inactive, so each reset synchronizer drives its domain
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set cfg_side [at_mean_arrival cfg_clk]

# Lane words, valid 5.0 ns after the lane clock at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane${lane}_clk -max 5.0 [get_ports lane${lane}_data*]
    set_input_delay -clock lane${lane}_clk -min 0.0 [get_ports lane${lane}_data*]
}

# DAC word
set_output_delay {*}$core_side -max 5.6 [get_ports {dac_data* dac_valid}]
set_output_delay {*}$core_side -min 0.0 [get_ports {dac_data* dac_valid}]

# Sweep trigger and status
set_input_delay {*}$core_side -max 6.25 [get_ports sweep_trig]
set_input_delay {*}$core_side -min 0.0 [get_ports sweep_trig]
set_output_delay {*}$core_side -max 6.25 [get_ports status*]
set_output_delay {*}$core_side -min 0.0 [get_ports status*]

# Register port
set_input_delay {*}$cfg_side -max 10.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_side -min 0.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_side -max 10.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_side -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Resets
# Each reset pin asserts asynchronously and is released through its domain's reset synchronizer.
# It starts at its domain's clock edge and is bounded to 10 ns, with no hold check.
foreach {reset clock} {core_rst_n core_clk lane0_rst_n lane0_clk lane1_rst_n lane1_clk
                       lane2_rst_n lane2_clk lane3_rst_n lane3_clk cfg_rst_n cfg_clk} {
    set_input_delay -clock $clock 0.0 [get_ports $reset]
}
set resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n cfg_rst_n}]
# Reset pins, asynchronous to every clock, bounded to 10 ns
set_max_delay 10 -ignore_clock_latency -from $resets
# Reset pins, asynchronous to every clock, so no hold check
set_false_path -hold -from $resets
# Reset pins clear the output registers at once, asynchronously to every clock, so an output's fall
# to its reset value has no clock edge to be timed against
set_false_path -from $resets -to [all_outputs]

# The synchronizers that assert with their pin (u_rst_core, u_rst_lane0 to 3, u_rst_cfg) never
# lower sync_q at a clock edge, so no path starts with that fall. Proof: at an edge with the pin
# high, meta_q loads 1 and sync_q loads meta_q; a low pin clears both at once. So once the pin has
# been low, meta_q = 0 implies sync_q = 0 (both cleared together, and an edge with the pin high
# sets meta_q), and sync_q can only fall at an edge from meta_q = 0 with sync_q = 1, which that
# rules out. Every reset pin is low at power-up (Marlin-SLE integration notes, section Resets).
# make prove-reset-fall proves it on the RTL by temporal induction (tests/reset_fall_proof.sv).
# Their rise at an edge, the release, is timed, and the pins' own paths keep their bound above.
# Traced through the clear arcs, that fall reached status[6] at -1.414 ns at global routing in run
# rc-18, through the status registers' clear.
set async_synchronizers [get_cells {u_rst_core/sync_q* u_rst_lane0/sync_q* u_rst_lane1/sync_q*
                                    u_rst_lane2/sync_q* u_rst_lane3/sync_q* u_rst_cfg/sync_q*}]
set_false_path -from $async_synchronizers -fall_through [get_pins -of_objects $async_synchronizers -filter "direction == output"]

# The core and register port take their reset at a clock edge, and each cleared register's change
# must reach the SRAM pins, clock gates and registers without reset before the next edge. Timing
# traces the clear and preset arcs so that these paths are checked like any other.
set ::sta_preset_clear_arcs_enabled 1

# Scan ports on their chain's clock: chains 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on cfg_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
foreach clock [lsort -unique $chain_clocks] { set chain_side($clock) [at_mean_arrival $clock] }
for {set chain 0} {$chain < 13} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay {*}$chain_side($clock) -max 6.25 [get_ports scan_in[$chain]]
    set_input_delay {*}$chain_side($clock) -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$chain_side($clock) -max 6.25 [get_ports scan_out[$chain]]
    set_output_delay {*}$chain_side($clock) -min 0.0 [get_ports scan_out[$chain]]
}
