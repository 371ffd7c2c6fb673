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

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Flops count at the size of their scan twin, which the scan stage puts in.
proc scan_twin {name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    return SDFHx${size}_$suffix
  }
  return ""
}

# MACROS BY ROLE
# Make takes the bank count from DESC_PER_BUCKET, the package's value unless make is given another.
set bucket_banks $::env(BUCKET_BANKS)

# Bank order follows the instance names, so bank k holds descriptor slots 2k and 2k+1.
set bucket_rams {}
set table_rams {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram7_64x256 { lappend bucket_rams [$inst getName] }
      fakeram_256x64  { lappend table_rams [$inst getName] }
    }
  } else {
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set bucket_rams [lsort -dictionary $bucket_rams]
set table_rams [lsort -dictionary $table_rams]
if {[llength $bucket_rams] != $bucket_banks || [llength $table_rams] != 4} {
  error "floorplan: found [llength $bucket_rams] bucket banks (expected $bucket_banks) and [llength $table_rams] table banks (expected 4)"
}

set bucket_master [[$block findInst [lindex $bucket_rams 0]] getMaster]
set table_master [[$block findInst [lindex $table_rams 0]] getMaster]
set bucket_width [microns [$bucket_master getWidth]]
set bucket_height [microns [$bucket_master getHeight]]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

# OUTLINE
# The west column takes the odd bank, and the range and bitmap banks form a band along the north edge above both columns.
set west_count [expr {($bucket_banks + 1) / 2}]
set east_count [expr {$bucket_banks / 2}]
set bucket_pitch [snap_up [expr {$bucket_height + $macro_halo}] $grid_y]
set band_y [expr {$west_count * $bucket_pitch}]
set core_height [snap_up [expr {$band_y + $table_height + $macro_halo}] $grid_y]

# Standard-cell area over the core less the macros gives the width, unless the north band needs more.
# Each configuration's outline is fixed once sized, and the width from the area only has to fit inside it.
if {![dict exists $frozen_core_widths $::env(DESC_PER_BUCKET)]} {
  error "floorplan: no outline for $::env(DESC_PER_BUCKET) descriptors per bucket in frozen_core_widths"
}
set frozen_core_width [dict get $frozen_core_widths $::env(DESC_PER_BUCKET)]
set band_width [expr {4 * $table_width + 2 * $bank_channel + $least_translate_width + 2 * $macro_halo}]
set area_width [expr {($macro_area + $cell_area / $cell_utilization) / $core_height}]
set area_width [snap_up [expr {max($area_width, $band_width)}] $site_width]
puts [format "floorplan: the cells need a core %.2f um wide at %.2f utilization" $area_width $cell_utilization]
if {$area_width > 1.01 * $frozen_core_width} {
  error [format "floorplan: the cells need a core %.2f um wide at %.2f utilization, over the frozen %.2f um" \
    $area_width $cell_utilization $frozen_core_width]
}
set core_width $frozen_core_width

set core_x $core_margin
set core_y $core_margin
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]

# BUCKET BANKS
# The west column is mirrored so that its M4 pins face the descriptor checkers between the columns.
set east_x [expr {$core_x + [snap_down [expr {$core_width - $bucket_width}] $site_width]}]
for {set bank 0} {$bank < $bucket_banks} {incr bank} {
  set name [lindex $bucket_rams $bank]
  if {$bank < $west_count} {
    set y [expr {$core_y + $bank * $bucket_pitch}]
    place_macro -macro_name $name -location [list $core_x $y] -orientation MY -exact
  } else {
    set y [expr {$core_y + ($bank - $west_count) * $bucket_pitch}]
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
}

# RANGE AND BITMAP BANKS
# Both pairs face the translate logic in the middle of the north band, with a channel behind the inner bank for the outer bank's pins.
set band_y [expr {$core_y + $band_y}]
set table_step [snap_up [expr {$table_width + $bank_channel}] $site_width]
set right_x [expr {$core_x + [snap_down [expr {$core_width - $table_width}] $site_width]}]
place_macro -macro_name [lindex $table_rams 0] -location [list $core_x $band_y] -orientation MY -exact
place_macro -macro_name [lindex $table_rams 1] -location [list [expr {$core_x + $table_step}] $band_y] -orientation MY -exact
place_macro -macro_name [lindex $table_rams 2] -location [list [expr {$right_x - $table_step}] $band_y] -orientation R0 -exact
place_macro -macro_name [lindex $table_rams 3] -location [list $right_x $band_y] -orientation R0 -exact

# RAIL ENDS
# A row beside a macro ends at the macro's halo, and so do its M1 and M2 rails, which reach the grid only
# through the M5 straps that cross them whole. For each halo edge that rows meet, the distance from the
# rail's end to the nearest strap of each supply on the rail's side must stay within rail_via_reach; an
# inner table moves by whole sites, the nearest way that meets it, and a bank column must meet it where
# it stands (strap_offset is chosen for the columns).
set strap_offset [dict get $strap_offsets $::env(DESC_PER_BUCKET)]
set rail_via_reach [dict get $rail_via_reaches $::env(DESC_PER_BUCKET)]
proc rail_reach {edge side} {
  global core_x strap_pitch strap_offset strap_width strap_spacing
  set relative [expr {$edge - $core_x}]
  set worst 0.0
  foreach centre [list $strap_offset [expr {$strap_offset + $strap_width + $strap_spacing}]] {
    if {$side eq "west"} {
      # The rail runs west of the edge: the last strap that ends at or before it.
      set k [expr {floor(($relative - $centre - $strap_width / 2) / $strap_pitch + 1e-9)}]
      set reach [expr {$relative - ($centre + $strap_width / 2 + $k * $strap_pitch)}]
    } else {
      # The rail runs east of the edge: the first strap that starts at or after it.
      set k [expr {ceil(($relative - $centre + $strap_width / 2) / $strap_pitch - 1e-9)}]
      set reach [expr {($centre - $strap_width / 2 + $k * $strap_pitch) - $relative}]
    }
    set worst [expr {max($worst, $reach)}]
  }
  return $worst
}

# Each entry: macro, the sides of its halo that rows meet, and whether it may move.
proc macro_edges_reach {name sides} {
  global block dbu macro_halo
  set box [[$block findInst $name] getBBox]
  set worst 0.0
  foreach side $sides {
    if {$side eq "west"} {
      set worst [expr {max($worst, [rail_reach [expr {[$box xMin] / double($dbu) - $macro_halo}] west])}]
    } else {
      set worst [expr {max($worst, [rail_reach [expr {[$box xMax] / double($dbu) + $macro_halo}] east])}]
    }
  }
  return $worst
}

set rail_macros [list]
for {set bank 0} {$bank < $bucket_banks} {incr bank} {
  lappend rail_macros [list [lindex $bucket_rams $bank] [expr {$bank < $west_count ? "east" : "west"}] fixed]
}
lappend rail_macros [list [lindex $table_rams 1] east movable] [list [lindex $table_rams 2] west movable]
foreach entry $rail_macros {
  lassign $entry name sides mode
  set inst [$block findInst $name]
  set reach [macro_edges_reach $name $sides]
  if {$reach > $rail_via_reach && $mode eq "movable"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x0 y0
    set best ""
    for {set step 1} {$step <= 40 && $best eq ""} {incr step} {
      foreach direction {1 -1} {
        $inst setLocation [expr {$x0 + $direction * $step * round($site_width * $dbu)}] $y0
        if {[macro_edges_reach $name $sides] <= $rail_via_reach} {
          set best [expr {$direction * $step}]
          break
        }
      }
    }
    if {$best eq ""} {
      $inst setLocation $x0 $y0
    } else {
      $inst setLocation [expr {$x0 + $best * round($site_width * $dbu)}] $y0
      puts [format "floorplan: %s moves %+d sites so that its rails end within %.2f um of a via of each supply" $name $best $rail_via_reach]
    }
    $inst setPlacementStatus $status
    set reach [macro_edges_reach $name $sides]
  }
  if {$reach > $rail_via_reach} {
    error [format "floorplan: rails beside %s end %.3f um from a via of a supply, over rail_via_reach %.2f" $name $reach $rail_via_reach]
  }
  puts [format "floorplan: rails beside %s end within %.3f um of a via of each supply" $name $reach]
}

foreach name [concat $bucket_rams $table_rams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# Every slice pin is on the north edge, which faces the spine in both rows of the top.
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude bottom:* -corner_avoidance 2

save_stage
