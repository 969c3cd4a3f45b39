# Scan shift mode

# Clocks, every clock port at the 50 ns shift period
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name lane0_clk -period 50.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 50.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 50.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 50.0 [get_ports lane3_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

# Scan enable held active, so every scan flip-flop shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode held active, so the clock gates are open and each reset synchronizer follows its pin
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk} { set side($clock) [at_mean_arrival $clock] }

# Every port gets 20 ns outside, 40% of the shift period, on the clock of the registers behind it
foreach lane {0 1 2 3} {
    set_input_delay {*}$side(lane${lane}_clk) -max 20.0 [get_ports lane${lane}_data*]
    set_input_delay {*}$side(lane${lane}_clk) -min 0.0 [get_ports lane${lane}_data*]
}
set_output_delay {*}$side(core_clk) -max 20.0 [get_ports {dac_data* dac_valid status*}]
set_output_delay {*}$side(core_clk) -min 0.0 [get_ports {dac_data* dac_valid status*}]
set_input_delay {*}$side(core_clk) -max 20.0 [get_ports {sweep_trig scan_en test_mode}]
set_input_delay {*}$side(core_clk) -min 0.0 [get_ports {sweep_trig scan_en test_mode}]
set_input_delay {*}$side(cfg_clk) -max 20.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$side(cfg_clk) -min 0.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$side(cfg_clk) -max 20.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$side(cfg_clk) -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# Resets held released by the tester through the whole shift, since an asserted reset would clear
# the chains. Timed as inputs with no minimum delay, lane2_rst_n missed removal by 0.47 ns at ss
# (run signoff-1) on a transition that shift never makes. Func mode times every reset.
set_case_analysis 1 [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n cfg_rst_n}]

# Scan chains: 0 to 7 on core_clk, 8 to 11 on the lane clocks, 12 on cfg_clk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane0_clk lane1_clk lane2_clk lane3_clk cfg_clk}
for {set chain 0} {$chain < 13} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set_input_delay {*}$side($clock) -max 20.0 [get_ports scan_in[$chain]]
    set_input_delay {*}$side($clock) -min 0.0 [get_ports scan_in[$chain]]
    set_output_delay {*}$side($clock) -max 20.0 [get_ports scan_out[$chain]]
    set_output_delay {*}$side($clock) -min 0.0 [get_ports scan_out[$chain]]
}
