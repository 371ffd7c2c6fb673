# PORT REGISTER CLOCKS
# The port budgets count from the registers' mean clock arrival, and sign-off holds the registers on
# port paths within 5% of the period of their own mean. The tree is balanced on placement estimates,
# where the host stations at the west edge and the channel stations at the east edge arrive with the
# rest. Routed, the west edge's clock wires run straight while the tree's middle takes detours, so the
# host stations came 35 ps before the mean (runs/port_clocks.rst). The registers across a slice pin are
# held the same way, since the slices' registers stand at the mean too. This step runs on the global
# routes: each leaf net that clocks such a register and arrives earlier than port_clock_tolerance before
# the registers' mean gets delay stages between its driver and its loads, until its loads' mean meets
# the registers' mean. Nothing is done to a late leaf: the repairs that follow see the clocks as they stand.
#
# Needs: clock_buffers, early_clock_macros, port_clock_tolerance, a timer with the slow corner as scene SS.

proc port_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2}]
  }
  error "port clocks: no arrival of clk at [get_full_name $pin]"
}

proc port_clock_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival of the register clock pins on a net.
proc port_leaf_mean {net} {
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend times [port_clock_arrival $pin]
    }
  }
  if {[llength $times] == 0} {
    error "port clocks: no register on [get_full_name $net]"
  }
  port_clock_mean $times
}

set port_block [ord::get_db_block]

# REGISTERS ON PORT PATHS
# The ends of clk's paths from the inputs and the slices' outputs at a data pin, and the starts of its
# paths to the outputs and the slices' inputs.
set port_register_cells {}
set slice_inputs {}
set slice_outputs {}
foreach inst [$port_block getInsts] {
  # Hardened partitions only: an SRAM (early_clock_macros) is no slice, and its read paths no port paths.
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $early_clock_macros} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin] || [string match scan_* [get_property $pin lib_pin_name]]} continue
    lappend [expr {[get_property $pin direction] eq "input" ? "slice_inputs" : "slice_outputs"}] $pin
  }
}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set from_slices {}
if {[llength $slice_outputs] > 0} {
  set from_slices [find_timing_paths -through $slice_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
}
foreach path [concat $from_inputs $from_slices] {
  set end [get_property $path endpoint]
  if {[get_property $path endpoint_clock] ne [get_clocks clk]} continue
  if {[get_property $end lib_pin_name] ni {D SI}} continue
  set cell [get_cells -of_objects $end]
  if {[get_property $cell is_macro]} continue
  dict set port_register_cells [get_full_name $cell] 1
}
foreach path [find_timing_paths -to [concat [all_outputs] $slice_inputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $path startpoint_clock] ne [get_clocks clk]} continue
  set cell [get_cells -of_objects $start]
  if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
  dict set port_register_cells [get_full_name $cell] 1
}
if {[dict size $port_register_cells] == 0} {
  error "port clocks: no register on a port path of clk"
}

# THE TARGET
set port_all_times {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend port_all_times [port_clock_arrival $pin]
}
set port_target [port_clock_mean $port_all_times]

# LEAF NETS OF THE PORT REGISTERS
set port_leaves {}
foreach name [dict keys $port_register_cells] {
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
  if {[llength $clock_pin] != 1} {
    error "port clocks: $name has [llength $clock_pin] clock pins"
  }
  dict set port_leaves [get_full_name [get_nets -of_objects $clock_pin]] 1
}
set port_times [lmap name [dict keys $port_register_cells] {
  port_clock_arrival [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
}]
puts [format "port clocks: %d registers on port paths on %d leaf nets at %.1f to %.1f ps, mean %.1f ps; all registers' mean %.1f ps (SS)" \
  [dict size $port_register_cells] [dict size $port_leaves] [tcl::mathfunc::min {*}$port_times] \
  [tcl::mathfunc::max {*}$port_times] [port_clock_mean $port_times] $port_target]

# DELAY STAGES
# A stage is a clock buffer between the leaf's driver and its loads, placed at the driver. Every early
# leaf takes one stage at a time, and then the last stage of each takes the size that brings its loads'
# mean nearest the target. At most three stages a leaf.
set dbu [$port_block getDbUnitsPerMicron]
set port_stage_count 0
set port_stages {}
set port_last {}
set port_before {}
set port_mean {}
foreach leaf [lsort [dict keys $port_leaves]] {
  # A net that also drives buffers or gates is no leaf: a stage there would move a whole branch.
  set others 0
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr others
    }
  }
  if {$others > 0} {
    puts "port clocks: $leaf drives more than register clock pins, so it is left as it is"
    continue
  }
  set mean [port_leaf_mean [get_nets $leaf]]
  if {$mean < $port_target - $port_clock_tolerance} {
    dict set port_before $leaf $mean
    dict set port_mean $leaf $mean
    dict set port_last $leaf $leaf
  }
}
for {set round 0} {$round < 3} {incr round} {
  set short [dict filter $port_mean script {leaf mean} { expr {$mean < $port_target - $port_clock_tolerance} }]
  if {[dict size $short] == 0} break
  foreach leaf [dict keys $short] {
    set net [dict get $port_last $leaf]
    lassign [[[[$port_block findNet $net] getFirstOutput] getInst] getLocation] x y
    set stage [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_port_[incr port_stage_count] -net_name clknet_port_$port_stage_count]
    set out [get_full_name [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]]
    [$port_block findNet $out] setSigType CLOCK
    dict lappend port_stages $leaf [get_full_name $stage]
    dict set port_last $leaf $out
  }
  estimate_parasitics -global_routing
  foreach leaf [dict keys $short] {
    dict set port_mean $leaf [port_leaf_mean [get_nets [dict get $port_last $leaf]]]
  }
}
set port_best {}
foreach name $clock_buffers {
  set master [[ord::get_db] findMaster $name]
  foreach leaf [dict keys $port_before] {
    [$port_block findInst [lindex [dict get $port_stages $leaf] end]] swapMaster $master
  }
  estimate_parasitics -global_routing
  foreach leaf [dict keys $port_before] {
    set error [expr {abs([port_leaf_mean [get_nets [dict get $port_last $leaf]]] - $port_target)}]
    if {![dict exists $port_best $leaf] || $error < [lindex [dict get $port_best $leaf] 1]} {
      dict set port_best $leaf [list $master $error]
    }
  }
}
foreach leaf [dict keys $port_before] {
  [$port_block findInst [lindex [dict get $port_stages $leaf] end]] swapMaster [lindex [dict get $port_best $leaf] 0]
}
estimate_parasitics -global_routing
set port_stage_insts {}
set port_stage_nets {}
foreach leaf [dict keys $port_before] {
  puts [format "port clocks: %s from %.1f to %.1f ps with %d stage(s), last %s" $leaf [dict get $port_before $leaf] \
    [port_leaf_mean [get_nets [dict get $port_last $leaf]]] [llength [dict get $port_stages $leaf]] \
    [[lindex [dict get $port_best $leaf] 0] getName]]
  foreach stage [dict get $port_stages $leaf] {
    lappend port_stage_insts $stage
    lappend port_stage_nets [get_full_name [get_nets -of_objects [get_pins $stage/Y]]]
  }
}
set port_delayed [dict size $port_before]

# LATE LEAVES
# A leaf later than port_clock_tolerance after the target gets no stage, but its driver, a clock buffer
# of the tree, takes the size among clock_buffers that brings its loads' mean nearest the target. On the
# first top at ten descriptors the crossbar stations in the spine were clocked 22 ps after the top's
# mean, across the slice pins from the slices' earliest port registers.
set port_sped 0
foreach leaf [lsort [dict keys $port_leaves]] {
  if {[dict exists $port_before $leaf]} continue
  set net [get_nets $leaf]
  set others 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro]} {
      incr others
    }
  }
  if {$others > 0} continue
  set mean [port_leaf_mean $net]
  if {$mean <= $port_target + $port_clock_tolerance} continue
  set driver [[[$port_block findNet $leaf] getFirstOutput] getInst]
  if {[$driver isDoNotTouch] || [[$driver getMaster] getName] ni $clock_buffers} continue
  set kept [$driver getMaster]
  set best [list $kept [expr {abs($mean - $port_target)}]]
  foreach name $clock_buffers {
    set master [[ord::get_db] findMaster $name]
    if {$master eq $kept} continue
    $driver swapMaster $master
    estimate_parasitics -global_routing
    set error [expr {abs([port_leaf_mean $net] - $port_target)}]
    if {$error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $driver swapMaster [lindex $best 0]
  estimate_parasitics -global_routing
  if {[lindex $best 0] ne $kept} {
    incr port_sped
    puts [format "port clocks: %s from %.1f to %.1f ps, its driver %s takes %s" $leaf $mean [port_leaf_mean $net] \
      [$driver getName] [[lindex $best 0] getName]]
  }
}
puts "port clocks: $port_sped late leaves resized"
global_connect

set port_times [lmap name [dict keys $port_register_cells] {
  port_clock_arrival [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
}]
puts [format "port clocks: %d leaf nets delayed by %d stages; port registers at %.1f to %.1f ps, mean %.1f ps (SS)" \
  $port_delayed [llength $port_stage_insts] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
  [port_clock_mean $port_times]]
if {[llength $port_stage_insts] > 0} {
  set_dont_touch [get_cells $port_stage_insts]
  set_dont_touch [get_nets $port_stage_nets]
}
