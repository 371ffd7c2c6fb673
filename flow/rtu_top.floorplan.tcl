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
# Two rows of slices about the spine; the east region takes what the 1.3 aspect ratio leaves, but no
# less than the crossbar needs, which widens the die once the slices grow.
set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $grid_x]
set row_span [expr {3 * $slice_pitch + $slice_width}]
set core_height [snap_up [expr {2 * $slice_height + $spine_height}] $grid_y]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {max($aspect_ratio * $die_height, $row_span + $least_east_width + 2 * $core_margin)}]
set die_width [snap_up $die_width $grid_x]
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

# STATION REGIONS
# Each bus station is fenced where the bus plan puts it, since the placer would pull it toward its loads.
# The scan stage rebuilds every flop and keeps only its region, so each flop joins the region as well as the group.
set station_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(gen_host\[\d+\]\.u_h0|gen_host\[\d+\]\.gen_h1\.u_h1|gen_cross\[\d+\]\.u_x0|gen_chan\[\d+\]\.u_c0|u_cfg_station|u_core_reset_sync)\.} \
      $name -> station]} {
    dict lappend station_cells $station $inst
  }
}

proc cells_of {pattern} {
  set cells {}
  dict for {station insts} $::station_cells {
    if {[string match $pattern $station]} {
      lappend cells {*}$insts
    }
  }
  if {[llength $cells] == 0} {
    error "floorplan: no cells of station $pattern"
  }
  return $cells
}

# Flops are counted at the size of the scan twin that replaces them.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
      set master [[ord::get_db] findMaster SDFHx${size}_$suffix]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Boxes stand on the site and row grid of the core.
proc fence {name insts x0 y0 x1 y1} {
  global block dbu core_x core_y site_width row_height station_fill
  set x0 [expr {$core_x + [snap_up [expr {$x0 - $core_x}] $site_width]}]
  set y0 [expr {$core_y + [snap_up [expr {$y0 - $core_y}] $row_height]}]
  set x1 [expr {$core_x + [snap_down [expr {$x1 - $core_x}] $site_width]}]
  set y1 [expr {$core_y + [snap_down [expr {$y1 - $core_y}] $row_height]}]
  set fill [expr {[cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]
  if {$fill > $station_fill} {
    error [format "floorplan: region %s is %.0f%% full" $name [expr {100 * $fill}]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "floorplan: region %-16s %4d cells in (%.2f %.2f) to (%.2f %.2f) um, %.0f%% full" \
    $name [llength $insts] $x0 $y0 $x1 $y1 [expr {100 * $fill}]]
}

# A station region is sized from its flops: they take at most a quarter of it, and its own gates and the
# hold buffers of its short hops take the rest.
proc fence_station {name insts x_middle y0 height} {
  set width [expr {[cell_area $insts] / $::station_fill / $height + 2 * $::site_width}]
  fence $name $insts [expr {$x_middle - $width / 2}] $y0 [expr {$x_middle + $width / 2}] [expr {$y0 + $height}]
  expr {$x_middle + $width / 2}
}

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set station_fill 0.25
set station_height [expr {40 * $row_height}]
set south_strip $spine_bottom
set north_strip [expr {$spine_top - $station_height}]

# Host input registers in a band along the west edge at the spine's height, within 30 um of the edge.
set west_band 26.0
fence host_input [cells_of {gen_host*.u_h0}] $core_x $spine_bottom [expr {$core_x + $west_band}] $spine_top

# Channel registers in a band along the east edge above the keep-out, within 40 um of the edge, so that
# each sits beside its own pins.
set east_band 34.0
fence channel_output [cells_of {gen_chan*.u_c0}] [expr {$core_right - $east_band}] \
  [expr {$keepout_size + $core_margin}] $core_right $core_top

# Host spine stations of columns 2 and 3 and the configuration station, about the channel between
# columns 1 and 2 that brings the register port down.
set gap [expr {2 * $macro_halo}]
set configuration_height [expr {2 * $station_height}]
# The core reset synchronizer stands with it, in the middle of the spine, since its output reaches a
# stage register in every unit and beside every slice, from the west edge to the east band.
fence_station configuration [concat [cells_of u_cfg_station] [cells_of u_core_reset_sync]] $register_middle \
  [expr {($spine_bottom + $spine_top - $configuration_height) / 2}] $configuration_height
foreach {k y0} [list 2 $south_strip 6 $north_strip] {
  set cells [cells_of "gen_host\\\[$k\\\].gen_h1.u_h1"]
  set half_width [expr {[cell_area $cells] / $station_fill / $station_height / 2}]
  fence_station host_spine_$k $cells [expr {$register_middle - $gap / 2 - $half_width}] $y0 $station_height
  set k [expr {$k + 1}]
  fence_station host_spine_$k [cells_of "gen_host\\\[$k\\\].gen_h1.u_h1"] \
    [expr {$register_middle + $gap / 2 + $half_width}] $y0 $station_height
}

# Crossbar stations over their own slice's pins, but those of columns 0 and 1 no farther than
# x0_reach from the east region (flow/rtu_top.cfg.tcl), so that the hop into the crossbar queues keeps
# within 300 um and the crossbar's output multiplexers span no more of the spine than they must.
set east_region [expr {$core_x + $row_span}]
set cross_words {xreq_valid xreq_chan xreq_data xcredit_valid xcredit_chan cpl0_valid cpl0_data cpl1_valid cpl1_data}
foreach {row y0} [list 0 $south_strip 4 $north_strip] {
  set last_right 0.0
  for {set column 0} {$column < 4} {incr column} {
    set k [expr {$row + $column}]
    set pin_x {}
    foreach iterm [[$block findInst u_slice_$k] getITerms] {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] "" word
      if {$word in $cross_words} {
        set box [$iterm getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
    set cells [cells_of "gen_cross\\\[$k\\\].u_x0"]
    set half_width [expr {[cell_area $cells] / $station_fill / $station_height / 2}]
    set x_middle [expr {max([tcl::mathop::+ {*}$pin_x] / [llength $pin_x], $east_region - $x0_reach, \
      $last_right + $gap + $half_width)}]
    set last_right [fence_station cross_$k $cells $x_middle $y0 $station_height]
  }
}

save_stage
