source flow/setup.tcl
open_stage

set_routing_layers -signal $signal_layers
detailed_placement
optimize_mirroring
check_placement

# REPORTS
# Placed timing is at the slow corner with ideal clocks, derates and uncertainty from the SDC.
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/placed_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 scan 0 slvt 0 lvt 0 rvt 0 taps 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match *_L $name]} { dict incr counts lvt }
  if {[string match *_R $name]} { dict incr counts rvt }
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
}
# Where each descriptor checker's registers landed, to hold the slot order between the bucket banks.
set checkers {}
foreach inst [$block getInsts] {
  if {[regexp {^g_desc\\?\[(\d+)\\?\]\.u_desc_check\.} [$inst getName] -> slot]} {
    lassign [$inst getLocation] x y
    dict lappend checkers $slot [list $x $y]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/placed_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
foreach slot [lsort -integer [dict keys $checkers]] {
  set points [dict get $checkers $slot]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) / $dbu}]
  puts $summary [format "checker_%d_um %.1f %.1f" $slot $x $y]
}
close $summary

write_def $build/placed.def
save_stage
