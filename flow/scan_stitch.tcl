source flow/setup.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through buffers and clock gates.
proc clock_source {net} {
  global clock_of_net
  set start $net
  if {[info exists clock_of_net($start)]} {
    return $clock_of_net($start)
  }
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set pin CLK }
      BUF* - HB* { set pin A }
      default { break }
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set clock_of_net($start) $source
  return $source
}

set flops_of_clock [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    lappend unscanned [$inst getName]
  }
  if {![string match SDFH* $master]} {
    continue
  }
  # Synchronizer flops must stay off the chains, so that no chain shifts into a first stage.
  if {[string match *first_stage* [$inst getName]] || [string match *_sync.q* [$inst getName]]} {
    error "scan_stitch: synchronizer flop [$inst getName] is a scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_clock $clock [list $inst $x $y]
}
# Every flop left without a scan twin must be a synchronizer or reset stage.
foreach name $unscanned {
  if {![string match *first_stage* $name] && ![string match *_sync.q* $name] && ![string match *reset_sync.second_stage* $name]
      && ![string match *reset_stage.rst_n_out* $name]} {
    error "scan_stitch: $name is neither a scan flop nor a synchronizer or reset stage"
  }
}
dict for {clock flops} $flops_of_clock {
  puts "scan_stitch: [llength $flops] scan flops on $clock"
}

# CHAIN ORDER
# The flops of one clock are cut into equal bands across the longer side of their spread, one band a chain.
# Inside a band they run in strips along the shorter side, reversing at each strip, so each link spans a few microns.
proc band_order {flops count} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set along [expr {$width >= $height ? 1 : 2}]
  set across [expr {3 - $along}]
  set sorted [lsort -integer -index $along $flops]
  set total [llength $sorted]
  set bands {}
  set first 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
    set members [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
    set low [lindex $members 0 $along]
    set band_length [expr {[lindex $members end $along] - $low + 1}]
    set spread [lmap flop $members { lindex $flop $across }]
    set band_width [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread] + 1}]
    set strips [expr {max(1, round(sqrt(double($size) * $band_length / $band_width)))}]
    set pitch [expr {double($band_length) / $strips}]
    set strip_members [dict create]
    foreach flop $members {
      set strip [expr {min($strips - 1, int(([lindex $flop $along] - $low) / $pitch))}]
      dict lappend strip_members $strip $flop
    }
    set order {}
    set direction -increasing
    foreach strip [lsort -integer [dict keys $strip_members]] {
      lappend order {*}[lsort -integer $direction -index $across [dict get $strip_members $strip]]
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    lappend bands $order
  }
  return $bands
}

set chain_count [llength $scan_chain_clocks]
set chains [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
  if {![dict exists $flops_of_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set indices [lsearch -all -exact $scan_chain_clocks $clock]
  foreach chain $indices order [band_order [dict get $flops_of_clock $clock] [llength $indices]] {
    dict set chains $chain $order
  }
}
foreach clock [dict keys $flops_of_clock] {
  if {$clock ni $scan_chain_clocks} {
    error "scan_stitch: scan flops on $clock have no chain"
  }
}

# STITCHING
# ASAP7's scan flop has only QN, so every link inverts and QN keeps its functional loads.
set report_lines [list "unscanned [llength $unscanned] synchronizer stages"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set wire 0
  set last_point {}
  foreach flop [dict get $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
    if {$last_point ne ""} {
      set wire [expr {$wire + abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
    }
    set last_point [list $x $y]
  }

  # The RTL ties scan_out low: the port buffer takes the last QN instead of the tie.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$driver ne ""} {
      set tie_net $port_net
      $driver disconnect
    }
    foreach iterm [$previous getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $previous
  }

  # A tie cell left with no load goes.
  if {$driver ne "" && $tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength [dict get $chains $chain]]
  lappend report_lines [format "chain %d clock %s length %d link_um %.1f" $chain \
    [lindex $scan_chain_clocks $chain] $length [expr {double($wire) / $dbu / max(1, $length - 1)}]]
}

# SCAN ENABLE TREE
# Repair buffers scan_en for slew alone, about twelve levels deep, so the tree is built here with a fixed fanout.
# Leaves take runs of flops in chain order, which are neighbours, and each level above takes runs of the level below.
# Timing-driven placement has already buffered it for slew: those buffers go, and their loads return to the port's net.
set scan_enable [$block findNet scan_en]
set old_nets {}
set old_cells {}
set loads {}
set pending [list [list $scan_enable 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend old_nets [$output getNet]
          lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

set tree_fanout 24
set vt_tag [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_tag]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_tag]
set nodes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [dict get $chains $chain] {
    lassign $flop inst x y
    lappend nodes [list [$inst findITerm SE] $x $y]
  }
}
set tree_levels 0
set tree_cells 0
while {[llength $nodes] > $tree_fanout} {
  incr tree_levels
  set master [expr {$tree_levels == 1 ? $leaf_master : $trunk_master}]
  set parents {}
  for {set first 0} {$first < [llength $nodes]} {incr first $tree_fanout} {
    set group [lrange $nodes $first [expr {$first + $tree_fanout - 1}]]
    set name "${tree_levels}_[llength $parents]"
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$name]
    set net [odb::dbNet_create $block scan_en_$name]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach node $group {
      lassign $node iterm x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend parents [list [$buffer findITerm A] $x $y]
    incr tree_cells
  }
  set nodes $parents
}
foreach node $nodes {
  set iterm [lindex $node 0]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $scan_enable
}
global_connect
lappend report_lines "scan_en tree levels $tree_levels cells $tree_cells fanout $tree_fanout root_loads [llength [$scan_enable getITerms]] replaced [llength $old_cells]"

# PASS-THROUGH CHAINS
# A hardened block's chains keep the RTL's wiring: its scan_in[j] and scan_out[j] pins sit on the ports after the top's own,
# behind any buffers that placement put in.
proc port_behind {net direction} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "in" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set block_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set pins [llength [lsearch -all [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] scan_in*]]
  for {set pin 0} {$pin < $pins} {incr pin} {
    set port [expr {$chain_count + $pins * $index + $pin}]
    foreach direction {in out} {
      set net [[$inst findITerm "scan_$direction\[$pin\]"] getNet]
      if {$net eq "NULL" || [port_behind $net $direction] ne "scan_$direction\[$port\]"} {
        error "scan_stitch: [$inst getName] scan_$direction\[$pin\] is not on port scan_$direction\[$port\]"
      }
    }
    lappend report_lines [format "chain %d block %s pins scan_in\[%d\] scan_out\[%d\]" $port [$inst getName] $pin $pin]
    incr block_chains
  }
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report [join $report_lines \n]
close $report
puts "scan_stitch: $chain_count chains stitched, $block_chains block chains checked"
puts [join $report_lines \n]

save_stage
