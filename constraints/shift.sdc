# Times in ps, capacitances in fF.

set shift_period 10000.0
set lanes {0 1 2 3}

# CLOCKS
# The tester drives all six clocks at 100 MHz
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $shift_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# SCAN ON
# Test mode stays high for the whole test. Scan enable switches between shift and capture and
# is timed at its port below.
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# LANE CROSSINGS
# Chains never mix domains, and the functional paths between a lane and the core stay
# asynchronous in the test too, so each is bounded to one shift period with hold unchecked.
foreach lane $lanes {
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# PORTS
# Every port has 30% of the shift period outside the block
set outside [expr {0.30 * $shift_period}]
set core_clock [at_mean_arrival core_clk]
set cfg_clock [at_mean_arrival cfg_clk]

set clock_arrivals [dict create core_clk $core_clock cfg_clk $cfg_clock]
foreach lane $lanes {
  set lane_clock [at_mean_arrival rx_clk$lane]
  dict set clock_arrivals rx_clk$lane $lane_clock
  set lane_inputs [get_ports [list rx_data${lane}* rx_ctl$lane rx_rst_n$lane]]
  set_input_delay {*}$lane_clock -max $outside $lane_inputs
  set_input_delay {*}$lane_clock -min 0.0 $lane_inputs
}

set core_inputs [get_ports {m_axis_tready core_rst_n scan_mode}]
set core_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max $outside $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $outside $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set cfg_inputs [concat [get_ports cfg_rst_n] [get_ports -filter "direction == input" s_axil_*]]
set cfg_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max $outside $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max $outside $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# SCAN ENABLE
# Scan enable reaches the scan flops and clock gates of all six domains, so it has the port
# budget against each clock.
set scan_enable [get_ports scan_en]
dict for {clock arrival} $clock_arrivals {
  set_input_delay {*}$arrival -add_delay -max $outside $scan_enable
  set_input_delay {*}$arrival -add_delay -min 0.0 $scan_enable
}

# The lanes meet each other and cfg_clk only at scan enable's pins. The chip keeps scan enable
# within its budget against every clock at once, so those pins are checked for hold against their
# own clock only, since a launch against another tree would only add the difference between the
# trees' mean arrivals. Setup keeps every launch. The same exceptions through scan_en would find
# no path in OpenSTA once a search between two clocks has run, so they are set between the clocks.
set lane_clocks [lmap lane $lanes { string cat rx_clk $lane }]
foreach clock $lane_clocks {
  set others [lsearch -all -inline -exact -not [concat cfg_clk $lane_clocks] $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $others]
}
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks $lane_clocks]

# Chains 0 to 3 shift on the lane clocks, chain 4 on cfg_clk and chains 5 to 11 on core_clk
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11} {
  if {$chain < 4} {
    set chain_clock [dict get $clock_arrivals rx_clk$chain]
  } elseif {$chain == 4} {
    set chain_clock $cfg_clock
  } else {
    set chain_clock $core_clock
  }
  set_input_delay {*}$chain_clock -max $outside [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $outside [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
