source flow/setup.tcl
open_stage both built

set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED CLOCK TREE
# The top's tree spans the die, and routing spreads its arrivals; it is evened out on extracted wires first.
if {[info exists routed_clock_skew]} {
  repair_clock_tree -max_skew $routed_clock_skew -rounds 2 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}

# ROUTED REPAIR
# Setup and hold are repaired on extracted wires, and each round is routed again and kept only if it gains.
repair_routed_timing -rounds 3 -more_rounds -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

save_stage
