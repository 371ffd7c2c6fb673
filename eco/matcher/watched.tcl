# Inputs of the slices but the reset and scan ports, D pins of the X0, C0 and configuration stations'
# registers and of the registers that the completion router and the sequencer take from the stations
# and slices, and the reset pins of the reset stages.
proc eco_watched_pins {} {
  set pins {}
  foreach pin [get_pins -quiet u_slice_*/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {/(clk|rst_n|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
    lappend pins $pin
  }
  foreach pattern {gen_chan*.u_c0.fwd_*/D gen_cross*.u_x0.*/D u_cfg_station.*/D u_cpl_router.queue_count*/D
      u_sequencer.*_seen*/D} {
    foreach pin [get_pins -quiet $pattern] {
      lappend pins $pin
    }
  }
  foreach pin [get_pins -quiet -hierarchical *reset_stage.rst_n_out*/RESETN] {
    lappend pins $pin
  }
  return $pins
}

# Slack of the worst path to a watched pin, and its flight from the output of the register or port that
# starts it, as the bus plan check measures flights.
proc eco_watched_figures {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set points [get_property [lindex $paths 0] points]
  if {[llength $points] < 2} {
    return {}
  }
  set flight [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
  list [get_property [lindex $paths 0] slack] $flight
}
