source flow/setup.tcl
open_stage both

set_routing_layers -signal $signal_layers -clock $clock_layers
# The platform's clock wire value is M1-like (51 ohm/um); the tree runs on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The SRAM clock pins stay off the tree while it is built, and get their planned offset after it.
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

# SRAM CLOCK BRANCHES
if {$level eq "rtu_slice"} {
  source flow/rtu_slice.clock.tcl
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
