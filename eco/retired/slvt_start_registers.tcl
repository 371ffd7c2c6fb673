# SLVT START REGISTERS
# Part of the routed ECO stage (flow/eco.tcl) at c70e030, where the top was laid out again with the new
# matcher; the layouts of that commit needed it, the matcher ECO on the frozen top does not. It ran
# after the slice clock trunk trim and before the routed repair, with these settings of the top.
set routed_start_vt SL
set routed_output_margin 40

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

