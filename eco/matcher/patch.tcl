source flow/setup.tcl
open_stage both built
source $::env(CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix eco_matcher_
# Region of the matcher in the frozen layout, in um (left, bottom, right, top), and the placement
# density allowed there.
set matcher_region {385 205 452 265}
set matcher_density 0.9

proc bare {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

# Fillers and decaps leave the whole core; the finishing stage lays them again.
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fillers and decaps removed"

# The session that places and routes the edits opens before the first edit, with the global router's
# capacities of the flow.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_edits_begin

# SCAN CHAINS AS FROZEN
# A link may run through the repairs' buffers, so the scan input that follows a register is looked for
# behind single-input cells too.
proc next_scan_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [$master isSequential]} {
        lappend found $iterm
        continue
      }
      if {[$master isSequential] || [$master isBlock]} continue
      set inputs 0
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco: [llength $found] scan inputs follow one link"
  }
  lindex $found 0
}

proc chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while 1 {
    set next [next_scan_input $net]
    if {$next eq ""} break
    set next [$next getInst]
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

set frozen_lengths [dict create]
set chain_of [dict create]
set handle [open $::env(FROZEN_SCAN_REPORT)]
foreach line [split [string trim [read $handle]] \n] {
  if {[regexp {^chain (\d+) clock \S+ length (\d+)} $line -> chain length]} {
    dict set frozen_lengths $chain $length
    foreach inst [chain_members $chain] {
      dict set chain_of [bare [$inst getName]] $chain
    }
  }
}
close $handle

# CHANGED REGISTERS
# Registers keep their names. Those of the frozen design lose their next-state logic, the accept
# orders are new, and the accept pointers, which the patched RTL no longer has, are retired.
set frozen_registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict set frozen_registers [bare [$inst getName]] $inst
  }
}
set old_nets {}
set new_registers {}
foreach register $cone_registers {
  lassign $register name master d_net
  if {[dict exists $frozen_registers [bare $name]]} {
    set inst [dict get $frozen_registers [bare $name]]
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    if {$old_net ne "NULL"} {
      lappend old_nets [$old_net getName]
    }
  } else {
    lappend new_registers $register
  }
}
set retired {}
foreach {name inst} $frozen_registers {
  if {![regexp $::env(ECO_RETIRED) $name]} continue
  set d_pin [$inst findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  if {$old_net ne "NULL"} {
    lappend old_nets [$old_net getName]
  }
  lappend retired $inst
}
if {[llength $retired] == 0} {
  error "eco: no register matches $::env(ECO_RETIRED)"
}
puts "eco: [expr {[llength $cone_registers] - [llength $new_registers]}] registers disconnected, [llength $new_registers] new, [llength $retired] retired"

# OLD LOGIC
# A cell goes once none of its outputs has a load left; its inputs are then looked at in turn.
proc remove_unloaded {old_nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [loads_of $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set unloaded 1
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] && [loads_of $pin_net] > 0} {
        set unloaded 0
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {!$unloaded} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend old_nets {*}[lsort -unique $inputs]
  }
  return $removed
}

set removed [remove_unloaded $old_nets]
puts "eco: $removed cells of the old next-state logic removed"

# NEW REGISTERS
# The order bit of slice s for channels i < j is placed and scanned with the slice's retired accept
# pointer register for channel i, and gets the scan twin of the flop that synthesis chose. The 28
# order bits of a slice take two new clock leaves, each a copy of the leaf buffer of the slice's
# retired registers on the same parent net: on the retired registers' own leaves, which a slice's
# registers share, they made those leaves the latest of the top, by 17 ps at FF.
proc retired_name {slice channel} {
  return "u_xbar.accept_pointer\[[expr {$slice * 8 + $channel}]\]\$_DFFE_PP_"
}

proc order_index {name} {
  if {![regexp {accept_order\[(\d+)\]} [bare $name] -> index]} {
    error "eco: no sibling rule for $name"
  }
  return $index
}

proc sibling_of {name} {
  set index [order_index $name]
  set pair [expr {$index % 28}]
  set channel 0
  while {$pair >= 7 - $channel} {
    set pair [expr {$pair - (7 - $channel)}]
    incr channel
  }
  retired_name [expr {$index / 28}] $channel
}

set order_leaves [dict create]
proc order_leaf {name} {
  global order_leaves frozen_registers eco_prefix
  set block [ord::get_db_block]
  set index [order_index $name]
  set slice [expr {$index / 28}]
  set half [expr {$index % 28 / 14}]
  if {![dict exists $order_leaves "$slice $half"]} {
    set retired [dict get $frozen_registers [retired_name $slice 0]]
    set leaf_buffer [[driver_of [[$retired findITerm CLK] getNet]] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${eco_prefix}clkbuf_order_${slice}_$half]
    set net [odb::dbNet_create $block ${eco_prefix}clknet_order_${slice}_$half]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set order_leaves "$slice $half" $net
  }
  dict get $order_leaves "$slice $half"
}

set chain_inserts {}
foreach register $new_registers {
  lassign $register name master d_net
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
    error "eco: no scan twin for $master"
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  set sibling [dict get $frozen_registers [sibling_of $name]]
  set inst [odb::dbInst_create $block $twin $name]
  lassign [$sibling getLocation] x y
  [$inst findITerm CLK] connect [order_leaf $name]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  $inst setLocation $x $y
  dict set frozen_registers [bare $name] $inst
  lappend chain_inserts [list $inst $sibling]
}
puts "eco: [dict size $order_leaves] clock leaves added for the order bits"

# NEW LOGIC
# Cells and inner nets take the prefix, so that no name of the frozen design is taken twice.
set nets [dict create]
foreach source $cone_sources {
  set net_name [lindex $source 0]
  set kind [lindex $source 1]
  if {$kind eq "port"} {
    set net [[$block findBTerm [lindex $source 2]] getNet]
  } else {
    lassign $source net_name kind inst_name pin
    if {[dict exists $frozen_registers [bare $inst_name]]} {
      set inst [dict get $frozen_registers [bare $inst_name]]
    } else {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: cone input $inst_name/$pin is not in the design"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${eco_prefix}net$net_name]
      $iterm connect $net
    }
  }
  dict set nets $net_name $net
}
set added 0
foreach cell $cone_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix[string trim $name _]]
  incr added
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block ${eco_prefix}net$net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}
foreach register $cone_registers {
  lassign $register name master d_net
  [[dict get $frozen_registers [bare $name]] findITerm D] connect [dict get $nets $d_net]
}
puts "eco: $added cells of the new next-state logic added"

# SCAN CHAINS
# Each new register joins its sibling's chain right in front of the scan input that follows the
# sibling; links invert, so the chain's length is counted again below and the shift test reads it.
foreach insert $chain_inserts {
  lassign $insert inst sibling
  set next [next_scan_input [[$sibling findITerm QN] getNet]]
  if {$next eq ""} {
    error "eco: [$sibling getName] ends its chain"
  }
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_link_[$inst getId]"]
    [$inst findITerm QN] connect $output
  }
  $next connect $output
}

# A retired register leaves its chain: the scan input that followed it takes the link that fed it, and
# the link's buffers behind it go. Its output must have no functional load left.
set inserted_on [dict create]
foreach insert $chain_inserts {
  dict incr inserted_on [dict get $chain_of [bare [[lindex $insert 1] getName]]]
}
set removed_on [dict create]
foreach inst $retired {
  set name [bare [$inst getName]]
  if {![dict exists $chain_of $name]} {
    error "eco: retired register $name is on no chain"
  }
  set output [[$inst findITerm QN] getNet]
  set next [next_scan_input $output]
  if {$next eq ""} {
    error "eco: retired register $name ends its chain"
  }
  set link [[$inst findITerm SI] getNet]
  set output_name [$output getName]
  set next_name [[$next getNet] getName]
  $next disconnect
  $next connect $link
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      error "eco: retired register $name still drives [[$iterm getInst] getName]"
    }
  }
  odb::dbInst_destroy $inst
  remove_unloaded [list $next_name]
  set output [$block findNet $output_name]
  if {$output ne "NULL" && [loads_of $output] > 0} {
    error "eco: retired register $name still has loads on its output"
  }
  dict incr removed_on [dict get $chain_of $name]
}
puts "eco: [llength $retired] retired registers left their chains"

# PLACEMENT
# The new logic does not fit among the matcher's cells as they stand: placed beside them, it left the
# router over 700 violations in the matcher's region, where the spine's horizontal tracks are full.
# The matcher's own combinational cells in its region (the fan-in of its held, match, credit and
# pointer registers) are therefore placed again together with the patch, by timing and routability,
# while every other cell and every register stays where it is.
set matcher_pattern {^u_xbar\.(accept_held|request_held|slice_matched_held|chan_requested_held|chan_requested_older|final_match|credit_valid|credit_chan|grant_pointer|accept_order)\[}
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $matcher_region { expr {round($value * $dbu)} }] region_left region_bottom region_right region_top

set nets {}
foreach inst [$block getInsts] {
  if {[regexp $matcher_pattern [bare [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend nets [[$inst findITerm D] getNet]
  }
}
set movable [dict create]
set seen_nets [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen_nets [$net getName]]} continue
  dict set seen_nets [$net getName] 1
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {$x < $region_left || $x > $region_right || $y < $region_bottom || $y > $region_top} continue
  dict set movable [$inst getName] $inst
}
foreach inst [$block getInsts] {
  if {[string match $eco_prefix* [$inst getName]]} {
    dict set movable [$inst getName] $inst
  }
}
foreach insert $chain_inserts {
  set inst [lindex $insert 0]
  dict set movable [$inst getName] $inst
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [dict size $movable] cells placed again in the matcher's region"
# The placer's own buffering is left to the repair stage: kept in this incremental run, it stopped the
# placement with an internal error.
global_placement -incremental -routability_driven -timing_driven -density $matcher_density -keep_resize_below_overflow 0
detailed_placement

# REPAIR BEFORE ROUTING
# Synthesis sized the new cones without the frozen layout's wires, and the first iteration's paths from
# the X0 stations through them missed by over 240 ps once routed. The cells placed again are sized and
# buffered on estimated wires before the route. Every other cell, and every net that reaches none of
# the placed cells, is held as it is.
foreach inst $locked {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[dict exists $movable [[$iterm getInst] getName]]} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
route_edits
route_edits_end

# CHAIN LENGTHS
# Each chain is followed from its scan input through the SI pins to its scan output.
set chain_report [open $build/reports/scan_chains.txt w]
set frozen_report [open $::env(FROZEN_SCAN_REPORT)]
set dbu [$block getDbUnitsPerMicron]
foreach line [split [string trim [read $frozen_report]] \n] {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock frozen_length]} {
    puts $chain_report $line
    continue
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wire 0
  set last {}
  while 1 {
    set next [next_scan_input $net]
    if {$next eq ""} break
    set next [$next getInst]
    incr length
    lassign [$next getLocation] x y
    if {$last ne ""} {
      set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    set net [[$next findITerm QN] getNet]
  }
  set expected [expr {$frozen_length + ([dict exists $inserted_on $chain] ? [dict get $inserted_on $chain] : 0) \
    - ([dict exists $removed_on $chain] ? [dict get $removed_on $chain] : 0)}]
  if {$length != $expected} {
    error "eco: chain $chain ends after $length flops, $expected expected ($frozen_length before the patch)"
  }
  puts $chain_report [format "chain %d clock %s length %d link_um %.1f" $chain $clock $length \
    [expr {double($wire) / $dbu / max(1, $length - 1)}]]
}
close $frozen_report
close $chain_report

save_stage
