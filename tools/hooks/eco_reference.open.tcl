# The matcher ECO opens as the routed ECO does: wires extracted, constraints read again on them, and
# the procedures that place and route edits with follow_edits.
source [file join [file dirname [info script]] 11_eco.open.tcl]

# The patch routes thousands of nets inside the matcher's region, so the closing route gets the
# flow's own iteration limit.
proc ::route_edits_end {} {
  global_route -end_incremental
  detailed_route -droute_end_iter 64
  extract_parasitics -for_timing {*}$::eco_rules
}
