# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so the banks take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# TEST CONTROLS
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates.
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# SCAN CHAINS
set scan_share 0.40
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester holds these steady while the chains shift.
set port_share 0.40
set held_inputs [get_ports {rst_n slice_id[*] req_valid req_data[*] rej_credit xcredit_valid xcredit_chan[*] cpl0_valid cpl0_data[*] cpl1_valid cpl1_data[*] cfg_valid cfg_op[*] cfg_all cfg_slice[*] cfg_index[*] cfg_slot[*] cfg_raw cfg_wdata[*] ctl_bucket_shift[*] ctl_interleave[*]}]
set held_outputs [get_ports {req_credit rej_valid rej_data[*] xreq_valid xreq_chan[*] xreq_data[*] cfg_done cfg_rdata_valid cfg_rdata[*] stat_clearing stat_underflow}]
set_input_delay {*}$outside -max [expr {$port_share * $clk_period}] $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
