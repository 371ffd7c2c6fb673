# SRAM clock offset of the routed slice: the clock arrival at each SRAM clock pin against the mean
# arrival at the slice's registers, at one corner on the final SPEF. At SS each bank must stand its
# class's planned offset ahead of that mean, within sram_clock_tolerance (flow/rtu_slice.cfg.tcl).
# Each arrival is the midpoint of the early and the late arrival of the rising clock edge.
#
# Environment: LEVEL=rtu_slice BUILD_DIR PLATFORM_DIR, CORNER (default SS), FAULT (empty or late_leaf).
# With FAULT=late_leaf the first bucket bank's clock pin is moved, in this session only, onto the leaf
# net of the register that the clock reaches last, so the check must fail on that bank.

source flow/setup.tcl
read_db $build/12_finish.odb
read_libraries $corner
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault ni {"" late_leaf}} {
  error "sram_clock_offset: FAULT must be empty or late_leaf, not '$fault'"
}

proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_clock_offset: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# REGISTERS
set sum 0.0
set count 0
set latest ""
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $early_clock_macros} continue
  set at [mid_arrival $pin]
  if {$latest eq "" || $at > $latest_at} {
    set latest $pin
    set latest_at $at
  }
  set sum [expr {$sum + $at}]
  incr count
}
if {$count == 0} {
  error "sram_clock_offset: no register clock pin found"
}
set mean [expr {$sum / $count}]
puts [format "FIGURE register_clock_mean_ps %.1f over %d registers at %s" $mean $count $corner]

# BANKS BY CLASS
set banks {}
foreach {class setting} $sram_clock_classes {
  lassign $setting master ahead
  foreach inst [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $master" *] {get_full_name $cell}]] {
    lappend banks [list $inst $class $ahead [get_pins -of_objects [get_cells $inst] -filter "name == clk"]]
  }
}
if {[llength $banks] == 0} {
  error "sram_clock_offset: no SRAM clock pin found"
}

# FAULT
if {$fault eq "late_leaf"} {
  set block [ord::get_db_block]
  set victim [lindex [lsearch -inline -index 1 $banks bucket] 0]
  set leaf_net [get_full_name [get_nets -of_objects $latest]]
  set pin [[$block findInst [string map {[ \\[ ] \\]} $victim]] findITerm clk]
  $pin disconnect
  $pin connect [$block findNet [string map {[ \\[ ] \\]} $leaf_net]]
  puts [format "FAULT late_leaf: %s clock pin moved to %s, which reaches %s at %.1f ps" \
    $victim $leaf_net [get_full_name $latest] $latest_at]
}

# OFFSETS
set failures 0
foreach bank $banks {
  lassign $bank inst class ahead pin
  set at [mid_arrival $pin]
  set offset [expr {$mean - $at}]
  puts [format "FIGURE sram_clock_ps %-40s %6.1f  ahead by %6.1f  (%s, plan %s)" $inst $at $offset $class $ahead]
  if {$corner eq "SS" && abs($offset - $ahead) > $sram_clock_tolerance} {
    puts [format "FAIL %s %s ahead by %.1f ps, plan %s +/- %s ps" $class $inst $offset $ahead $sram_clock_tolerance]
    incr failures
  }
}

if {$corner ne "SS"} {
  puts "SRAM CLOCK OFFSET FIGURES at $corner (the plan is held at SS)"
  exit 0
}
puts [expr {$failures == 0 ? "SRAM CLOCK OFFSET PASS" : "SRAM CLOCK OFFSET FAIL ($failures banks)"}]
exit [expr {$failures > 0}]
