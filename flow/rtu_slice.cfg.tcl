# LIBRARIES
set vt_list {LVT RVT SLVT}
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram_256x64.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_R}
set mode_sdc constraints/rtu_slice.func.sdc

# FLOORPLAN
# Rows are 0.27 um and the macros' M4 pins sit on the 0.048 um track grid, so macro rows step in 2.16 um.
set grid_y 2.16
set site_width 0.054
set core_margin 2.16
set cell_utilization 0.56
# Core width of the outline by descriptors per bucket, fixed once its first floorplan had sized it from
# the cell area at cell_utilization: 101.52 um at 10 (105.84 x 198.72 um die, release 1.1), and at 12
# the outline at RTL freeze (117.72 x 198.72 um die, release 1.0).
set frozen_core_widths {10 101.52 12 113.40}
set macro_halo 2.16
set bank_channel 4.32
set least_translate_width 10.8

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4

# TEST PORTS
# Held by case analysis in each mode, and repaired for slew and load like any other net.
set held_ports {scan_en test_mode}
# Percent of each slew limit kept in hand by the repair on global routes.
set slew_margin 5

# SCAN
# Clock of each chain, chain j from scan_in[j] to scan_out[j].
set scan_chain_clocks {clk clk clk clk}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set grid_top_layer M6
# M5 straps, a VSS and a VDD strap a pair, in um from the core's west edge; the offset is the first strap's
# centre, by descriptors per bucket. The rows beside a macro end at its halo, and their M1 and M2 rails
# reach the grid only through the M5 straps that cross them whole. At ten descriptors, with the straps at
# 1.08, the rails beside the east banks ended 4.3 um past their last VDD via, and an SRAM clock buffer
# there read 0.78% of drop against 0.7. The floorplan moves the inner tables by whole sites so that every
# rail end beside a macro lies within rail_via_reach of a via of each supply, and 0.978 puts a pair just
# inside both bank columns' halo edges at ten. Twelve keeps the straps and rail ends of release 1.0, whose
# east column's rails end 3.2 um from their last via (sign-off IR drop 0.50%).
set strap_pitch 4.32
set strap_offsets {10 0.978 12 1.08}
set strap_width 0.12
set strap_spacing 0.072
set rail_via_reaches {10 0.5 12 3.5}

# PLACEMENT
set place_density 0.72

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 25
set clock_max_slew 45
set early_clock_macros {fakeram7_64x256 fakeram_256x64}
# Bank class, its macro and its planned clock arrival ahead of the registers' mean at SS in ps
set sram_clock_classes {
  bucket {fakeram7_64x256 30}
  table  {fakeram_256x64 30}
}
set sram_clock_tolerance 10
set hold_margin 10
# Leaves of port registers that arrive more than this before the registers' mean on the global routes
# get delay stages, and later ones a new driver size (flow/port_clocks.tcl). The top's trunk trim centres
# the slice's port registers on the top's registers across the pins, so they are kept together here.
set port_clock_tolerance 8

# ROUTING
set layer_adjustments {M2 0.3 M3 0.2}
set routed_hold_margin 5
# Setup slack in hand on extracted wires, for what sign-off reads differently from the flow.
set routed_setup_margin 5
