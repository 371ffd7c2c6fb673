# Routed ECO with laypnr's own commands, second part: the top's tree is evened out on extracted wires,
# then setup and hold are repaired, each round routed again and kept only if it gains.
if {[info exists ::routed_clock_skew]} {
  repair_clock_tree -max_skew $::routed_clock_skew -rounds 2 -extract_args $::eco_rules
}
set setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}]
repair_routed_timing -rounds 3 -more_rounds -setup_margin $setup_margin -hold_margin $::routed_hold_margin \
  -extract_args $::eco_rules
