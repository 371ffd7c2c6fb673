# SLICE CLOCK TRUNK, TRIMMED ON EXTRACTED WIRES
# The trunk is built and timed at the tree stage on placement estimates, which price its wires higher
# than extraction does: routed, the slice pins came 12 to 33 ps before their target, and the columns
# apart by up to 21 ps (runs/port_clocks.rst). On the routed and extracted top, this step first
# delays each column buffer whose pins come earlier than the latest column's by more than
# trunk_trim_tolerance, then adds delay stages at the root while the pins' mean is earlier than the
# target by more than that. The target is the same as at the tree stage: the registers' mean arrival
# less the slice's own insertion from its timing view. A pin that comes late is left as it is, and
# told. Each edit is placed, routed and extracted again before the next measurement.
#
# Needs: clock_buffers, macro_libs, trunk_trim_tolerance; a timer with the slow corner as scene SS on
# extracted wires; and the procs route_edits_begin, route_edits and route_edits_end of the stage hook.

proc trim_arrival {pin} {
  with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2}]
  }
  error "trunk trim: no arrival of clk at [get_full_name $pin]"
}

proc trim_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDbUnitsPerMicron]

# SLICE PINS BY COLUMN BUFFER
set trim_columns {}
foreach inst [$trim_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![$iterm isInputSignal] || ![sta::is_clock $pin]} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match clkbuf_trunk_* [$driver getName]]} {
      error "trunk trim: [get_full_name $pin] is driven by [$driver getName], not by the trunk"
    }
    dict lappend trim_columns [$driver getName] $pin
  }
}
if {[dict size $trim_columns] == 0} {
  error "trunk trim: no slice clock pin on the trunk"
}

proc column_mean {column} {
  trim_mean [lmap pin [dict get $::trim_columns $column] { trim_arrival $pin }]
}

proc all_pins_mean {} {
  set times {}
  dict for {column pins} $::trim_columns {
    foreach pin $pins { lappend times [trim_arrival $pin] }
  }
  trim_mean $times
}

# TARGET
set trim_times {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend trim_times [trim_arrival $pin]
}
set trim_register_mean [trim_mean $trim_times]
# The slice's insertion is read from its view's max_clock_tree_path at the slew that the pins see.
set view [string map {CORNER SS} [lindex $macro_libs 0]]
set handle [open $view]
set text [read $handle]
close $handle
set trim_first_pin [lindex [dict get $trim_columns [lindex [dict keys $trim_columns] 0]] 0]
set trim_pin_name [get_property $trim_first_pin lib_pin_name]
set pattern "pin\\(\"$trim_pin_name\"\\).*?timing_type : max_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\{\\s*values\\(\"(\[0-9.,\]+)\""
if {![regexp $pattern $text -> template values]} {
  error "trunk trim: $view gives no max_clock_tree_path of $trim_pin_name"
}
set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([0-9.,]+)"}]
if {![regexp $pattern $text -> slews]} {
  error "trunk trim: $view gives no index of $template"
}
set slews [split $slews ,]
set values [split $values ,]
set trim_slews {}
dict for {column pins} $trim_columns {
  foreach pin $pins {
    lappend trim_slews [get_property $pin slew_max]
  }
}
set trim_slew [trim_mean $trim_slews]
set trim_insertion [lindex $values end]
for {set i 1} {$i < [llength $slews]} {incr i} {
  set low [lindex $slews $i-1]
  set high [lindex $slews $i]
  if {$trim_slew <= $high} {
    set share [expr {max(0.0, ($trim_slew - $low) / ($high - $low))}]
    set trim_insertion [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
    break
  }
}
set trim_target [expr {$trim_register_mean - $trim_insertion}]
puts [format "trunk trim: pins' slew %.1f ps, so the slice's insertion is %.1f ps (SS)" $trim_slew $trim_insertion]

proc trim_report {when} {
  set line [format "trunk trim, %s: registers at %.1f ps, pins' target %.1f ps; pins' mean %.1f ps;" \
    $when $::trim_register_mean $::trim_target [all_pins_mean]]
  dict for {column pins} $::trim_columns {
    append line [format " %s %.1f" $column [column_mean $column]]
  }
  puts "$line (SS)"
}
trim_report before

# A delay stage goes in front of a cell's input, at the cell, kept by the repairs that follow.
set trim_count 0
proc delay_stage {inst master} {
  set db [$::trim_block findInst $inst]
  lassign [$db getLocation] x y
  # The trunk is kept from the repairs; it is opened for the edit and kept again after it.
  set input_net [get_nets -of_objects [get_pins $inst/A]]
  set kept [[$::trim_block findNet [get_full_name $input_net]] isDoNotTouch]
  unset_dont_touch [get_cells $inst]
  unset_dont_touch $input_net
  set stage [insert_buffer -buffer_cell $master -load_pins [get_pins $inst/A] \
    -location [list [expr {double($x) / $::trim_dbu}] [expr {double($y) / $::trim_dbu}]] \
    -buffer_name clkbuf_trunk_trim_[incr ::trim_count] -net_name clknet_trunk_trim_$::trim_count]
  set name [get_full_name $stage]
  set net [get_nets -of_objects [get_pins $name/Y]]
  [$::trim_block findNet [get_full_name $net]] setSigType CLOCK
  set_dont_touch [list $stage [get_cells $inst]]
  set_dont_touch $net
  if {$kept} {
    set_dont_touch $input_net
  }
  return $name
}

route_edits_begin

# COLUMNS
# Stages of the smallest clock buffer go in front of each early column buffer while a stage brings it
# nearer to the latest column, at most three a column.
set trim_stage_master [lindex $clock_buffers 0]
for {set round 0} {$round < 3} {incr round} {
  set means [dict map {column pins} $trim_columns { column_mean $column }]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set edits 0
  dict for {column mean} $means {
    set short [expr {$latest - $mean}]
    if {$short <= $trunk_trim_tolerance} continue
    # The first stage's delay is not known before it is measured; later rounds stop at half a stage.
    if {[info exists stage_delay] && $short < $stage_delay / 2} continue
    set before($column) $mean
    set stage [delay_stage $column $trim_stage_master]
    dict set trim_columns $stage [dict get $trim_columns $column]
    dict unset trim_columns $column
    dict set trim_stage_of $stage $column
    incr edits
  }
  if {$edits == 0} break
  route_edits
  # The first stages tell what one stage adds.
  if {![info exists stage_delay]} {
    set added {}
    dict for {stage column} $trim_stage_of {
      lappend added [expr {[column_mean $stage] - $before($column)}]
    }
    set stage_delay [trim_mean $added]
    puts [format "trunk trim: a %s stage adds %.1f ps in front of a column buffer (SS)" $trim_stage_master $stage_delay]
  }
  set trim_stage_of {}
}

# ROOT
# Stages in front of the trunk's first buffer while the pins' mean is early by more than the tolerance.
set first ""
foreach iterm [[[$trim_block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set next [[[$inst findITerm Y] getNet] getITerms]
  foreach load $next {
    if {[string match clkbuf_trunk_* [[$load getInst] getName]]} {
      set first [[$load getInst] getName]
    }
  }
}
if {$first eq ""} {
  error "trunk trim: no trunk buffer behind the root buffer"
}
# Without a column stage measured, a root stage is taken to add what one added in front of a column
# buffer on the layouts so far (trunk_stage_delay), since both drive a trunk buffer's input.
if {![info exists stage_delay]} {
  set stage_delay $trunk_stage_delay
}
set root_stages 0
while {$root_stages < 3} {
  set short [expr {$trim_target - [all_pins_mean]}]
  if {$short <= $trunk_trim_tolerance} break
  if {$short < $stage_delay / 2} break
  set first [delay_stage $first $trim_stage_master]
  incr root_stages
  route_edits
}

# The first stage at the root takes the clock buffer size that brings the pins' mean nearest the target.
set first_db [$trim_block findInst $first]
set best_master [$first_db getMaster]
set best_error [expr {abs([all_pins_mean] - $trim_target)}]
if {$best_error > $trunk_trim_tolerance} {
  foreach name $clock_buffers {
    set master [[ord::get_db] findMaster $name]
    if {$master eq $best_master} continue
    $first_db swapMaster $master
    route_edits
    set error [expr {abs([all_pins_mean] - $trim_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  $first_db swapMaster $best_master
  route_edits
}
route_edits_end

trim_report after
set late [expr {[all_pins_mean] - $trim_target}]
if {$late > $trunk_trim_tolerance} {
  puts [format "trunk trim: the pins' mean is %.1f ps after its target; a late trunk is not trimmed" $late]
}
