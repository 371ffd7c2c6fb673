# SRAM CLOCK BRANCHES
# Each bank class gets a branch of its own from the clock root: a chain of delay buffers from the
# tree's root buffer, a class driver in the middle of the class, and one leaf buffer beside each SRAM
# clock pin. The chain is grown, and its last buffer, the driver and the leaves sized, until each bank
# arrives its class's planned offset ahead of the registers' mean at SS (sram_clock_classes).

set_propagated_clock [all_clocks]
set root_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
set chain_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set driver_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
# Sizes that the tuning may give the last chain buffer, the class drivers and the leaves
proc masters {names} {
  lmap name $names {[ord::get_db] findMaster $name}
}
set trim_masters [masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}]
set driver_masters [masters {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
set leaf_masters [masters {BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}]
set dbu [$block getDbUnitsPerMicron]

# Mean of the early and the late arrival of the rising edge at SS, as make sram-offset reads it
proc arrival_ss {pin} {
  with_output_to_variable text [list report_arrival -scene SS $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc class_arrival {class} {
  set sum 0.0
  foreach load $::class_loads($class) {
    set sum [expr {$sum + [arrival_ss $load]}]
  }
  return [expr {$sum / [llength $::class_loads($class)]}]
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The nets take names of their own: sign-off's parasitics read a net node named like an instance as
# that instance's pin, and lose the net's wire.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# BANK CLASSES
foreach {class setting} $sram_clock_classes {
  set class_pins($class) {}
  foreach pin $early_pins {
    if {[[[$pin getInst] getMaster] getName] eq [lindex $setting 0]} {
      lappend class_pins($class) $pin
    }
  }
  if {[llength $class_pins($class)] == 0} {
    error "sram clock: no [lindex $setting 0] among the SRAMs off the tree"
  }
}

# BRANCHES
# A leaf buffer goes just outside the macro edge that holds the clock pin; the legalizer moves it to
# the nearest row where the halo leaves none.
set step [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach {class setting} $sram_clock_classes {
  set driver_net [new_net sram_clknet_${class}_driver]
  set sum_x 0
  set sum_y 0
  set index 0
  foreach pin $class_pins($class) {
    set box [$pin getBBox]
    set macro [[$pin getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set x [expr {[$macro xMin] - $step}]
    } else {
      set x [expr {[$macro xMax] + $step}]
    }
    set leaf [new_buffer sram_clkbuf_${class}_leaf_$index $leaf_master $x $y]
    set leaf_net [new_net sram_clknet_${class}_leaf_$index]
    [$leaf findITerm A] connect $driver_net
    [$leaf findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    lappend class_leaves($class) $leaf
    lappend class_loads($class) [get_pins -of_objects [get_nets sram_clknet_${class}_leaf_$index] -filter "direction == input"]
    incr sum_x $x
    incr sum_y $y
    incr index
  }
  set center_x [expr {$sum_x / $index}]
  set center_y [expr {$sum_y / $index}]
  set driver [new_buffer sram_clkbuf_${class}_driver $driver_master $center_x $center_y]
  [$driver findITerm Y] connect $driver_net

  # The chain starts beside the tree's root buffer, the one cell on the root net, so that the branches
  # run their wire from the same point as the tree.
  set box [[lindex [$root_net getITerms] 0] getBBox]
  set tap_x [$box xCenter]
  set tap_y [$box yCenter]
  set class_tap($class) [list $tap_x $tap_y $center_x $center_y]
  set first [new_buffer sram_clkbuf_${class}_chain_0 $chain_master $tap_x $tap_y]
  set first_net [new_net sram_clknet_${class}_chain_0]
  [$first findITerm A] connect $root_net
  [$first findITerm Y] connect $first_net
  [$driver findITerm A] connect $first_net
  set class_chain($class) [list $first]
  set class_driver($class) $driver
}

# The first chain buffer stays at the tap, so that the root net keeps one load a class however long
# the chain grows. The others stand evenly on the line from it to the class driver.
proc place_chain {class} {
  lassign $::class_tap($class) tap_x tap_y center_x center_y
  set count [llength $::class_chain($class)]
  for {set index 1} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    [lindex $::class_chain($class) $index] setLocation [expr {round($tap_x + $share * ($center_x - $tap_x))}] \
      [expr {round($tap_y + $share * ($center_y - $tap_y))}]
  }
}

# A new chain buffer goes in front of the class driver.
proc grow_chain {class} {
  set driver_in [$::class_driver($class) findITerm A]
  set feed [$driver_in getNet]
  set index [llength $::class_chain($class)]
  set inst [new_buffer sram_clkbuf_${class}_chain_$index $::chain_master 0 0]
  set net [new_net sram_clknet_${class}_chain_$index]
  $driver_in disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $driver_in connect $net
  lappend ::class_chain($class) $inst
  place_chain $class
}

proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::early_clock_macros} continue
    set sum [expr {$sum + [arrival_ss $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# A chain buffer leaves from the driver's end, back to the chain's first.
proc shrink_chain {class} {
  set last [lindex $::class_chain($class) end]
  set net [[$last findITerm Y] getNet]
  set feed [[$last findITerm A] getNet]
  set driver_in [$::class_driver($class) findITerm A]
  $driver_in disconnect
  odb::dbInst_destroy $last
  odb::dbNet_destroy $net
  $driver_in connect $feed
  set ::class_chain($class) [lrange $::class_chain($class) 0 end-1]
  place_chain $class
}

# Every size of the last chain buffer against every size of the class driver; the best pair stays.
proc trim_class {class target} {
  set last [lindex $::class_chain($class) end]
  set best [list 1e30 [$last getMaster] [$::class_driver($class) getMaster]]
  foreach last_master $::trim_masters {
    $last swapMaster $last_master
    foreach driver_master $::driver_masters {
      $::class_driver($class) swapMaster $driver_master
      estimate_parasitics -placement
      set error [expr {abs([class_arrival $class] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $last_master $driver_master]
      }
    }
  }
  $last swapMaster [lindex $best 1]
  $::class_driver($class) swapMaster [lindex $best 2]
  return $best
}

# TUNING
# The registers' mean no longer moves once each class has its load on the root net, so it is read once.
estimate_parasitics -placement
set register_mean [register_mean]

foreach {class setting} $sram_clock_classes {
  set target [expr {$register_mean - [lindex $setting 1]}]
  set arrival [class_arrival $class]
  while {$arrival < $target} {
    if {[llength $class_chain($class)] >= 24} {
      error "sram clock: the $class branch is still early after 24 chain buffers"
    }
    grow_chain $class
    estimate_parasitics -placement
    set before $arrival
    set arrival [class_arrival $class]
    if {$arrival <= $before} {
      error "sram clock: a chain buffer did not delay the $class branch"
    }
  }

  # One chain buffer is worth more than the sizes can trim, so the chain one buffer shorter is tried too.
  set long [trim_class $class $target]
  if {[llength $class_chain($class)] > 1} {
    shrink_chain $class
    set short [trim_class $class $target]
    if {[lindex $short 0] > [lindex $long 0]} {
      [lindex $class_chain($class) end] swapMaster $chain_master
      grow_chain $class
      [lindex $class_chain($class) end] swapMaster [lindex $long 1]
      $class_driver($class) swapMaster [lindex $long 2]
    }
  }

  # Each leaf takes the size that brings its own bank nearest the target.
  foreach leaf $class_leaves($class) load $class_loads($class) {
    set best [list 1e30 [$leaf getMaster]]
    foreach master $leaf_masters {
      $leaf swapMaster $master
      estimate_parasitics -placement
      set error [expr {abs([arrival_ss $load] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $master]
      }
    }
    $leaf swapMaster [lindex $best 1]
  }
}

# LEGALIZED BRANCHES
detailed_placement
estimate_parasitics -placement
set register_mean [register_mean]
foreach {class setting} $sram_clock_classes {
  set arrivals [lmap load $class_loads($class) {arrival_ss $load}]
  puts [format "sram clock %s: %d banks, %d chain buffers, %.1f to %.1f ps ahead of the registers' mean %.1f ps (plan %s)" \
    $class [llength $class_loads($class)] [llength $class_chain($class)] \
    [expr {$register_mean - [tcl::mathfunc::max {*}$arrivals]}] [expr {$register_mean - [tcl::mathfunc::min {*}$arrivals]}] \
    $register_mean [lindex $setting 1]]
}
