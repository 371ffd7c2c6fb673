# SRAM clock offset of the routed slice: the clock arrival at each SRAM clock pin against the mean
# arrival at the slice's registers, at one corner on the final SPEF. A figure, not a check: the plan
# asks for the SRAM clock pins to be driven ahead of the flops (doc/spec.rst), and how even that
# offset is stands in signoff/pending while it is not.
#
# Environment: LEVEL=rtu_slice BUILD_DIR PLATFORM_DIR, CORNER (default SS). The SRAMs are the level's
# early_clock_macros.
# Each arrival is the midpoint of the early and the late arrival of the rising clock edge.

source flow/setup.tcl
read_db $build/12_finish.odb
read_libraries $corner
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock_offset: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set sum 0.0
set count 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $early_clock_macros} continue
  set sum [expr {$sum + [mid_arrival $pin]}]
  incr count
}
if {$count == 0} {
  error "sram_clock_offset: no register clock pin found"
}
set mean [expr {$sum / $count}]
puts [format "FIGURE register_clock_mean_ps %.1f over %d registers at %s" $mean $count $corner]

set macros 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ni $early_clock_macros} continue
  set pin ""
  foreach each [get_pins -of_objects $inst] {
    if {[get_property $each name] eq "clk"} {
      set pin $each
    }
  }
  if {$pin eq ""} continue
  set at [mid_arrival $pin]
  puts [format "FIGURE sram_clock_ps %-40s %6.1f  ahead by %6.1f" [get_full_name $inst] $at [expr {$mean - $at}]]
  incr macros
}
if {$macros == 0} {
  error "sram_clock_offset: no SRAM clock pin found"
}
