# The flow times the functional mode with scan enable and test mode left free, so that the
# resizer also repairs hold on the shift paths. Sign-off holds them in each mode.
set ::scan_free 1
source constraints/func.sdc

# Test mode is static while the clocks run at speed, so its path through the scan_out gates
# is not timed here. Scan enable stays timed, so that every shift enable pin is constrained.
set_false_path -from [get_ports scan_mode]

# Scan enable switches only between shift and capture, at the 100 MHz shift rate, and the
# shift mode checks its setup and hold. Here it keeps a tenth of the core period outside, so
# that its wide buffer tree does not crowd the functional paths out of the setup repair.
set_input_delay {*}$core_clock -max [expr {0.10 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]

# Against core_clk, scan enable reaches the lane scan flops and clock gates only across the lane
# crossings, whose hold is not checked. Each lane's pins take it against their own clock too, for
# hold only: their setup stays under the crossing bound, since the falling-edge capture flops
# would leave it half a lane period here.
foreach lane $lanes {
  set_input_delay {*}[at_mean_arrival rx_clk$lane] -add_delay -min 0.0 [get_ports scan_en]
}

# As in the shift mode, a lane's delay is checked for hold only at its own pins. The lanes meet
# each other and cfg_clk nowhere else, and a launch against another tree would only add the
# difference between the trees' mean arrivals.
set lane_clocks [lmap lane $lanes { string cat rx_clk $lane }]
foreach clock $lane_clocks {
  set others [lsearch -all -inline -exact -not [concat cfg_clk $lane_clocks] $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $others]
}

# DATA NET RULES
# Below the Liberty limit of 320 ps, so that repair_design splits weak, heavily loaded nets into
# trees before repair_timing sizes the paths. In run second_route two INVx1 cells drove 8 and 9
# loads at up to 165 ps and a BUFx6f drove 64 loads on the worst path, and the routed wires then
# cost those stages most of the 38 ps lost after global routing. The values are set by stage in
# the flow's settings.
set_max_transition $::env(DATA_MAX_TRANSITION) [current_design]
set_max_fanout $::env(DATA_MAX_FANOUT) [current_design]
