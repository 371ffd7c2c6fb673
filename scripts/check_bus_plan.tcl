# Holds the placed or routed top to the bus plan: station regions, station distances and spine repeaters, and on
# the routed top with its SPEF also the layers, repeater spacing and flight of every bus segment.
# Run in openroad: DEF=final.def SLICE_LEF=rtu_slice.lef PLATFORM_DIR=... openroad -no_init -exit scripts/check_bus_plan.tcl
# With SPEF set, LEVEL=rtu_top BUILD_DIR, SLICE_LIB (CORNER in its name) and PENDING are needed too.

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

# PENDING
# A miss that the pending list names under its key, with a reason, is reported and not counted.
set pending {}
if {[info exists ::env(PENDING)] && $::env(PENDING) ne ""} {
  set handle [open $::env(PENDING)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      dict set pending $key 1
    }
  }
  close $handle
}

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

proc dict_value {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc miss {key message} {
  if {[dict exists $::pending $key]} {
    puts "PENDING $key: $message"
  } else {
    puts "FAIL $message (key $key)"
    incr ::failures
  }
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
      [regexp {^(u_cfg_station|u_sequencer|u_core_reset_sync)\.} $name -> owner] ||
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

# Every station register, its reset stage with it, lies in its own fence, and the core reset synchronizer
# in the configuration station's.
proc fence_of {owner} {
  foreach {pattern region} {
    {gen_host\[[0-7]\]\.u_h0} host_input
    {gen_host\[([0-7])\]\.gen_h1\.u_h1} host_spine_%s
    {gen_cross\[([0-7])\]\.u_x0} cross_%s
    {gen_chan\[[0-7]\]\.u_c0} channel_output
    {u_cfg_station|u_core_reset_sync} configuration
  } {
    if {[regexp "^($pattern)\$" $owner -> whole index]} {
      return [format $region $index]
    }
  }
  return ""
}

proc inside_fence {inst region} {
  set box [$inst getBBox]
  foreach boundary [$region getBoundaries] {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
        [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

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

set fenced [concat [lmap station $stations {lindex $station 0}] u_core_reset_sync]
foreach owner $fenced {
  set name [fence_of $owner]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    check 0 "fence $name of $owner exists"
    continue
  }
  set insts [expr {[dict exists $flops_of $owner] ? [dict get $flops_of $owner] : {}}]
  set stray 0
  foreach inst $insts {
    if {![inside_fence $inst $region]} {
      incr stray
    }
  }
  check {[llength $insts] > 0 && $stray == 0} "$owner inside its fence $name ($stray of [llength $insts] registers outside)"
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
set lengths_message [format "segments at most %.0f um, %.0f um from C0 to the router (%d longer%s)" \
  $station_distance_um $router_distance_um [llength $too_long] \
  [expr {[llength $too_long] ? ": [join [lrange $too_long 0 7] {, }]" : ""}]]
if {[llength $too_long] == 0} {
  puts "PASS $lengths_message"
} else {
  miss bus_segment_length $lengths_message
}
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

# ROUTED BUSES
# Only with the routed top's SPEF. Flight runs from the launching register's output pin (or the top's input
# pin, or a slice's output pin) to the capturing register's data or clear pin (or the slice's input pin, or
# the top's output pin). It is timed without derates, since the budgets apply them.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
  if {$fault ni {"" budget}} {
    error "check_bus_plan: FAULT must be empty or budget, not '$fault'"
  }

  # HOP BUDGETS
  # Maximum flight at SS and minimum flight at FF of each kind of hop (ps), as doc/bus_plan.rst derives them.
  set hop_budgets {
    station      {198.2 15}
    unit_logic   {526.7 15}
    cfg_fanout   {218.2 15}
    read_merge   {238.2 15}
    pins_to_h0   {53.5 40}
    h0_to_pins   {53.5 20}
    pins_to_c0   {178.2 40}
    c0_to_router {257.6 15}
    c0_to_pins   {178.2 20}
    reset_clear  {277.6 35}
    slice_reset  {135.0 15}
  }
  if {$fault eq "budget"} {
    dict set hop_budgets slice_reset {20.0 15}
    puts "FAULT budget: the slice reset hops may fly 20 ps at SS in this session, so the check must fail on them"
  }
  # Least share of each bus's routed wire on M4 to M7, and the longest hop between repeaters for each layer.
  set planned_layers {M4 M5 M6 M7}
  set least_layer_share 85.0
  set repeater_pitch_um {M4 125.0 M6 150.0}
  set pitch_slack 1.25
  set buses {
    host_request   "host request"
    host_reject    "host reject and credit"
    crossbar_request "crossbar request"
    crossbar_return "crossbar credit and completions"
    configuration  "configuration bus"
    read_data      "read data and done"
    channel_links  "channel links"
    core_reset     "core reset"
  }

  # TIMING
  source flow/setup.tcl
  set macro_libs [list $::env(SLICE_LIB)]
  define_corners SS FF
  read_libraries SS SS
  read_libraries FF FF
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
  unset_timing_derate

  proc is_scan {name} {
    expr {[string match */SI $name] || [string match */SE $name] || [string match scan_* $name] || [string match */scan_* $name]}
  }

  # Each path end is filed under the unit at either end, told by its flat name.
  proc owner_of {name} {
    if {[string first / $name] < 0} {
      if {[string match host_* $name]} { return "west pins" }
      if {[string match chan_* $name]} { return "east pins" }
      return "port $name"
    }
    if {[regexp {^u_slice_([0-7])/} $name -> k]} { return "slice $k" }
    foreach {pattern label} {
      {^gen_host\[([0-7])\]\.u_h0\.u_reset_stage\.} "H0 %s reset stage"
      {^gen_host\[([0-7])\]\.gen_h1\.u_h1\.u_reset_stage\.} "H1 %s reset stage"
      {^gen_cross\[([0-7])\]\.u_x0\.u_reset_stage\.} "X0 %s reset stage"
      {^gen_chan\[([0-7])\]\.u_c0\.u_reset_stage\.} "C0 %s reset stage"
      {^g_slice_reset\[([0-7])\]\.u_reset_stage\.} "slice %s reset stage"
      {^gen_host\[([0-7])\]\.u_h0\.(fwd|rev)_} "H0 %s %s"
      {^gen_host\[([0-7])\]\.gen_h1\.u_h1\.(fwd|rev)_} "H1 %s %s"
      {^gen_cross\[([0-7])\]\.u_x0\.(fwd|rev)_} "X0 %s %s"
      {^gen_chan\[([0-7])\]\.u_c0\.(fwd|rev)_} "C0 %s %s"
      {^u_cfg_station\.u_reset_stage\.} "configuration station reset stage"
      {^u_cfg_station\.(fwd|rev)_} "configuration station %s"
      {^u_core_reset_sync\.} "reset synchronizer"
      {^u_(xbar|router|sequencer|bridge)_reset_stage\.} "%s reset stage"
      {^u_xbar\.} "crossbar"
      {^u_cpl_router\.} "completion router"
      {^u_sequencer\.} "sequencer"
      {^u_cfg_bridge\.} "bridge"
    } {
      if {[regexp $pattern $name -> first second]} {
        return [format $label $first $second]
      }
    }
    return "other"
  }

  proc hop_kind {from to} {
    foreach {launch capture kind} {
      {west pins}           {H0 ? fwd}                 pins_to_h0
      {H0 ? rev}            {west pins}                h0_to_pins
      {east pins}           {C0 ? rev}                 pins_to_c0
      {C0 ? fwd}            {east pins}                c0_to_pins
      {C0 ? rev}            {completion router}        c0_to_router
      {C0 ? rev}            {crossbar}                 unit_logic
      {X0 ? fwd}            {crossbar}                 unit_logic
      {configuration station rev} {sequencer}          unit_logic
      {configuration station fwd} {slice ?}            cfg_fanout
      {sequencer}           {slice ?}                  cfg_fanout
      {slice ?}             {configuration station rev} read_merge
      {reset synchronizer}  {* reset stage}            reset_clear
      {slice ? reset stage} {slice ?}                  slice_reset
      {slice ?}             {sequencer}                read_merge
      {* reset stage}       {*}                        local
      {reset synchronizer}  {reset synchronizer}       local
      {*}                   {*}                        station
    } {
      if {[string match $launch $from] && [string match $capture $to]} {
        return $kind
      }
    }
  }

  proc bus_of {from to} {
    set hop "$from to $to"
    foreach {pattern bus} {
      {*reset s*}                          core_reset
      {west pins to *}                     host_request
      {H? ? fwd to *}                      host_request
      {* to H? ? rev}                      host_reject
      {H? ? rev to *}                      host_reject
      {* to X0 ? fwd}                      crossbar_request
      {X0 ? fwd to *}                      crossbar_request
      {* to X0 ? rev}                      crossbar_return
      {X0 ? rev to *}                      crossbar_return
      {* to configuration station fwd}     configuration
      {configuration station fwd to *}     configuration
      {sequencer to slice ?}               configuration
      {* to configuration station rev}     read_data
      {configuration station rev to *}     read_data
      {slice ? to sequencer}               read_data
      {* to C0 ? *}                        channel_links
      {C0 ? * to *}                        channel_links
    } {
      if {[string match $pattern $hop]} {
        return $bus
      }
    }
    return other
  }

  proc db_term {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      set term [sta::sta_to_db_port [get_ports $name]]
    } else {
      set term [sta::sta_to_db_pin $pin]
    }
    if {$term eq "NULL"} {
      error "check_bus_plan: no layout object for pin $name"
    }
    return $term
  }

  proc pin_object {name} {
    expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
  }

  proc term_place {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Each net of a path counts for its bus, and each driver to load hop for the repeater spacing.
  proc note_hops {bus key points} {
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set driver [get_property [lindex $points $i] pin]
      set load [get_property [lindex $points [expr {$i + 1}]] pin]
      set driver_name [get_full_name $driver]
      if {[string first / $driver_name] >= 0 && [get_property $driver direction] ne "output"} continue
      set load_term [db_term $load]
      set net [$load_term getNet]
      if {$net eq "NULL"} continue
      dict set ::bus_nets $bus [$net getName] $net
      set span [distance [term_place [db_term $driver]] [term_place $load_term]]
      if {![dict exists $::longest_hop $key] || $span > [lindex [dict get $::longest_hop $key] 0]} {
        dict set ::longest_hop $key [list $span $driver_name [get_full_name $load] $net]
      }
    }
  }

  # The worst path to every endpoint that one query reaches, filed by segment.
  proc collect_flights {corner side query} {
    set ends [find_timing_paths {*}$query -path_delay $side -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      set points [get_property $path_end points]
      set end_name [get_full_name [get_property [lindex $points end] pin]]
      set launch ""
      foreach point $points {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] eq "output"} {
          set launch $point
          break
        }
      }
      if {$launch eq ""} {
        error "check_bus_plan: no launching pin on the path to $end_name"
      }
      set start_name [get_full_name [get_property $launch pin]]
      if {[is_scan $end_name] || [is_scan $start_name]} continue
      set flight [expr {[get_property [lindex $points end] arrival] - [get_property $launch arrival]}]
      set from [owner_of $start_name]
      set to [owner_of $end_name]
      if {[hop_kind $from $to] eq "local"} continue
      set key [list $from $to]
      set table [expr {$side eq "max" ? "::flight_max" : "::flight_min"}]
      if {![dict exists [set $table] $key] ||
          ($side eq "max" && $flight > [lindex [dict get [set $table] $key] 0]) ||
          ($side eq "min" && $flight < [lindex [dict get [set $table] $key] 0])} {
        dict set $table $key [list $flight $start_name $end_name]
      }
      if {$side eq "max"} {
        note_hops [bus_of $from $to] $key $points
      }
    }
  }

  # The routed length of a net on each layer, from its wire's path points.
  proc net_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} break
      if {$op == $::odb::dbWireDecoder_PATH} {
        set previous ""
      } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set previous [lrange [$decoder getPoint] 0 1]
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          lassign $previous x0 y0
          lassign $point x1 y1
          dict incr lengths [[$decoder getLayer] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $point
      }
    }
    return $lengths
  }

  # FLIGHTS
  set flight_max {}
  set flight_min {}
  set bus_nets {}
  set longest_hop {}
  set station_cells [get_cells {gen_host[*].u_h0.fwd_* gen_host[*].u_h0.rev_* gen_host[*].gen_h1.u_h1.fwd_*
    gen_host[*].gen_h1.u_h1.rev_* gen_cross[*].u_x0.fwd_* gen_cross[*].u_x0.rev_* gen_chan[*].u_c0.fwd_*
    gen_chan[*].u_c0.rev_* u_cfg_station.fwd_* u_cfg_station.rev_*}]
  set queries [list \
    [list -from [get_ports {host_req_valid* host_req_data* host_rej_credit* chan_cpl_valid* chan_cpl_data* chan_req_credit*}]] \
    [list -from $station_cells] \
    [list -from [get_cells u_slice_*]] \
    [list -to $station_cells] \
    [list -from [get_cells u_core_reset_sync.*]] \
    [list -from [get_cells {g_slice_reset[*].*}]] \
    [list -to [get_pins u_slice_*/ctl_*]]]
  foreach {corner side} {SS max FF min} {
    foreach query $queries {
      collect_flights $corner $side $query
    }
  }
  # An endpoint keeps only its worst path, so a segment whose end is reached later from elsewhere shows
  # at FF alone (the completion router to C0 3's forward registers, first on the top at ten
  # descriptors). Such a segment's own path at SS is asked for by its start and end.
  dict for {key value} $flight_min {
    if {![dict exists $flight_max $key]} {
      lassign $value - start end
      set through [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
      collect_flights SS max [list -through $through -to [get_pins $end]]
    }
  }

  set worst {}
  set worst_kind {}
  dict for {key value} $flight_max {
    lassign $key from to
    set kind [hop_kind $from $to]
    set bus [bus_of $from $to]
    if {$bus eq "other"} {
      check 0 "segment $from to $to belongs to a bus of the plan"
      continue
    }
    lassign [dict get $hop_budgets $kind] most least
    lassign $value late start end
    set early ""
    if {[dict exists $flight_min $key]} {
      lassign [dict get $flight_min $key] early early_start early_end
    }
    puts [format "FLIGHT %-17s %-12s %-34s %-34s SS %6.1f (budget %6.1f)  FF %6s (budget %4.1f)" $bus $kind $from $to \
      $late $most [expr {$early eq "" ? "-" : [format %.1f $early]}] $least]
    if {$late > $most} {
      miss bus_flight_${kind}_SS [format "flight %s to %s %.1f ps at SS, budget %.1f (%s to %s)" $from $to $late $most $start $end]
    }
    if {$early ne "" && $early < $least} {
      miss bus_flight_${kind}_FF [format "flight %s to %s %.1f ps at FF, least %.1f (%s to %s)" $from $to $early $least $early_start $early_end]
    }
    if {![dict exists $worst $bus late] || $late - $most > [dict get $worst $bus late_over]} {
      dict set worst $bus late $late
      dict set worst $bus late_over [expr {$late - $most}]
      dict set worst $bus late_at "$from to $to, budget $most"
    }
    if {![dict exists $worst_kind $kind] || $late - $most > [lindex [dict get $worst_kind $kind] 0]} {
      dict set worst_kind $kind [list [expr {$late - $most}] $start $end]
    }
    if {$early ne "" && (![dict exists $worst $bus early] || $early - $least < [dict get $worst $bus early_over])} {
      dict set worst $bus early $early
      dict set worst $bus early_over [expr {$early - $least}]
      dict set worst $bus early_at "$from to $to, least $least"
    }
  }
  dict for {key value} $flight_min {
    if {![dict exists $flight_max $key]} {
      check 0 "segment [join $key { to }] has a maximum path at SS"
    }
  }

  dict for {kind worst_path} $worst_kind {
    lassign $worst_path over start end
    puts [format "PATH %s, the segment furthest over its budget at SS (%+.1f ps)" $kind $over]
    report_checks -through [pin_object $start] -through [pin_object $end] -path_delay max -corner SS \
      -fields {cap slew fanout} -digits 1
  }

  # LAYERS AND REPEATERS
  foreach {bus label} $buses {
    if {![dict exists $worst $bus]} {
      check 0 "$label has timed segments"
      continue
    }
    set figures [dict get $worst $bus]
    puts [format "FIGURE bus_flight_SS %-17s %6.1f ps (%s)" $bus [dict get $figures late] [dict get $figures late_at]]
    if {[dict exists $figures early]} {
      puts [format "FIGURE bus_flight_FF %-17s %6.1f ps (%s)" $bus [dict get $figures early] [dict get $figures early_at]]
    } else {
      check 0 "$label has minimum paths at FF"
    }

    set lengths {}
    dict for {name net} [dict get $bus_nets $bus] {
      dict for {layer length} [net_layers $net] {
        dict incr lengths $layer $length
      }
    }
    set total 0
    set planned 0
    dict for {layer length} $lengths {
      incr total $length
      if {$layer in $planned_layers} {
        incr planned $length
      }
    }
    set share [expr {$total > 0 ? 100.0 * $planned / $total : 0.0}]
    set split [join [lmap layer {M2 M3 M4 M5 M6 M7} {format "%s %.0f%%" $layer [expr {$total > 0 ? 100.0 * [dict_value $lengths $layer] / $total : 0}]}] {, }]
    puts [format "FIGURE bus_layers %-17s %5.1f%% of %.0f um on M4 to M7 (%s)" $bus $share [um $total] $split]
    if {$share < $least_layer_share} {
      miss bus_layers [format "%s has %.1f%% of its wire on M4 to M7, at least %.0f%% planned" $label $share $least_layer_share]
    }

    set longest 0.0
    set longest_at ""
    dict for {key hop} $longest_hop {
      if {[bus_of {*}$key] ne $bus} continue
      lassign $hop span driver load net
      set layers [net_layers $net]
      set upper [expr {[dict_value $layers M6] + [dict_value $layers M7]}]
      set lower [expr {[dict_value $layers M4] + [dict_value $layers M5]}]
      set layer [expr {$upper > $lower ? "M6" : "M4"}]
      set limit [expr {$pitch_slack * [dict get $repeater_pitch_um $layer]}]
      if {$span > $longest} {
        set longest $span
        set longest_at "$driver to $load on $layer"
      }
      if {$span > $limit} {
        miss bus_repeaters [format "%s: %.1f um from %s to %s on %s, at most %.1f" $label $span $driver $load $layer $limit]
      }
    }
    puts [format "FIGURE bus_repeater_span %-17s %6.1f um (%s)" $bus $longest $longest_at]
  }
}

if {$failures > 0} {
  puts "BUS PLAN CHECK FAIL: $failures"
  exit 1
}
puts "BUS PLAN CHECK PASS"
