source flow/setup.tcl
read_db $::env(DB_IN)

# PARTITION VIEWS
# The LEF closes every layer that the slice uses; the Liberty is one corner, timed with ideal clocks on placed wires.
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  lib {
    read_libraries $corner
    read_sdc $::env(VIEW_SDC)
    source $platform/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)
  }
}
