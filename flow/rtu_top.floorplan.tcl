source flow/setup.tcl

read_physical
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
read_sdc $mode_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
run_hook open

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# SLICES
# Slice k serves host port k; 0 to 3 form the south row and k+4 stands above k.
set slices {}
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_slice_$k]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_slice_$k"
  }
  lappend slices $inst
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# OUTLINE
# Two rows of slices about the spine; the east region takes what the 1.3 aspect ratio leaves.
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $grid_x]
set row_span [expr {3 * $slice_pitch + $slice_width}]
set core_height [snap_up [expr {2 * $slice_height + $spine_height}] $grid_y]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $grid_x]
set core_x $core_margin
set core_y $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set north_y [snap_up [expr {$core_y + $slice_height + $spine_height}] $grid_y]
puts [format "floorplan: die %.2f x %.2f um, slices %.2f x %.2f um, east region %.2f um wide" \
  $die_width $die_height $slice_width $slice_height [expr {$core_right - $core_x - $row_span}]]

# The north row is mirrored about x so that its pin edge also faces the spine.
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$core_x + $k * $slice_pitch}]
  place_macro -macro_name u_slice_$k -location [list $x $core_y] -orientation R0 -exact
  place_macro -macro_name u_slice_[expr {$k + 4}] -location [list $x $north_y] -orientation MX -exact
}
foreach inst $slices {
  $inst setPlacementStatus FIRM
}

# SOUTHEAST KEEP-OUT
# The process monitor and fuse bank take this corner: no cells, and no wires through M7.
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name $keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$keepout_dbu
}

# Rows stop at the keep-out, so that no tap or end cap lands inside it.
lassign $keepout_dbu keepout_left - - keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} continue
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set row_args [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] [$row getDirection] \
    [expr {($keepout_left - $row_x) / $spacing}] $spacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$row_args
}

# PINS
# Host links and the core clock on the west edge, channel links on the east edge above the keep-out,
# and the register port, its clock and reset, and the test ports on the north edge.
set_routing_layers -signal $signal_layers
set west_pins [get_ports {clk rst_n host_*}]
set east_pins [get_ports {chan_*}]
set register_pins [get_ports {mgmt_clk mgmt_rst_n cfg_*}]
set test_pins [get_ports {scan_* test_mode}]
# Host pins stay at the spine's height, since the slices close M1 to M6 beside them.
set spine_bottom [expr {$core_y + $slice_height + $macro_halo}]
set spine_top [expr {$north_y - $macro_halo}]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" [expr {$keepout_size + $core_margin}] $die_height]
# The register port comes down the channel between slices 5 and 6 to the bridge in the middle of the spine.
set register_middle [expr {$core_x + 2 * $slice_pitch - $slice_channel / 2}]
set_io_pin_constraint -pin_names $register_pins -region [format "top:%.2f-%.2f" \
  [expr {$register_middle - $register_pin_span / 2}] [expr {$register_middle + $register_pin_span / 2}]]
set_io_pin_constraint -pin_names $test_pins -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical \
  -exclude bottom:* -corner_avoidance 2

save_stage
