source flow/setup.tcl
open_stage

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

save_stage
