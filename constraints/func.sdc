# Times in ps, capacitances in fF.

set core_period 889.0
set cfg_period [expr {2 * $core_period}]
set lane_period 1000.0
set lanes {0 1 2 3}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 53.4 [get_clocks cfg_clk]
set_clock_uncertainty -setup 30.0 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8.0 [all_clocks]

# SCAN OFF
# Scan shift and test mode stay low in functional operation. The flow reads this file with
# scan_free set, so that the shift paths are repaired for hold along with the functional ones.
if {![info exists ::scan_free]} {
  # scan enable and test mode are held low outside the scan test
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# BOUNDARY
# The hand-off timing views are written without input drivers, since a timing model counts the
# driver's delay into every arc.
if {![info exists ::without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl

# LANES
# Each bit is valid from 170 ps before to 170 ps after every edge at the pins, so from the edge
# before it the bit settles at most 330 ps later and changes no earlier than 170 ps.
foreach lane $lanes {
  set lane_inputs [get_ports [list rx_data${lane}* rx_ctl$lane]]
  set_input_delay -clock rx_clk$lane -max 330.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 170.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -add_delay -max 330.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -clock_fall -add_delay -min 170.0 $lane_inputs
}

# Lane words cross into the core through the FIFO macros and their pointers through two-flop
# synchronizers. The lane clocks are asynchronous to the core, so each crossing is bounded
# to one core period of data path and hold across it is not checked.
foreach lane $lanes {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# AXI4-STREAM OUTPUT
set stream_clock [at_mean_arrival core_clk]
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$stream_clock -max 400.0 $stream_inputs
set_input_delay {*}$stream_clock -min 0.0 $stream_inputs
set_output_delay {*}$stream_clock -max 400.0 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs

# AXI4-LITE REGISTERS
set register_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register_clock -max 980.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 980.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# RESETS
# Each reset enters its own synchronizer, timed at 45% of its clock's period
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports core_rst_n]

set cfg_clock [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_clock -max [expr {0.45 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports cfg_rst_n]

foreach lane $lanes {
  set lane_clock [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$lane_clock -max [expr {0.45 * $lane_period}] [get_ports rx_rst_n$lane]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports rx_rst_n$lane]
}

# SCAN PORTS
if {![info exists ::scan_free]} {
  set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_mode}]
}

# Chains 0 to 3 shift on the lane clocks, chain 4 on cfg_clk and chains 5 to 11 on core_clk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  if {$chain < 4} {
    set chain_clock [at_mean_arrival rx_clk$chain]
    set chain_period $lane_period
  } elseif {$chain == 4} {
    set chain_clock $cfg_clock
    set chain_period $cfg_period
  } else {
    set chain_clock $core_clock
    set chain_period $core_period
  }
  set_input_delay {*}$chain_clock -max [expr {0.45 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max [expr {0.45 * $chain_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable is low in this mode, so no scan flop takes its shift input and only hold
# is checked from scan_in. The shift mode times these paths at the test clock.
set_false_path -setup -from [get_ports scan_in*]
