# Holds the placed top to the bus plan: station regions, station distances and spine repeaters.
# Run in openroad: DEF=placed.def SLICE_LEF=rtu_slice.lef PLATFORM_DIR=... openroad -no_init -exit scripts/check_bus_plan.tcl

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# PLAN LIMITS
set west_band_um 30.0          ;# H0 flops from the west edge
set east_band_um 40.0          ;# C0 flops from the east edge
set station_distance_um 300.0  ;# centroid to centroid, Manhattan
set router_distance_um 400.0   ;# C0 to the completion router's queues
set host_words {req_valid req_data rej_valid rej_data req_credit rej_credit}
set cross_words {xreq_valid xreq_chan xreq_data xcredit_valid xcredit_chan cpl0_valid cpl0_data cpl1_valid cpl1_data}
set config_words {cfg_valid cfg_op cfg_all cfg_slice cfg_index cfg_slot cfg_raw cfg_wdata cfg_done cfg_rdata_valid cfg_rdata}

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

proc centroid {boxes} {
  if {[llength $boxes] == 0} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc bus_word {name} {
  regsub {\[[0-9]+\]$} $name "" word
  return $word
}

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# FLOPS BY OWNER
# Names are flat in the placed DEF, so each register is filed under the station or unit it starts with.
set flops_of [dict create]
set chan_data {}
set router_info {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(gen_host\[[0-9]+\]\.(gen_h1\.)?u_h[01])\.} $name -> owner] ||
      [regexp {^(gen_cross\[[0-9]+\]\.u_x0)\.} $name -> owner] ||
      [regexp {^(gen_chan\[[0-9]+\]\.u_c0)\.} $name -> owner] ||
      [regexp {^(u_cfg_station|u_sequencer)\.} $name -> owner] ||
      [regexp {^(u_xbar\.gen_slice\[[0-9]+\])\.} $name -> owner] ||
      [regexp {^(u_cpl_router\.gen_chan\[[0-9]+\])\.} $name -> owner]} {
    dict lappend flops_of $owner $inst
  } elseif {[regexp {^u_xbar\.chan_data\[([0-9]+)\]} $name -> bit]} {
    lappend chan_data [list $bit $inst]
  } elseif {[regexp {^u_cpl_router\.(first|second)_info\[([0-9]+)\]} $name -> which bit]} {
    lappend router_info [list $bit $inst]
  }
}

# The crossbar's output register and the router's slice outputs are vectors, one word a channel or slice.
set chan_width [expr {[llength $chan_data] / 8}]
foreach item $chan_data {
  lassign $item bit inst
  dict lappend flops_of "u_xbar.chan\[[expr {$bit / max($chan_width, 1)}]\]" $inst
}
set info_width [expr {[llength $router_info] / 16}]
foreach item $router_info {
  lassign $item bit inst
  dict lappend flops_of "u_cpl_router.slice\[[expr {$bit / max($info_width, 1)}]\]" $inst
}

proc flop_boxes {owner} {
  if {![dict exists $::flops_of $owner]} {
    return {}
  }
  lmap inst [dict get $::flops_of $owner] { $inst getBBox }
}

proc flops_place {owner} {
  centroid [flop_boxes $owner]
}

# PLACES OF PINS
proc slice_pins {k words} {
  set inst [$::block findInst u_slice_$k]
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[bus_word [[$iterm getMTerm] getName]] in $words} {
      lappend boxes [$iterm getBBox]
    }
  }
  centroid $boxes
}

proc port_place {patterns} {
  set boxes {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach {word lsb width} $patterns {
      if {[bus_word $name] eq $word && [bus_index $name] >= $lsb && [bus_index $name] < $lsb + $width} {
        lappend boxes [$bterm getBBox]
      }
    }
  }
  centroid $boxes
}

# SPINE BAND
# The band runs between the south row's pin edge and the north row's.
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_slice_$k]
  if {$inst eq "NULL"} {
    error "check_bus_plan: no instance u_slice_$k"
  }
  set box [$inst getBBox]
  if {$k < 4} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
puts [format "FIGURE spine_band_um %.2f %.2f" [um $spine_bottom] [um $spine_top]]

# STATION REGIONS
proc outside {owner test} {
  set count 0
  foreach box [flop_boxes $owner] {
    if {![apply [list {box} $test] $box]} {
      incr count
    }
  }
  return $count
}

set west_limit [expr {[$die xMin] + round($west_band_um * $dbu)}]
set east_limit [expr {[$die xMax] - round($east_band_um * $dbu)}]
set in_band "expr {\[\$box yMin\] >= $spine_bottom && \[\$box yMax\] <= $spine_top}"
set in_west "expr {\[\$box xMax\] <= $west_limit}"
set in_east "expr {\[\$box xMin\] >= $east_limit}"

set stations {}
for {set k 0} {$k < 8} {incr k} {
  lappend stations [list "gen_host\[$k\].u_h0" H0 $in_west "within $west_band_um um of the west edge"]
  if {$k % 4 >= 2} {
    lappend stations [list "gen_host\[$k\].gen_h1.u_h1" H1 $in_band "in the spine band"]
  }
  lappend stations [list "gen_cross\[$k\].u_x0" X0 $in_band "in the spine band"]
  lappend stations [list "gen_chan\[$k\].u_c0" C0 $in_east "within $east_band_um um of the east edge"]
}
lappend stations [list u_cfg_station CFG $in_band "in the spine band"]

foreach station $stations {
  lassign $station owner kind test where
  set count [llength [flop_boxes $owner]]
  if {$count == 0} {
    check 0 "$kind $owner has registers (none found)"
    continue
  }
  lassign [flops_place $owner] x y
  set stray [outside $owner $test]
  puts [format "STATION %-26s %-3s %4d flops at (%.1f, %.1f) um" $owner $kind $count [um $x] [um $y]]
  check {$stray == 0} "$kind $owner $where ($stray of $count outside)"
}

# SEGMENTS
# Each hop runs from one station's registers to the next station's, or to the pins it serves.
set segments {}
for {set k 0} {$k < 8} {incr k} {
  set h0 "gen_host\[$k\].u_h0"
  set west_pins [port_place [list host_req_valid $k 1 host_req_data [expr {96 * $k}] 96 host_req_credit $k 1 \
    host_rej_valid $k 1 host_rej_data [expr {24 * $k}] 24 host_rej_credit $k 1]]
  lappend segments [list "west pins $k to H0" $west_pins [flops_place $h0]]
  if {$k % 4 >= 2} {
    set h1 "gen_host\[$k\].gen_h1.u_h1"
    lappend segments [list "H0 $k to H1 $k" [flops_place $h0] [flops_place $h1]]
    lappend segments [list "H1 $k to slice $k" [flops_place $h1] [slice_pins $k $host_words]]
  } else {
    lappend segments [list "H0 $k to slice $k" [flops_place $h0] [slice_pins $k $host_words]]
  }
  set x0 "gen_cross\[$k\].u_x0"
  lappend segments [list "slice $k to X0 $k" [slice_pins $k $cross_words] [flops_place $x0]]
  lappend segments [list "X0 $k to crossbar queues" [flops_place $x0] [flops_place "u_xbar.gen_slice\[$k\]"]]
  lappend segments [list "completion router to X0 $k" [flops_place "u_cpl_router.slice\[$k\]"] [flops_place $x0]]
  lappend segments [list "configuration station to slice $k" [flops_place u_cfg_station] [slice_pins $k $config_words]]
  set c0 "gen_chan\[$k\].u_c0"
  set east_pins [port_place [list chan_req_valid $k 1 chan_req_data [expr {88 * $k}] 88 chan_req_credit $k 1 \
    chan_cpl_valid $k 1 chan_cpl_data [expr {24 * $k}] 24 chan_cpl_credit $k 1]]
  lappend segments [list "crossbar output $k to C0 $k" [flops_place "u_xbar.chan\[$k\]"] [flops_place $c0]]
  lappend segments [list "C0 $k to completion queues" [flops_place $c0] [flops_place "u_cpl_router.gen_chan\[$k\]"]]
  lappend segments [list "C0 $k to east pins" [flops_place $c0] $east_pins]
}
lappend segments [list "sequencer to configuration station" [flops_place u_sequencer] [flops_place u_cfg_station]]

set longest 0.0
set too_long {}
set unplaced {}
foreach segment $segments {
  lassign $segment name from to
  if {[llength $from] != 2 || [llength $to] != 2} {
    lappend unplaced $name
    continue
  }
  set length [distance $from $to]
  set longest [expr {max($longest, $length)}]
  set limit [expr {[string match {C0 * to completion queues} $name] ? $router_distance_um : $station_distance_um}]
  puts [format "SEGMENT %-38s %6.1f um" $name $length]
  if {$length > $limit} {
    lappend too_long [format "%s %.1f" $name $length]
  }
}
check {[llength $unplaced] == 0} "every segment has both ends ([llength $unplaced] without: [lrange $unplaced 0 5])"
check {[llength $too_long] == 0} [format "segments at most %.0f um, %.0f um from C0 to the router (%d longer%s)" \
  $station_distance_um $router_distance_um [llength $too_long] \
  [expr {[llength $too_long] ? ": [join [lrange $too_long 0 7] {, }]" : ""}]]
puts [format "FIGURE longest_segment_um %.1f" $longest]

# SPINE REPEATERS
# Buffers and inverters are followed from every station output and every slice output that feeds a station.
set starts {}
dict for {owner insts} $flops_of {
  if {![regexp {u_(h0|h1|x0|c0|cfg_station)$} $owner]} continue
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend starts [$iterm getNet]
      }
    }
  }
}
for {set k 0} {$k < 8} {incr k} {
  foreach iterm [[$block findInst u_slice_$k] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend starts [$iterm getNet]
    }
  }
}
set seen [dict create]
set buffers 0
set inverters 0
set in_spine 0
while {[llength $starts] > 0} {
  set net [lindex $starts end]
  set starts [lrange $starts 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[string match INV* $master]} { incr inverters } else { incr buffers }
    set box [$inst getBBox]
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} { incr in_spine }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend starts [$out getNet]
      }
    }
  }
}
puts "FIGURE spine_repeaters $buffers buffers $inverters inverters, $in_spine of them in the spine band"

if {$failures > 0} {
  puts "BUS PLAN CHECK FAIL: $failures"
  exit 1
}
puts "BUS PLAN CHECK PASS"
