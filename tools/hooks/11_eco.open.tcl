# Routed ECO with laypnr's own commands. The top's tree is evened out on extracted wires first; then
# setup and hold are repaired, each round routed again and kept only if it gains.
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set rules [list -ext_model_file $::platform/rcx_patterns.rules]
# The port budgets count from the mean clock arrival, which the constraints take when they are read.
# They were read before any wire was extracted: read them again on extracted wires, as sign-off does.
extract_parasitics -for_timing {*}$rules
read_sdc $::mode_sdc
set_propagated_clock [all_clocks]
if {[info exists ::routed_clock_skew]} {
  repair_clock_tree -max_skew $::routed_clock_skew -rounds 2 -extract_args $rules
}
set setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}]
repair_routed_timing -rounds 3 -more_rounds -setup_margin $setup_margin -hold_margin $::routed_hold_margin \
  -extract_args $rules
