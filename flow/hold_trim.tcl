# HOLD BUFFERS ON SETUP-CRITICAL PATHS
# The hold repairs pad each host input for the clocks as they stood at their stage, and the routed
# repair does not take a buffer out again. On the layout of 54f3bb8 the host inputs missed setup by
# 0.7 ps at SS behind five hold buffers, with about 34 ps of hold to spare at FF (runs/port_clocks.rst).
# Here each path that misses the routed setup margin loses its hold buffers, one at a time from the
# end nearest the register, while its endpoint's hold slack less the buffer's share at FF (taken as
# hold_trim_share of its delay at SS) stays above the routed hold margin.
#
# Needs: routed_setup_margin, routed_hold_margin, hold_trim_share, the procs route_edits_begin,
# route_edits and route_edits_end of the stage hook.

proc trim_endpoint_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    error "hold trim: no hold path to [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}

set hold_trim_names {}
set hold_trim_ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $routed_setup_margin] {
  set end [get_property $path endpoint]
  set hold [trim_endpoint_hold $end]
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] && [get_property $cell is_buffer]} {
        lappend buffers [list [get_full_name $cell] [expr {$time - $previous}]]
      }
    }
    set previous $time
  }
  set taken 0
  foreach buffer [lreverse $buffers] {
    lassign $buffer name delay
    if {[dict exists $hold_trim_names $name]} continue
    if {$hold - $hold_trim_share * $delay < $routed_hold_margin} break
    set hold [expr {$hold - $hold_trim_share * $delay}]
    dict set hold_trim_names $name 1
    incr taken
  }
  if {$taken > 0} {
    incr hold_trim_ends
  }
}

puts [format "hold trim: %d hold buffers out of the paths to %d endpoints under the setup margin" \
  [dict size $hold_trim_names] $hold_trim_ends]
if {[dict size $hold_trim_names] > 0} {
  route_edits_begin
  remove_buffers [get_cells [dict keys $hold_trim_names]]
  route_edits
  route_edits_end
}
report_worst_slack -max
report_worst_slack -min
