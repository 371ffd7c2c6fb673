source flow/setup.tcl
open_stage both built

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# DETAILED ROUTE
# The guides come again from the saved global routes.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
