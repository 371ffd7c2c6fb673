source flow/setup.tcl
source eco/matcher/watched.tcl
open_stage both built

set block [ord::get_db_block]
set db [ord::get_db]

# SLVT ON LATE PATHS
# The patch's deepest cones (the queue counts through the facing choice and the round robin into a
# pointer, 14 gates) miss the routed margin by up to 116 ps on the wires as routed. Every gate on a
# path under that margin takes its SLVT twin, which has the same footprint and pins, so no wire
# changes; the routed repair then works on what is left.
set swapped [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 8 \
    -slack_max $routed_setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
    if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster ${base}_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set swapped [$inst getName] 1
  }
}
puts "eco: [dict size $swapped] gates on late paths swapped to SLVT"
report_worst_slack -max

# ROUTED REPAIR
# The flow's routed margins, which the frozen design met (setup +10.2 ps, hold +6.8 ps in its finishing
# stage), so that the repair works on the paths that the patch made or moved.
set eco_setup_margin $routed_setup_margin
set eco_hold_margin $routed_hold_margin
run_hook repair

# WATCHED PATHS
# The patch's wires pass beside clock and signal nets that cross the matcher's region, and their
# new neighbours slow them: the east half of the top's clock tree arrives about 1.3 ps later, so the
# paths into the slices' inputs lose that much, and the crossbar's hops to C0 0 lose up to 12 ps.
# Each watched path that is slower than in the frozen layout and has under restore_window of slack
# takes SLVT gates on its worst path, as above. Such paths have over 170 ps of hold slack at FF.
set restore_window 120.0
set reference [dict create]
set handle [open $::env(REFERENCE)]
foreach line [split [string trim [read $handle]] \n] {
  dict set reference [lindex $line 0] [lindex $line 1]
}
close $handle
set restored 0
set restore_swaps 0
foreach pin [eco_watched_pins] {
  set name [get_full_name $pin]
  if {![dict exists $reference $name]} continue
  set before [dict get $reference $name]
  set now [get_property $pin slack_max]
  if {![string is double -strict $before] || ![string is double -strict $now]} continue
  if {$now >= $before || $now >= $restore_window} continue
  incr restored
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $point_pin]
      if {$cell eq "" || [get_property $cell is_sequential] || [get_property $cell is_macro]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      if {![regexp {^(.*)_(L|R)$} [[$inst getMaster] getName] -> base]} continue
      set twin [$db findMaster ${base}_SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swapped [$inst getName] 1
      incr restore_swaps
    }
  }
}
puts "eco: $restored watched paths slower than in the frozen layout, $restore_swaps gates swapped to SLVT on them"

# Where that is not enough on a path into a slice or a reset stage (one that was SLVT already and whose
# wires the patch or a round before lengthened), the slowest buffer of the path takes the next drive
# up, and the router follows; at most three rounds. The C0 hops are left to the swaps, which restore
# them in full.
set drive_steps {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12
  INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8
}
for {set round 1} {$round <= 3} {incr round} {
  set upsized {}
  foreach pin [eco_watched_pins] {
    set name [get_full_name $pin]
    if {!([string match u_slice_* $name] || [string match *reset_stage* $name]) || ![dict exists $reference $name]} continue
    set before [dict get $reference $name]
    set now [get_property $pin slack_max]
    if {![string is double -strict $before] || ![string is double -strict $now]} continue
    if {$now >= $before || $now >= $restore_window} continue
    set slowest ""
    set slowest_delay 0
    set previous ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
          set cell [get_cells -quiet -of_objects $point_pin]
          if {$cell ne "" && [get_property $cell is_buffer] || $cell ne "" && [get_property $cell is_inverter]} {
            if {$time - $previous > $slowest_delay} {
              set slowest_delay [expr {$time - $previous}]
              set slowest [get_full_name $cell]
            }
          }
        }
        set previous $time
      }
    }
    if {$slowest ne "" && $slowest ni $upsized} {
      lappend upsized $slowest
    }
  }
  if {[llength $upsized] == 0} break
  route_edits_begin
  set changed 0
  foreach name $upsized {
    set inst [$block findInst $name]
    if {![regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
    if {![dict exists $drive_steps $size]} continue
    set bigger [$db findMaster [dict get $drive_steps $size]_$suffix]
    if {$bigger eq "NULL"} continue
    $inst swapMaster $bigger
    incr changed
  }
  route_edits
  route_edits_end
  puts "eco: round $round, $changed buffers on watched paths take the next drive up: $upsized"
}
report_worst_slack -max
report_worst_slack -min

save_stage
