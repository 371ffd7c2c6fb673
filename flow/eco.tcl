source flow/setup.tcl
open_stage both built

set_routing_layers -signal $signal_layers -clock $clock_layers

# The stage's open hook has extracted the routed wires and read the constraints again on them.

# SLICE CLOCK TRUNK
if {$level eq "rtu_top"} {
  source flow/rtu_top.trunk_trim.tcl
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
}

# ROUTED REPAIR
# Setup and hold are repaired on extracted wires by the place-and-route tool's own routed repair,
# which routes each round again and keeps it only if it gains. It stands in this stage's repair hook.
run_hook repair

# HOLD BUFFERS ON SETUP-CRITICAL PATHS
if {[info exists hold_trim_share]} {
  source flow/hold_trim.tcl
}

save_stage
