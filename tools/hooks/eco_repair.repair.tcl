# Repair of the matcher ECO with laypnr's routed repair, to the flow's routed margins.
repair_routed_timing -rounds 3 -more_rounds -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args $::eco_rules
# The watched paths are compared on extracted wires.
extract_parasitics -for_timing {*}$::eco_rules
