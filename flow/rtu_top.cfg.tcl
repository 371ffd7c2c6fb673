# LIBRARIES
set vt_list {LVT RVT SLVT}
# The slice's views stand beside the top's build folder; scripts run without a build folder (the floorplan
# check) take the default one.
set slice_views [file join [file dirname [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/rtu_top"}]] rtu_slice views]
set macro_lefs [list $slice_views/rtu_slice.lef]
set macro_libs [list $slice_views/rtu_slice_CORNER.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R}
set mode_sdc constraints/rtu_top.func.sdc

# FLOORPLAN
# Slice origins step in 0.432 um (sites and M5 tracks) across and 2.16 um (rows and M4 tracks) up.
set grid_x 0.432
set grid_y 2.16
set site_width 0.054
set core_margin 2.16
set aspect_ratio 1.26
set least_east_width 122.0
set slice_channel 8.64
set spine_height 60.48
set macro_halo 2.16
set keepout_size 40.0
# Farthest that the crossbar stations of columns 0 and 1 stand west of the east region, in um. Their
# queues stand beside them, and each channel's output multiplexer reaches from the westmost queue to the
# channel's output register: at 200 um that path missed setup by 10 to 24 ps at ten descriptors.
set x0_reach 170.0

# PINS
set pin_layer_vertical M5
set register_pin_span 24.0
set pin_layers_horizontal {M4 M6}

# TEST PORTS
# Held by case analysis in each mode, and repaired for slew and load like any other net.
set held_ports {scan_en test_mode}
# Percent of each slew limit kept in hand by the repair on global routes.
set slew_margin 5

# SCAN
# Clock of each of the top's own chains. The slices' chains follow on the next ports, four a slice.
set scan_chain_clocks {clk clk clk mgmt_clk}

# ROUTING
set signal_layers M2-M7
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set grid_top_layer M9

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# Each slice's clock pin is balanced by the insertion delay in its timing view.
set clock_layers M4-M7
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set clock_max_slew 45
set early_clock_macros {}
set hold_margin 10
# Leaves of port registers that arrive more than this before the registers' mean on the global routes
# get delay stages (flow/port_clocks.tcl); sign-off allows 34 ps about the port registers' own mean.
set port_clock_tolerance 8

# ROUTING
set layer_adjustments {M2 0.3 M3 0.2}
set routed_hold_margin 5
# Setup slack in hand on extracted wires, for what sign-off reads differently from the flow.
set routed_setup_margin 10
# A hold buffer's delay at FF as a share of its delay at SS, taken high: BUFx4 and BUFx2 run 0.42 to 0.45.
set hold_trim_share 0.6
# The slice clock pins' mean and each trunk column on extracted wires (flow/rtu_top.trunk_trim.tcl).
set trunk_trim_tolerance 4
# Delay of one BUFx4 stage in front of a trunk buffer at SS, measured on the layouts of 499bdbc (21.6 to 21.9 ps).
set trunk_stage_delay 22
# Highest slew at the slice clock pins at SS that a column buffer's size may bring, in ps: sign-off's
# limit on clock-pin slew is 60 ps at TT, where slews are lower than at SS.
set trunk_pin_max_slew 60
