# PORT REGISTER CLOCKS
# The port budgets count from the registers' mean clock arrival, and sign-off holds the registers on
# port paths within 5% of the period of their own mean. The tree is balanced on placement estimates,
# where the host stations at the west edge and the channel stations at the east edge arrive with the
# rest. Routed, the west edge's clock wires run straight while the tree's middle takes detours, so the
# host stations came 35 ps before the mean (runs/port_clocks.rst). This step runs on the global routes:
# each leaf net that clocks a port register and arrives earlier than port_clock_tolerance before the
# registers' mean gets delay stages between its driver and its loads, until its loads' mean meets the
# registers' mean. Nothing is done to a late leaf: the repairs that follow see the clocks as they stand.
#
# Needs: clock_buffers, port_clock_tolerance, a timer with the slow corner as scene SS.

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
# The ends of clk's paths from the inputs at a data pin, and the starts of its paths to the outputs.
set port_register_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $path endpoint_clock] ne [get_clocks clk]} continue
  if {[get_property $end lib_pin_name] ni {D SI}} continue
  dict set port_register_cells [get_full_name [get_cells -of_objects $end]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $path startpoint_clock] ne [get_clocks clk]} continue
  set cell [get_cells -of_objects $start]
  if {![get_property $cell is_sequential]} continue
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
puts [format "port clocks: %d port registers on %d leaf nets at %.1f to %.1f ps, mean %.1f ps; all registers' mean %.1f ps (SS)" \
  [dict size $port_register_cells] [dict size $port_leaves] [tcl::mathfunc::min {*}$port_times] \
  [tcl::mathfunc::max {*}$port_times] [port_clock_mean $port_times] $port_target]

# DELAY STAGES
# A stage is a clock buffer between the leaf's driver and its loads, placed at the driver; the last
# stage takes the size that brings the loads' mean nearest the target. At most three stages a leaf.
set port_stage_count 0
set port_stage_insts {}
set port_stage_nets {}
set port_delayed 0
foreach leaf [lsort [dict keys $port_leaves]] {
  set net [get_nets $leaf]
  set before [port_leaf_mean $net]
  if {$before >= $port_target - $port_clock_tolerance} continue
  incr port_delayed
  set mean $before
  set stages {}
  while {$mean < $port_target - $port_clock_tolerance && [llength $stages] < 3} {
    set driver [[[$port_block findNet [get_full_name $net]] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set dbu [$port_block getDbUnitsPerMicron]
    set stage [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_full_name $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_port_[incr port_stage_count] -net_name clknet_port_$port_stage_count]
    set stage_db [sta::sta_to_db_inst $stage]
    set net [get_nets -of_objects [get_pins -of_objects $stage -filter "direction == output"]]
    [$port_block findNet [get_full_name $net]] setSigType CLOCK
    lappend stages $stage_db
    estimate_parasitics -global_routing
    set mean [port_leaf_mean $net]
  }
  set last [lindex $stages end]
  set best_master [$last getMaster]
  set best_error [expr {abs($mean - $port_target)}]
  foreach name $clock_buffers {
    $last swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -global_routing
    set trial [port_leaf_mean $net]
    if {abs($trial - $port_target) < $best_error} {
      set best_error [expr {abs($trial - $port_target)}]
      set best_master [$last getMaster]
    }
  }
  $last swapMaster $best_master
  estimate_parasitics -global_routing
  set mean [port_leaf_mean $net]
  puts [format "port clocks: %s from %.1f to %.1f ps with %d stage(s), last %s" $leaf $before $mean \
    [llength $stages] [$best_master getName]]
  foreach inst $stages {
    lappend port_stage_insts [$inst getName]
    lappend port_stage_nets [[[$inst findITerm Y] getNet] getName]
  }
}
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
