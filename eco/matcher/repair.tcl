source flow/setup.tcl
source eco/matcher/watched.tcl
open_stage both built

set block [ord::get_db_block]
set db [ord::get_db]

# SLVT ON LATE PATHS
# The first iteration's paths from the X0 stations through the new grant and accept cones still miss
# the routed margin on the wires as routed, after the patch stage's repair on estimated wires. Every
# gate on a path under that margin takes its SLVT twin, which has the same footprint and pins, so no
# wire changes; the routed repair then works on what is left.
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
# new neighbours slow them: the east half of the top's clock tree arrives later, so the paths into the
# slices' inputs lose that much, and the hops from the crossbar to the C0 stations and from the
# completion router to the X0 stations lose more. Each watched path that has under restore_window of
# slack and less slack or a longer flight than in the frozen layout takes SLVT gates on its worst
# path, as above. A flight can grow while the slack does not, where the launching clock moved too.
set restore_window 120.0
set reference [dict create]
set handle [open $::env(REFERENCE)]
foreach line [split [string trim [read $handle]] \n] {
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $handle

proc eco_slower {pin} {
  global reference restore_window
  set name [get_full_name $pin]
  if {![dict exists $reference $name]} {
    return 0
  }
  lassign [dict get $reference $name] slack_before flight_before
  lassign [eco_watched_figures $pin] slack flight
  foreach value [list $slack_before $flight_before $slack $flight] {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  expr {$slack < $restore_window && ($slack < $slack_before || $flight > $flight_before + 0.01)}
}

set restored 0
set restore_swaps 0
foreach pin [eco_watched_pins] {
  if {![eco_slower $pin]} continue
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
# them in full. The first round also takes the configuration fan-out's paths into the slices with under
# fanout_window of slack, whatever their reference: the patch's new wires beside them lengthened the
# worst of them by 0.1 ps against the earlier ECO, which had made the same SLVT swap on it. There the
# buffer with the slowest output edge takes the next drive: a larger slowest buffer loaded the weak one
# ahead of it, and the path missed its port budget by 4 ps.
set fanout_window 60.0
set drive_steps {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12
  INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8
}
for {set round 1} {$round <= 3} {incr round} {
  set upsized {}
  foreach pin [eco_watched_pins] {
    set name [get_full_name $pin]
    if {!([string match u_slice_* $name] || [string match *reset_stage* $name])} continue
    set fanout_hop [expr {$round == 1 && [regexp {^u_slice_\d+/(cfg_wdata|ctl_)} $name]
      && [lindex [eco_watched_figures $pin] 0] < $fanout_window}]
    if {!$fanout_hop && ![eco_slower $pin]} continue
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
            set delay [expr {$fanout_hop ? [get_property $point_pin slew_max] : $time - $previous}]
            if {$delay > $slowest_delay} {
              set slowest_delay $delay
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
