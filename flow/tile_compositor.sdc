# The flow times the functional mode with scan enable and test mode left free, so that the
# resizer also repairs hold on the shift paths. Sign-off holds them in each mode.
set ::scan_free 1
source constraints/func.sdc

# Test mode is static while the clocks run at speed, so its path through the scan_out gates
# is not timed here. Scan enable stays timed, so that every shift enable pin is constrained.
set_false_path -from [get_ports scan_mode]

# Scan enable switches only between shift and capture, at the 100 MHz shift rate, and the
# shift mode checks its setup. Here it keeps a tenth of the core period outside, so that its
# wide buffer tree does not crowd the functional paths out of the setup repair.
set_input_delay {*}$core_clock -max [expr {0.10 * $core_period}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]

# DATA NET RULES
# Below the Liberty limit of 320 ps, so that repair_design splits weak, heavily loaded nets into
# trees before repair_timing sizes the paths. In run second_route two INVx1 cells drove 8 and 9
# loads at up to 165 ps and a BUFx6f drove 64 loads on the worst path, and the routed wires then
# cost those stages most of the 38 ps lost after global routing. The values are set by stage in
# the flow's settings.
set_max_transition $::env(DATA_MAX_TRANSITION) [current_design]
set_max_fanout $::env(DATA_MAX_FANOUT) [current_design]
