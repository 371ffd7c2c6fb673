# Holds a placed level and the flow's settings to the floorplan and scan targets.
# Run in openroad: LEVEL=rtu_slice|rtu_top DEF=placed.def [SLICE_LEF=...] openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "rtu_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# PIN SIDES
# Each port is on the edge that its interface is planned for.
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}

proc expected_side {level name} {
  if {$level eq "rtu_slice"} {
    return north
  }
  if {[string match host_* $name] || $name in {clk rst_n}} { return west }
  if {[string match chan_* $name]} { return east }
  return north
}

set misplaced {}
set highest_pin_layer 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [port_side $bterm]
  if {$side ne [expected_side $level $name]} {
    lappend misplaced "$name:$side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest_pin_layer [expr {max($highest_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
check {[llength $misplaced] == 0} "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}])"

# ROUTING LAYERS
# The flow's signal layers end at M6 in the slice and M7 at the top.
set top_signal [lindex [split $signal_layers -] end]
set allowed_top [dict get {rtu_slice M6 rtu_top M7} $level]
check {[layer_number $top_signal] <= [layer_number $allowed_top]} "signal layers $signal_layers end at or below $allowed_top"
check {$highest_pin_layer <= [layer_number $allowed_top]} "pins on or below $allowed_top"

# MACROS
# Orientations keep the kit's own symmetry, and every macro sits on the site and M4 track grids.
set bad_orient {}
set off_grid {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName]:$orient"
  }
  lassign [$inst getLocation] x y
  set site [expr {round(0.054 * $dbu)}]
  # 2.16 um is the least common step of the 0.27 um rows and the 0.048 um M4 tracks.
  set row [expr {round(2.16 * $dbu)}]
  if {($x - [$core xMin]) % $site != 0 || ($y - [$core yMin]) % $row != 0} {
    lappend off_grid [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid "[$inst getName]:[$inst getPlacementStatus]"
  }
}
check {[llength $bad_orient] == 0} "macro orientations R0, MY, MX or R180 ($bad_orient)"
check {[llength $off_grid] == 0} "macros fixed on the site grid and the rows shared with M4 tracks ($off_grid)"

# CELL AREA AND UTILIZATION
# Utilization is standard-cell area over the core less the macros, with taps and fill left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set flops 0
set scan_flops 0
set sync_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {[string match SDFH* $name]} {
    incr flops
    incr scan_flops
  } elseif {[string match DFFASR* $name]} {
    incr flops
    incr sync_flops
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * $utilization}]]
puts [format "FIGURE die_um %.2f x %.2f" $die_width $die_height]
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "FIGURE slvt_pct %.1f" [expr {100.0 * $slvt_share}]]
check {$slvt_share <= 0.32} [format "SLVT share %.3f at most 0.32 of %d cells" $slvt_share $cells]

# SCAN
# Every flop is a scan flop except the synchronizer stages, which have an asynchronous clear.
check {$flops == $scan_flops + $sync_flops} "every flop but the synchronizers is a scan flop ($scan_flops scan, $sync_flops synchronizer, $flops in all)"
set chains [dict get {rtu_slice 4 rtu_top 36} $level]
set scan_ins 0
set scan_outs 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} { incr scan_ins }
  if {[string match {scan_out\[*} [$bterm getName]]} { incr scan_outs }
}
check {$scan_ins == $chains && $scan_outs == $chains} "$chains scan chain ports ($scan_ins in, $scan_outs out)"

if {$level eq "rtu_slice"} {
  # BUCKET AND TABLE BANKS
  # Both bucket columns face inward and the range and bitmap banks stand in the north band.
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set wrong_face {}
  set table_low {}
  foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set orient [$inst getOrient]
    if {$west && $orient ni {MY R180} || !$west && $orient ni {R0 MX}} {
      lappend wrong_face [$inst getName]
    }
    if {$master eq "fakeram_256x64" && [um [expr {[$core yMax] - [$box yMax]}]] > 10.0} {
      lappend table_low [$inst getName]
    }
  }
  check {[llength $wrong_face] == 0} "bank pins face the middle of the slice ($wrong_face)"
  check {[llength $table_low] == 0} "range and bitmap banks within 10 um of the north edge ($table_low)"
  # A placed slice is held to the floorplan's utilization, a routed one to 63% at RTL freeze.
  if {[info exists ::env(ROUTED)]} {
    check {abs($utilization - 0.63) <= 0.02} [format "routed utilization %.3f within 0.02 of 0.63" $utilization]
  } else {
    check {abs($utilization - $cell_utilization) <= 0.05} [format "utilization %.3f within 0.05 of the planned %.2f" $utilization $cell_utilization]
  }
} else {
  # SLICE ROWS
  # Slices 0 to 3 stand west to east in R0 on the south row and k+4 above k in MX.
  set slice_ok 1
  set channels {}
  for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_slice_$k]
    if {$inst eq "NULL"} {
      set slice_ok 0
      continue
    }
    set slice_box($k) [$inst getBBox]
    set want [expr {$k < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      set slice_ok 0
    }
  }
  if {$slice_ok} {
    for {set k 0} {$k < 8} {incr k} {
      if {$k % 4 != 3} {
        set next [expr {$k + 1}]
        lappend channels [um [expr {[$slice_box($next) xMin] - [$slice_box($k) xMax]}]]
        if {[$slice_box($next) xMin] <= [$slice_box($k) xMin]} { set slice_ok 0 }
      }
      if {$k < 4 && [$slice_box([expr {$k + 4}]) yMin] <= [$slice_box($k) yMax]} { set slice_ok 0 }
      if {$k < 4 && [$slice_box([expr {$k + 4}]) xMin] != [$slice_box($k) xMin]} { set slice_ok 0 }
    }
  }
  check {$slice_ok} "slices 0 to 3 in R0 west to east, k+4 in MX above k"
  set widest 0.0
  foreach channel $channels {
    set widest [expr {max($widest, $channel)}]
  }
  check {$slice_ok && $widest <= 10.0} [format "channels between slices at most 10 um (widest %.2f)" $widest]
  check {abs($die_width / $die_height - 1.3) <= 0.05} [format "die aspect %.3f within 0.05 of 1.3" [expr {$die_width / $die_height}]]

  # KEEP-OUT
  # The southeast 40 x 40 um corner holds no cell and is closed to routing on M1 to M7.
  set keepout_x [expr {[$die xMax] - round(40.0 * $dbu)}]
  set keepout_y [expr {[$die yMin] + round(40.0 * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
      lappend inside [$inst getName]
    }
  }
  check {[llength $inside] == 0} "no cell in the keep-out ([llength $inside] found)"
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keepout_x && [$box yMax] >= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
      set placement_blocked 1
    }
  }
  check {$placement_blocked} "placement blockage covers the keep-out"
  set open_layers {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box xMin] <= $keepout_x && [$box yMax] >= $keepout_y && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers $layer_name
    }
  }
  check {[llength $open_layers] == 0} "routing blockages over the keep-out on M1 to M7 (open: $open_layers)"
  set low_channel_pins {}
  foreach bterm [$block getBTerms] {
    if {![string match chan_* [$bterm getName]]} continue
    if {[[$bterm getBBox] yMin] < $keepout_y} {
      lappend low_channel_pins [$bterm getName]
    }
  }
  check {[llength $low_channel_pins] == 0} "channel pins above the keep-out ([llength $low_channel_pins] beside it)"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
