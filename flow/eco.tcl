source flow/setup.tcl
open_stage both built

set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTED REPAIR
# Setup and hold are repaired on extracted wires by the place-and-route tool's own routed repair,
# which routes each round again and keeps it only if it gains. It stands in this stage's hook,
# which the stage runs once the database is open.

save_stage
