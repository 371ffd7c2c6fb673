source flow/setup.tcl
open_stage

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ELECTRICAL LIMITS
repair_design

# SETUP
repair_timing -setup

save_stage
