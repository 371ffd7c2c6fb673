source flow/setup.tcl
source eco/matcher/watched.tcl
open_stage both built

# REFERENCE SLACKS
# Setup slack at SS of the paths that the patch must not slow: into the slices' inputs and into the
# C0 stations' forward registers. The repair stage compares its own with these.
set out [open $::env(REFERENCE_OUT) w]
foreach pin [eco_watched_pins] {
  puts $out [list [get_full_name $pin] [get_property $pin slack_max]]
}
close $out
