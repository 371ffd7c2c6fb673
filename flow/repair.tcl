source flow/setup.tcl
open_stage

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own. Inputs held by case analysis (scan_en, test_mode) get none.
buffer_ports -inputs -outputs

# ELECTRICAL LIMITS
repair_design

# SETUP
repair_timing -setup

save_stage
