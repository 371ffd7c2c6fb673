source flow/setup.tcl
open_stage both

set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform's clock wire value is M1-like (51 ohm/um); the tree runs on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The SRAM clock pins stay off the tree while it is built. Each then joins the net that feeds the leaf
# buffer nearest to it, so it is clocked one leaf buffer ahead of the flops: the planned offset, which
# the read path gains and which meets most of the SRAM's input hold without padding.
set block [ord::get_db_block]
set early_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $early_clock_macros} {
    set pin [$inst findITerm clk]
    lappend early_pins $pin
    $pin disconnect
  }
}

# TREE
# A hook may add the tool's own limits on skew and slew (tree_limits).
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -apply_ndr root_only \
  {*}$::tree_limits

# The top's own trunk to the slice clock pins
if {$level eq "rtu_top"} {
  source flow/rtu_top.clock.tcl
}

# Only leaves that the clock reaches through buffers alone qualify: a leaf behind a clock gate would
# gate the SRAM's clock.
proc ungated_leaf {leaf root} {
  set net [[$leaf findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set clock_root [$block findNet clk]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst $clock_root]} {
    lappend leaves $inst
  }
}
foreach pin $early_pins {
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set net [[$nearest findITerm A] getNet]
  $pin connect $net
  dict set hung_nets [$net getName] $net
}
puts "macro clock pins one leaf ahead: [llength $early_pins]"

# The tree sized the buffer that drives such a net for its leaves alone. An SRAM's clock pin and
# its wire can double that load, which made one such buffer 90 ps slower than its peers and every
# register below it late. Each of these buffers takes the strongest clock buffer.
set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
if {[info exists hung_nets]} {
  dict for {name net} $hung_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] swapMaster $strongest
      puts "macro clock driver [[$driver getInst] getName] is now [$strongest getName]"
    }
  }
}

# REPAIR
# Port delays follow the tree's mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_switching
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
report_worst_slack -max > $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
report_tns >> $reports/cts_summary.txt

save_stage
