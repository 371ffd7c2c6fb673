# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# CORE CLOCK
set clk_period 680
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20.4 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MANAGEMENT CLOCK
set mgmt_period 4000
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 120 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers and clock gates take their functional inputs while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both reset pins are asynchronous and reach only the clears of their own reset synchronizers, so each
# wire is bounded to its domain's period and has no hold check. The slices' resets start at the
# top's stage registers and are timed against the slice's view like any other slice port.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# CLOCK CROSSINGS
# The register bridge sends its request toggle through rtu_sync and holds address, data and write enable until the acknowledge returns, so the crossing into clk needs a wire within one core period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The acknowledge, read data and core reset status return through rtu_sync and held registers the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# HOST LINKS
set host_budget 340
set host_inputs [get_ports {host_req_valid[*] host_req_data[*] host_rej_credit[*]}]
set host_outputs [get_ports {host_req_credit[*] host_rej_valid[*] host_rej_data[*]}]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# CHANNEL REQUESTS
set channel_request_budget 300
set_output_delay {*}$core_outside -max $channel_request_budget [get_ports {chan_req_valid[*] chan_req_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {chan_req_valid[*] chan_req_data[*]}]
set_input_delay {*}$core_outside -max $channel_request_budget [get_ports {chan_req_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {chan_req_credit[*]}]

# COMPLETIONS
set completion_budget 270
set_input_delay {*}$core_outside -max $completion_budget [get_ports {chan_cpl_valid[*] chan_cpl_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {chan_cpl_valid[*] chan_cpl_data[*]}]
set_output_delay {*}$core_outside -max $completion_budget [get_ports {chan_cpl_credit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {chan_cpl_credit[*]}]

# REGISTER PORT
set register_budget 1600
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$mgmt_outside -max $register_budget $register_inputs
set_input_delay {*}$mgmt_outside -min 0 $register_inputs
set_output_delay {*}$mgmt_outside -max $register_budget $register_outputs
set_output_delay {*}$mgmt_outside -min 0 $register_outputs

# SCAN PORTS
# Chain 3 is the management clock's, every other chain the core clock's.
set scan_share 0.40
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mgmt_outside -max [expr {$scan_share * $mgmt_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$mgmt_outside -max [expr {$scan_share * $mgmt_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[3]}]

# Functional mode holds scan_en at 0, so every scan flop takes its D input and no value on a
# scan port reaches a register or comes from one in this mode. These setup paths are timed in
# the shift mode at 5 ns instead; hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
