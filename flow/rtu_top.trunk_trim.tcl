# SLICE CLOCK TRUNK, TRIMMED ON EXTRACTED WIRES
# The trunk is built and timed at the tree stage on placement estimates, which price its wires higher
# than extraction does: routed, the slice pins came 12 to 33 ps before their target, and the columns
# apart by up to 21 ps (runs/port_clocks.rst). On the routed and extracted top, this step sets an aim
# for each column buffer: the arrival at which its slices' port registers stand in the middle of the
# top's registers across their pins. It then adds delay stages at the root while every column is short
# of its aim, delay stages in front of each column buffer still short by more than half a stage, and
# gives each column's first buffer the size that brings it nearest its aim. A column that comes late is
# left as it is, and told. Each edit is placed, routed and extracted again before the next measurement.
#
# Needs: clock_buffers, macro_libs, trunk_pin_max_slew, trunk_trim_tolerance, trunk_stage_delay; a timer with the slow corner as scene SS on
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

# AIMS
# The boundary that matters is between the slice's port registers and the top's registers across its
# pins, and the top's registers there spread over 50 ps and more (stations at the edges, crossbar
# queues and the configuration fanout). Aiming every column at the target left the slices of two
# columns with the top's registers up to 39 ps later than their port registers, and two with them up
# to 23 ps earlier, on the first layout at ten descriptors. So each column aims its pins where its
# slices' port registers stand in the middle of the top's registers across their pins: the midpoint
# of those registers' earliest and latest arrivals, less the slice's insertion, plus the offset of its
# port registers before the registers' mean, which the slice's view gives in a comment.
if {![regexp {port_register_offset clk ([-0-9.]+)} $text -> trim_port_offset]} {
  error "trunk trim: $view gives no port_register_offset of clk"
}
proc slice_far_range {slice} {
  set cells {}
  foreach pin [get_pins -of_objects [get_cells $slice]] {
    if {[sta::is_clock $pin] || [string match scan_* [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only]
    } else {
      set ends [get_fanout -from $pin -endpoints_only]
    }
    foreach end $ends {
      set cell [get_cells -quiet -of_objects $end]
      if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  if {[dict size $cells] == 0} {
    error "trunk trim: no register of the top across the pins of $slice"
  }
  set times {}
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"] {
      lappend times [trim_arrival $pin]
    }
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $cells]
}
set trim_aims {}
dict for {column pins} $trim_columns {
  set wanted {}
  foreach pin $pins {
    set slice [get_full_name [get_cells -of_objects $pin]]
    lassign [slice_far_range $slice] low high count
    set want [expr {($low + $high) / 2 - $trim_insertion + $trim_port_offset}]
    puts [format "trunk trim: %s, %d registers of the top across its pins at %.1f to %.1f ps, so its pin aims at %.1f ps (SS)" \
      $slice $count $low $high $want]
    lappend wanted $want
  }
  dict set trim_aims $column [trim_mean $wanted]
}
puts [format "trunk trim: port registers %.1f ps before the slice's mean; column aims%s (SS)" $trim_port_offset \
  [join [lmap {column aim} $trim_aims { format " %s %.1f" $column $aim }] ""]]

proc column_short {column} {
  expr {[dict get $::trim_aims $column] - [column_mean $column]}
}
# A stage's delay is taken as trunk_stage_delay until one is measured.
set stage_delay $trunk_stage_delay
set stage_measured 0
set trim_stage_master [lindex $clock_buffers 0]

# Renames a column after a stage is put in front of its buffer.
proc rename_column {column stage} {
  dict set ::trim_columns $stage [dict get $::trim_columns $column]
  dict unset ::trim_columns $column
  dict set ::trim_aims $stage [dict get $::trim_aims $column]
  dict unset ::trim_aims $column
}

route_edits_begin

# ROOT
# Stages in front of the trunk's first buffer while every column is short of its aim by more than half
# a stage and the tolerance, at most three.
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
set root_stages 0
while {$root_stages < 3} {
  set least [tcl::mathfunc::min {*}[lmap column [dict keys $trim_columns] { column_short $column }]]
  if {$least <= $trunk_trim_tolerance || $least < $stage_delay / 2} break
  set root_before [all_pins_mean]
  set first [delay_stage $first $trim_stage_master]
  incr root_stages
  route_edits
  set stage_delay [expr {[all_pins_mean] - $root_before}]
  set stage_measured 1
  puts [format "trunk trim: a %s stage at the root adds %.1f ps (SS)" $trim_stage_master $stage_delay]
}

# COLUMNS
# Stages of the smallest clock buffer go in front of each column buffer short of its aim by more than
# half a stage and the tolerance, at most three a column; a column can only be delayed.
for {set round 0} {$round < 3} {incr round} {
  set staged {}
  dict for {column pins} $trim_columns {
    set short [column_short $column]
    if {$short <= $trunk_trim_tolerance || $short < $stage_delay / 2} continue
    set before($column) [column_mean $column]
    set stage [delay_stage $column $trim_stage_master]
    rename_column $column $stage
    dict set staged $stage $column
  }
  if {[dict size $staged] == 0} break
  route_edits
  if {!$stage_measured} {
    set stage_delay [trim_mean [lmap {stage column} $staged { expr {[column_mean $stage] - $before($column)} }]]
    set stage_measured 1
    puts [format "trunk trim: a %s stage adds %.1f ps in front of a column buffer (SS)" $trim_stage_master $stage_delay]
  }
}

# COLUMN SIZES
# A stage moves a column by a whole stage delay, so a column may stay up to half a stage from its aim.
# Each column's first buffer, its own or the stage put in front of it, then takes the clock buffer size
# that brings the column nearest its aim, unless that size takes the pins' slew at SS over
# trunk_pin_max_slew or the slew before the change, whichever is higher.
proc column_slew {column} {
  tcl::mathfunc::max {*}[lmap pin [dict get $::trim_columns $column] { get_property $pin slew_max }]
}
dict for {column pins} $trim_columns {
  set column_db [$trim_block findInst $column]
  set kept_master [$column_db getMaster]
  set best_master $kept_master
  set best_error [expr {abs([column_short $column])}]
  if {$best_error <= $trunk_trim_tolerance} continue
  set slew_bound [expr {max($trunk_pin_max_slew, [column_slew $column])}]
  unset_dont_touch [get_cells $column]
  foreach name $clock_buffers {
    set master [[ord::get_db] findMaster $name]
    if {$master eq $kept_master} continue
    $column_db swapMaster $master
    route_edits
    set error [expr {abs([column_short $column])}]
    puts [format "trunk trim: %s as %s, %.1f ps from its aim, pins' slew %.1f ps (SS)" $column $name \
      [expr {-[column_short $column]}] [column_slew $column]]
    if {$error < $best_error && [column_slew $column] <= $slew_bound} {
      set best_error $error
      set best_master $master
    }
  }
  $column_db swapMaster $best_master
  route_edits
  set_dont_touch [get_cells $column]
  puts [format "trunk trim: %s takes %s, %.1f ps from its aim (SS)" $column [$best_master getName] [expr {-[column_short $column]}]]
}
route_edits_end

trim_report after
dict for {column pins} $trim_columns {
  set late [expr {-[column_short $column]}]
  if {$late > $trunk_trim_tolerance} {
    puts [format "trunk trim: %s is %.1f ps after its aim; a late column is not trimmed" $column $late]
  }
}
