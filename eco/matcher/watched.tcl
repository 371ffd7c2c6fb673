# Inputs of the slices but the reset and scan ports, D pins of the C0 stations' forward registers, and
# the reset pins of the reset stages.
proc eco_watched_pins {} {
  set pins {}
  foreach pin [get_pins -quiet u_slice_*/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {/(clk|rst_n|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
    lappend pins $pin
  }
  foreach pin [get_pins -quiet gen_chan*.u_c0.fwd_*/D] {
    lappend pins $pin
  }
  foreach pin [get_pins -quiet -hierarchical *reset_stage.rst_n_out*/RESETN] {
    lappend pins $pin
  }
  return $pins
}
