# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# CORE CLOCK
set clk_period 680
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20.4 [get_clocks clk]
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
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer and clock gates take their functional inputs while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every slice port is registered inside, so each interface below takes a share of the period from outside.
# The shares are the outside parts of the station hops derived in doc/bus_plan.rst (slice port budgets).
set outside [at_mean_arrival clk]

# CORE RESET
# The top drives rst_n from a stage register beside the pin, and the pin reaches only the reset
# synchronizer's clears, so its release is timed like data: recovery against the maximum, removal
# against the minimum.
set reset_input_share 0.40
set_input_delay {*}$outside -max [expr {$reset_input_share * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# HOST REQUEST LINK
set host_input_share 0.43
set host_output_share 0.40
set_input_delay {*}$outside -max [expr {$host_input_share * $clk_period}] [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max [expr {$host_output_share * $clk_period}] [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# REJECT LINK
set_output_delay {*}$outside -max [expr {$host_output_share * $clk_period}] [get_ports {rej_valid rej_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rej_valid rej_data*}]
set_input_delay {*}$outside -max [expr {$host_input_share * $clk_period}] [get_ports rej_credit]
set_input_delay {*}$outside -min 0 [get_ports rej_credit]

# CROSSBAR LINK
set crossbar_input_share 0.43
set crossbar_output_share 0.40
set_output_delay {*}$outside -max [expr {$crossbar_output_share * $clk_period}] [get_ports {xreq_valid xreq_chan* xreq_data*}]
set_output_delay {*}$outside -min 0 [get_ports {xreq_valid xreq_chan* xreq_data*}]
set_input_delay {*}$outside -max [expr {$crossbar_input_share * $clk_period}] [get_ports {xcredit_valid xcredit_chan*}]
set_input_delay {*}$outside -min 0 [get_ports {xcredit_valid xcredit_chan*}]

# COMPLETIONS
set completion_input_share 0.43
set_input_delay {*}$outside -max [expr {$completion_input_share * $clk_period}] [get_ports {cpl0_* cpl1_*}]
set_input_delay {*}$outside -min 0 [get_ports {cpl0_* cpl1_*}]

# CONFIGURATION BUS AND STATUS
set config_input_share 0.47
set config_output_share 0.45
set config_inputs [get_ports {slice_id* cfg_valid cfg_op* cfg_all cfg_slice* cfg_index* cfg_slot* cfg_raw cfg_wdata* ctl_bucket_shift* ctl_interleave*}]
set config_outputs [get_ports {cfg_done cfg_rdata_valid cfg_rdata* stat_clearing stat_underflow}]
set_input_delay {*}$outside -max [expr {$config_input_share * $clk_period}] $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max [expr {$config_output_share * $clk_period}] $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# SCAN PORTS
set scan_share 0.40
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional mode holds scan_en at 0, so every scan flop takes its D input and no value on a
# scan port reaches a register or comes from one in this mode. These setup paths are timed in
# the shift mode at 5 ns instead; hold stays timed here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
