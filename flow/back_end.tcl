# Marlin-SLE back-end settings: clock trees, routing, ECO and filler. Sourced after settings.tcl
# by the stages from clock tree synthesis on, so that a change here leaves placement standing.

# Core clock tree. Each level groups the level below by count and by extent in um: sinks for each
# ungated leaf, registers for each gate clone, clones for each mid, mids or leaves for each
# distribution point. Up to trunk_share points within trunk_share_extent um share a trunk, each port
# buffer drives up to port_fanout trunks, and a trunk has a clkinv_16 about every trunk_stage um.
set leaf_size 12
set leaf_master clkinv_8
set gated_leaf_size 6
set leaf_extent 50.0
set mid_size 8
set mid_extent 150.0
set mid_master clkinv_8
set point_size 8
set leaf_point_size 16
set point_extent 500.0
set point_master clkinv_16
set port_fanout 4
set trunk_stage 1000.0
set trunk_share 4
set trunk_share_extent 600.0

# Buffer trees for the clock gates' enable and test inputs (signal_tree in flow/cts.tcl): up to
# enable_tree_size loads for each buffer, within enable_tree_extent um at the first level (a mid's
# extent), with a master for each level and the last for the levels above
set enable_tree_size 8
set enable_tree_extent 150.0
set enable_tree_masters {buf_4 buf_8 buf_12}

# Planning figures at ss with the late derate, in ns: pin and port, trunk per mm on each layer, and
# the local levels of a gated register (point, mid, clone) and of an ungated sink (point, leaf). The
# trunk costs are those of a lone routed trunk (run trial-trunk-1), without the coupling to the
# data beside it.
set port_delay 0.70
set trunk_cost {met3 0.249 met4 0.266}
set local_delay {gated 1.45 ungated 1.0}

# Balancing at the slow corner. Points whose latest sink is drive_step ns or more early step down
# their masters, in up to drive_passes passes, as long as their loads' slew stays within
# leaf_slew_limit. Then points, and after them mids and ungated leaves, that still lag the target
# get stages of their level's master ahead of them, counted at the most such a stage took (clkbuf_16
# 0.20 to 0.36 ns, clkbuf_2 0.17 to 0.36 ns), in up to balance_passes passes. Mids and leaves do not
# step down, because a smaller input at a mid speeds up every other branch of its point: in run
# tree-6c that took the skew from 0.349 to 0.541 ns.
set point_masters {clkinv_16 clkinv_8}
set drive_step 0.05
set drive_passes 3
set point_stage_master clkbuf_16
set point_stage_delay 0.36
set mid_stage_master clkbuf_2
set mid_stage_delay 0.36
set balance_passes 3


# Routing: global-route capacity adjustments on met1 to met4 (the lower layers lose more capacity
# to cell pins and the met1 rails), and the hold margin of repair on global-route parasitics
# (flow/global_route.tcl). With the core tree's nets routed first, 0.35 and 0.3 on met1 and met2
# and 50 extra iterations ended global routing with no overflow; 0.45 and 0.35 with 20 left 78
# (record tree-6, runs tree-6d and groute-3).
set route_adjustments {met1 0.35 met2 0.3 met3 0.1 met4 0.1}
# On a routed database the wires already hold their pin access, so the ECO rounds' incremental
# global routing reserves less. With the values above, a replay of rc-3's second round saw
# congestion and gave rerouted nets guides up to 2,325 um longer, and nets crossed SRAMs on met1 and
# met2 (record eco-route-1).
set eco_route_adjustments {met1 0.1 met2 0.05 met3 0.0 met4 0.0}
set route_hold_margin 0.05

# Extra global-routing iterations against overflow
set route_iterations 50

# Antenna repair: jumpers on the guides after global routing, one diode at each failing pin after
# detailed routing (flow/antenna.tcl), and again in each ECO round; the margin in percent on the
# rule's ratio
set antenna_margin 10
# Diodes in each ECO round, in up to eco_antenna_passes passes of diodes and routing. repair_antennas
# sizes its diodes to the ratio: on closure-1 a pass put 3,736 of them on 842 nets, and detailed
# routing still had 1,237 violations (met1 shorts) after eight iterations. The round now puts one
# diode at each pin that the check names (flow/diodes.tcl): on closure-2's routed design that was
# 945 diodes, detailed routing ended clean, and the check fell from 814 nets to 178 (run
# antenna-1). The pins left are on long nets that one diode cannot cure.
set antenna_diodes 1
set eco_antenna_passes 1

# Routing in each ECO round: where the router ends with violations, the nets that they name are
# routed afresh and the signal nets whose guides pass within eco_route_halo um of them (twice that
# on the second try) are routed again, up to eco_route_retries times, and violations left after
# that stop the stage
set eco_route_retries 2
set eco_route_halo 20.0

# Access points the router computes for each pin, at least. With its default, detailed routing of
# run rc-17 reached SRAM u_corr_odd's web0 pin, which lies between two met3 tracks, by a met3 wire
# that overlapped it 0.19 um (NS Metal), and neither retries nor via-in-pin on met2 and met3 cleared
# it (runs rc-17, dr-vip-1); with 5, the same global-route database routed with no violation (run
# dr-access-1). Detailed routing and the ECO rounds' routing take it.
set route_min_access_points 5
# Nets with a met1 or met2 guide more than eco_macro_margin um inside an SRAM are routed afresh
# before each ECO routing
set eco_macro_margin 10.0

# Filler cells, widest first
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ECO on the routed database (two repair rounds, a buffering round and a sizing round, the
# Makefile's 12_eco targets): the hold margin of its repair, and the largest move in sites and rows
# of a new cell at legalization. Diodes at the SRAMs' pins found no place within the placer's
# default of 500 sites and 100 rows (DPL-0036).
set eco_hold_margin 0.02

# Clock edits in the ECO round at the slow corner, with the late derate: leaves with a sink slower
# than leaf_slew_limit ns step up. At 0.25 ns the slow corner picked out exactly the 24 pins that
# missed 150 ps at the typical corner in run signoff-2. port_skew_target and port_leaf_reach serve
# hang_port_registers, which the round does not call.
set port_skew_target 0.3
set port_leaf_reach 600.0
set leaf_slew_limit 0.23
set eco_displacement {2000 400}

# The buffering round (flow/route_buffers.py): a buffer of route_buffer_master on the routed wire
# wherever more than route_buffer_span um of it would hang below one driver. At ss a buf_8 drives
# 800 um of met1 to met4 wire (about 0.7 kohm and 0.15 pF) with its loads within the 0.75 ns slew
# limit; the sizing round after it steps up any that miss.
set route_buffer_span 800
set route_buffer_master sky130_fd_sc_hd__buf_8
# Nets on paths with less setup slack than this (ns) keep their wires for the sizing round. With
# every missing net buffered, rc-6's round-2 input went from -3.532 ns to -2.566 ns and the sizing
# round then reached only -1.972 ns, since the buffers' new segments were routed round the rows again
# (status[3] behind 0.47 pF on one of them; run eco-buffer-1).
set route_buffer_slack 0.5
# The second buffering round (ECO_BUFFER_ROOT=1) routes its pieces in corridors on a design that
# meets setup, and takes every net that still misses: with the filter at 0.5 ns, rc-7's data kept 3
# antenna nets and a net with 2.82 ns of slew (run eco-root-1), with it at 0 none (run eco-root-2)
set route_buffer_slack_second 0.0
# Half-width (um) of the route corridor that each buffered piece keeps over its part of the old wire
# (guide_corridors in flow/route_buffers.tcl), before it is taken out to the global-routing cells
set route_corridor_halo 3.0
# Capacitance margin (pF) on the SRAM's outputs in the last buffering round and the sizing round after
# it (ECO_CAP_MARGIN=1). These rounds read their misses from report_check_types, whose violator
# filter compares a capacitance slack in farads against zero with OpenSTA's fuzzy tolerance of 1e-15,
# so that a miss under 1 fF is not a violator. The SRAM's dout pins have a limit of only 27.56 fF:
# rc-9's sign-off found u_corr_odd/u_macro/dout0[17] at 28.17 fF, where both rounds read no miss on
# the same parasitics (report_check_types -verbose alone showed the pin at -0.61 fF). With the limit
# 2 fF lower, such a net is a miss of at least 1.4 fF, and the buffering round puts a buffer at its
# driver.
set sram_cap_margin 0.002
# Passes of driver upsizing in the sizing round (upsize_drivers in flow/eco.tcl), one drive step each
set eco_upsize_passes 3
