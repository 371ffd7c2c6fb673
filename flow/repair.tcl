source flow/setup.tcl
open_stage

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL LIMITS
# Every port gets a buffer of its own, those that a mode holds by case analysis too.
repair_design_switching ports

# SETUP
repair_timing -setup

save_stage
