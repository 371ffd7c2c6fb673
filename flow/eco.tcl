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

# SLVT START REGISTERS
# A path under the routed setup margin that starts at an LVT register takes the register's SLVT
# twin, which has the same footprint and pins, so no wire changes. On the top these are the X0
# stations' request registers in front of the crossbar's matcher, whose paths cross the east region
# through a chain of repeaters, and the output registers of the H0 and C0 stations, which get their
# own margin (runs/held_channel.rst). The repair below then works on what is left.
if {[info exists routed_start_vt]} {
  set block [ord::get_db_block]
  set start_swaps {}
  set start_flavour [dict get {SL SLVT R RVT L LVT} $routed_start_vt]
  if {$start_flavour eq "SLVT" && ![slvt_registers_placed]} {
    read_register_library $start_flavour SS SS
    read_register_library $start_flavour FF FF
  }
  set start_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $routed_setup_margin]
  lappend start_paths {*}[find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $routed_output_margin -to [all_outputs]]
  foreach path $start_paths {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells] == 0} continue
    set inst [$block findInst [get_full_name $cells]]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[dict exists $start_swaps $name]} continue
    if {![regexp {^(.*)_L$} [[$inst getMaster] getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_$routed_start_vt]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set start_swaps $name ${base}_$routed_start_vt
  }
  puts "start registers: [dict size $start_swaps] swapped to $routed_start_vt"
  dict for {name master} $start_swaps {
    puts "start register $name $master"
  }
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
