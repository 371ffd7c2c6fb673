# laypnr keeps the slice clock trunk on M6 and M7, whose resistance is the lowest of the clock layers.
set_net_routing -layers M6-M7 [get_nets [lmap net $::trunk_nets { $net getName }]]
