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

# Every slice port is registered inside, so each port takes a share of the period from outside, counted
# from the mean arrival at the slice's registers. Each share is the top's need at that pin in the flat
# runs of both routed levels plus 10 ps, the larger of two successive layouts, limited so that the slice
# keeps 10 ps over its own need; the derivation and the ports where the two needs exceed the period are
# in doc/bus_plan.rst.
set outside [at_mean_arrival clk]

# CORE RESET
# The top drives rst_n from a stage register beside the pin, and the pin reaches only the reset
# synchronizer's clears, so its release is timed like data: recovery against the maximum, removal
# against the minimum.
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# HOST REQUEST LINK
set_input_delay {*}$outside -max [expr {0.47 * $clk_period}] [get_ports req_valid]
set_input_delay {*}$outside -min 0 [get_ports req_valid]
set_input_delay {*}$outside -max [expr {0.64 * $clk_period}] [get_ports {req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_data[*]}]
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# REJECT LINK
set_output_delay {*}$outside -max [expr {0.62 * $clk_period}] [get_ports rej_valid]
set_output_delay {*}$outside -min 0 [get_ports rej_valid]
set_output_delay {*}$outside -max [expr {0.63 * $clk_period}] [get_ports {rej_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rej_data[*]}]
set_input_delay {*}$outside -max [expr {0.54 * $clk_period}] [get_ports rej_credit]
set_input_delay {*}$outside -min 0 [get_ports rej_credit]

# CROSSBAR LINK
set_output_delay {*}$outside -max [expr {0.62 * $clk_period}] [get_ports xreq_valid]
set_output_delay {*}$outside -min 0 [get_ports xreq_valid]
set_output_delay {*}$outside -max [expr {0.59 * $clk_period}] [get_ports {xreq_chan[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xreq_chan[*]}]
set_output_delay {*}$outside -max [expr {0.53 * $clk_period}] [get_ports {xreq_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xreq_data[*]}]
set_input_delay {*}$outside -max [expr {0.62 * $clk_period}] [get_ports xcredit_valid]
set_input_delay {*}$outside -min 0 [get_ports xcredit_valid]
set_input_delay {*}$outside -max [expr {0.63 * $clk_period}] [get_ports {xcredit_chan[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xcredit_chan[*]}]

# COMPLETIONS
set_input_delay {*}$outside -max [expr {0.58 * $clk_period}] [get_ports cpl0_valid]
set_input_delay {*}$outside -min 0 [get_ports cpl0_valid]
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports {cpl0_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cpl0_data[*]}]
set_input_delay {*}$outside -max [expr {0.57 * $clk_period}] [get_ports cpl1_valid]
set_input_delay {*}$outside -min 0 [get_ports cpl1_valid]
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] [get_ports {cpl1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cpl1_data[*]}]

# CONFIGURATION BUS AND STATUS
# slice_id is tied at the top; it keeps the configuration bus's former share.
set_input_delay {*}$outside -max [expr {0.47 * $clk_period}] [get_ports {slice_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id[*]}]
set_input_delay {*}$outside -max [expr {0.51 * $clk_period}] [get_ports cfg_valid]
set_input_delay {*}$outside -min 0 [get_ports cfg_valid]
set_input_delay {*}$outside -max [expr {0.58 * $clk_period}] [get_ports {cfg_op[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_op[*]}]
set_input_delay {*}$outside -max [expr {0.58 * $clk_period}] [get_ports cfg_all]
set_input_delay {*}$outside -min 0 [get_ports cfg_all]
set_input_delay {*}$outside -max [expr {0.62 * $clk_period}] [get_ports {cfg_slice[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_slice[*]}]
set_input_delay {*}$outside -max [expr {0.63 * $clk_period}] [get_ports {cfg_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_index[*]}]
set_input_delay {*}$outside -max [expr {0.56 * $clk_period}] [get_ports {cfg_slot[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_slot[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] [get_ports cfg_raw]
set_input_delay {*}$outside -min 0 [get_ports cfg_raw]
set_input_delay {*}$outside -max [expr {0.66 * $clk_period}] [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.62 * $clk_period}] [get_ports {ctl_bucket_shift[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_bucket_shift[*]}]
set_input_delay {*}$outside -max [expr {0.56 * $clk_period}] [get_ports {ctl_interleave[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_interleave[*]}]
set_output_delay {*}$outside -max [expr {0.61 * $clk_period}] [get_ports cfg_done]
set_output_delay {*}$outside -min 0 [get_ports cfg_done]
set_output_delay {*}$outside -max [expr {0.64 * $clk_period}] [get_ports cfg_rdata_valid]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata_valid]
set_output_delay {*}$outside -max [expr {0.61 * $clk_period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]
# The top's register of stat_clearing needs 8.8 ps more hold at FF than a zero minimum leaves it.
set_output_delay {*}$outside -max [expr {0.58 * $clk_period}] [get_ports stat_clearing]
set_output_delay {*}$outside -min -10 [get_ports stat_clearing]
set_output_delay {*}$outside -max [expr {0.69 * $clk_period}] [get_ports stat_underflow]
set_output_delay {*}$outside -min 0 [get_ports stat_underflow]

# SCAN PORTS
set scan_share 0.40
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional mode holds scan_en at 0, so every scan flop takes its D input and no value on a
# scan port reaches a register or comes from one in this mode. These setup paths are timed in
# the shift mode at 5 ns instead; hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
