source flow/setup.tcl
read_db $::env(DB_IN)
run_hook open

# PARTITION VIEWS
# The LEF closes every layer that the slice routes on. The Liberty is one corner, timed on the built
# tree with extracted wires, so each arc carries the slice's own clock insertion.
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  lib {
    read_libraries $corner
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics {*}$::extract_options -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)
  }
}
