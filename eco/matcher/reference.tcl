source flow/setup.tcl
source eco/matcher/watched.tcl
open_stage both built

# REFERENCE SLACKS
# Setup slack and flight at SS of the paths that the patch must not slow, at the pins that
# eco/matcher/watched.tcl names. The repair stage compares its own with these.
set out [open $::env(REFERENCE_OUT) w]
foreach pin [eco_watched_pins] {
  puts $out [list [get_full_name $pin] {*}[eco_watched_figures $pin]]
}
close $out
