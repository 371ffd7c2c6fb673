# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
# Each clock shifts its own chains from its own port, so no chain crosses between them.
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set mgmt_period 5000
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 150 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLOCK CROSSINGS
# The synchronizer flops are not on any chain, and the tester runs the two clocks from separate sources, so the bridge crossing keeps its functional bound and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The same holds for the crossing back into the management domain.
set_max_delay $mgmt_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

set core_outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# SCAN CHAINS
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

# RESETS
# Each reset pin reaches only its reset synchronizer's clears, as in functional mode, so its wire is
# bounded to one period and has no removal check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# FUNCTIONAL PORTS
# The tester holds these steady while the chains shift.
set port_share 0.40
set core_inputs [get_ports {host_req_valid[*] host_req_data[*] host_rej_credit[*] chan_req_credit[*] chan_cpl_valid[*] chan_cpl_data[*]}]
set core_outputs [get_ports {host_req_credit[*] host_rej_valid[*] host_rej_data[*] chan_req_valid[*] chan_req_data[*] chan_cpl_credit[*]}]
set_input_delay {*}$core_outside -max [expr {$port_share * $clk_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {$port_share * $clk_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set mgmt_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set mgmt_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$mgmt_outside -max [expr {$port_share * $mgmt_period}] $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max [expr {$port_share * $mgmt_period}] $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
