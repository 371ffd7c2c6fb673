# Routed ECO with laypnr's own commands, first part: the routed wires are extracted and the constraints
# read again on them, as sign-off does, so that the port budgets count from the mean clock arrival on
# extracted wires. Edits that the stage's own scripts make are placed, routed and extracted again by
# follow_edits (route_edits_begin before the first edit, route_edits after each, route_edits_end last).
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set ::eco_rules [list -ext_model_file $::platform/rcx_patterns.rules]
extract_parasitics -for_timing {*}$::eco_rules
read_sdc $::mode_sdc
set_propagated_clock [all_clocks]

proc ::route_edits_begin {} {
  follow_edits
}
proc ::route_edits {} {
  follow_edits -detailed -extract_args $::eco_rules
}
proc ::route_edits_end {} {
  global_route -end_incremental
  detailed_route
  extract_parasitics -for_timing {*}$::eco_rules
}
