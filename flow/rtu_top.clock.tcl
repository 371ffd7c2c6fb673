# SLICE CLOCK TRUNK
# The tree builder has clocked the top's registers. The slice clock pins leave its tree and get a
# trunk of their own: from the root net, along the spine to the middle of the slice columns, then
# halved at each branch point down to one buffer between the two pins of each column, so that every
# pin sees the same wire and the same cells. The pins are timed to the registers' mean arrival less
# the slice's own mean insertion, which its timing view gives as max_clock_tree_path.

proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2}]
  }
  error "clock trunk: no arrival of clk at [get_full_name $pin]"
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk_segment 150.0
set trunk_tolerance 4.0
estimate_parasitics -placement

# SLICE PINS AND THEIR TARGET
set slice_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend slice_pins $iterm
    }
  }
}
if {[llength $slice_pins] == 0} {
  error "clock trunk: no block clock pin on the tree"
}

set register_times {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend register_times [clock_arrival $pin SS]
}
set register_mean [mean_of $register_times]

# The arc at the smallest input slew; the pins see 10 to 30 ps, which adds 1 to 3 ps.
set view [string map {CORNER SS} [lindex $macro_libs 0]]
set handle [open $view]
set text [read $handle]
close $handle
set clock_pin_name [[[lindex $slice_pins 0] getMTerm] getName]
set pattern "pin\\(\"$clock_pin_name\"\\).*?timing_type : max_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\{\\s*values\\(\"(\[0-9.\]+),"
if {![regexp $pattern $text -> slice_insertion]} {
  error "clock trunk: $view gives no max_clock_tree_path of $clock_pin_name"
}
set pin_target [expr {$register_mean - $slice_insertion}]
puts [format "clock trunk: registers at %.1f ps, slice insertion %.1f ps, so the slice pins at %.1f ps (SS)" \
  $register_mean $slice_insertion $pin_target]

# OFF THE BUILDER'S TREE
# Buffers that drove only slice pins are removed, up to the first that drives something else.
set root_net [[[$block findBTerm clk] getNet] getName]
foreach iterm $slice_pins {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [$driver findITerm A]
    set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}
foreach iterm [[$block findNet $root_net] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set trunk_source [[$root_buffer findITerm Y] getNet]

# TRUNK
set trunk_insts {}
set trunk_nets {}

# Buffers are clkbuf_trunk_*, their nets clknet_trunk_*: a net named as an instance breaks the
# reading of its parasitics, whose inner nodes (net:N) are then taken for pins of the instance.
proc trunk_buffer {name x y input_net} {
  global block dbu trunk_master trunk_insts trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_insts $inst
  lappend trunk_nets $net
  return $net
}

# Columns: pins that share an x position. Each column's buffer stands midway between its pins.
set columns {}
foreach iterm $slice_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns [format %.1f $x] $iterm
}
set taps {}
foreach x [lsort -real [dict keys $columns]] {
  set ys [lmap iterm [dict get $columns $x] { lindex [pin_center $iterm] 1 }]
  lappend taps [list $x [mean_of $ys] column [dict get $columns $x]]
}
if {[llength $taps] & ([llength $taps] - 1)} {
  error "clock trunk: [llength $taps] columns of slice pins, not a power of two"
}

# Branch points stand midway between the two halves they drive, on the columns' mean height.
proc branch_point {taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0]
  }
  set half [expr {[llength $taps] / 2}]
  set left [branch_point [lrange $taps 0 $half-1]]
  set right [branch_point [lrange $taps $half end]]
  list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [expr {([lindex $left 1] + [lindex $right 1]) / 2}] \
    branch [list $left $right]
}

set count 0
proc build_branch {node input_net} {
  global count
  lassign $node x y - below
  set net [trunk_buffer clkbuf_trunk_[incr count] $x $y $input_net]
  foreach child $below {
    lassign $child child_x child_y kind pins
    if {$kind eq "column"} {
      set column_net [trunk_buffer clkbuf_trunk_[incr count] $child_x $child_y $net]
      foreach pin $pins {
        $pin connect $column_net
      }
    } else {
      build_branch $child $net
    }
  }
}

# The leg from the root to the middle of the columns takes a repeater every trunk_segment um.
set center [branch_point $taps]
lassign [$root_buffer getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
lassign $center center_x center_y
set leg [expr {abs($center_x - $root_x) + abs($center_y - $root_y)}]
set repeaters [expr {int(ceil($leg / $trunk_segment)) - 1}]
set leg_net $trunk_source
for {set i 1} {$i <= $repeaters} {incr i} {
  set share [expr {double($i) / ($repeaters + 1)}]
  set leg_net [trunk_buffer clkbuf_trunk_leg_$i [expr {$root_x + $share * ($center_x - $root_x)}] \
    [expr {$root_y + $share * ($center_y - $root_y)}] $leg_net]
}
build_branch $center $leg_net
global_connect

# DELAY TO THE TARGET
# The trunk is fast enough for the pins to come early. Delay stages beside the root are added while
# they bring the pins nearer to the target.
proc pin_mean {} {
  mean_of [lmap iterm $::slice_pins { clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS }]
}
estimate_parasitics -placement
set pin_mean [pin_mean]
set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set stages 0
while {$pin_mean < $pin_target - $trunk_tolerance && $stages < 8} {
  set first_net [[[lindex $trunk_insts 0] findITerm A] getNet]
  set stage [odb::dbInst_create $block $delay_master clkbuf_trunk_delay_[incr stages]]
  $stage setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_trunk_delay_$stages]
  $net setSigType CLOCK
  [[lindex $trunk_insts 0] findITerm A] disconnect
  [$stage findITerm A] connect $first_net
  [$stage findITerm Y] connect $net
  [[lindex $trunk_insts 0] findITerm A] connect $net
  set trunk_insts [linsert $trunk_insts 0 $stage]
  lappend trunk_nets $net
  global_connect
  estimate_parasitics -placement
  set before $pin_mean
  set pin_mean [pin_mean]
  if {abs($pin_mean - $pin_target) > abs($before - $pin_target)} {
    puts [format "clock trunk: delay stage %d overshoots (%.1f ps)" $stages $pin_mean]
  }
}

# The last stage takes the clock buffer size that brings the pins nearest the target, and the trunk
# must end within its tolerance: a slice whose insertion no longer fits the trunk stops the flow here.
if {$stages > 0} {
  set last [lindex $trunk_insts 0]
  set best_master [$last getMaster]
  set best_error [expr {abs($pin_mean - $pin_target)}]
  foreach name $clock_buffers {
    $last swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set trial [pin_mean]
    if {abs($trial - $pin_target) < $best_error} {
      set best_error [expr {abs($trial - $pin_target)}]
      set best_master [$last getMaster]
    }
  }
  $last swapMaster $best_master
  estimate_parasitics -placement
  set pin_mean [pin_mean]
}
# A last stage that leaves the pins late beyond the tolerance, at every size, is taken out again: the
# routed trim (flow/rtu_top.trunk_trim.tcl) adds delay on extracted wires but cannot take it away. With
# the slice of ten descriptors one stage left the pins 10.3 ps late at its best size and stopped the flow.
if {$stages > 0 && $pin_mean > $pin_target + $trunk_tolerance} {
  set stage [lindex $trunk_insts 0]
  set next [lindex $trunk_insts 1]
  set in_net [[$stage findITerm A] getNet]
  set out_net [[$stage findITerm Y] getNet]
  [$next findITerm A] disconnect
  [$stage findITerm A] disconnect
  [$stage findITerm Y] disconnect
  [$next findITerm A] connect $in_net
  set trunk_insts [lrange $trunk_insts 1 end]
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $out_net]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $out_net
  incr stages -1
  global_connect
  estimate_parasitics -placement
  set pin_mean [pin_mean]
  puts [format "clock trunk: the last delay stage left the pins late and is taken out (%.1f ps)" $pin_mean]
}
set pin_times [lmap iterm $slice_pins { clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS }]
puts [format "clock trunk: %d buffers, %d delay stages; slice pins at %.1f to %.1f ps, mean %.1f ps against %.1f ps (SS)" \
  [llength $trunk_insts] $stages [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $pin_mean $pin_target]
# The pins may end early by up to a stage, which the routed trim takes up, but never late.
if {$pin_mean > $pin_target + $trunk_tolerance || $pin_mean < $pin_target - $trunk_stage_delay - $trunk_tolerance} {
  error [format "clock trunk: slice pins' mean %.1f ps is %.1f ps from its target, outside %.1f ps late and %.1f ps early" \
    $pin_mean [expr {$pin_mean - $pin_target}] $trunk_tolerance [expr {$trunk_stage_delay + $trunk_tolerance}]]
}

# RULES
# Double width and spacing on the trunk, and the repairs leave it as built.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap inst $trunk_insts { $inst getName }]]
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
run_hook trunk
