source flow/setup.tcl
open_stage both built

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# FILL
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement

# ROUTING CHECKS
# The router's own check of the finished wires runs in this stage's checks hook and leaves wiring_faults
# and route_violations; without it they stay not_checked, which the routed checks count as a failure.
run_hook checks

# Signal nets with two or more pins and no wire, and cells with a supply pin on no net.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}

# TIMING ON EXTRACTED WIRES
extract_parasitics {*}$::extract_options -ext_model_file $platform/rcx_patterns.rules
# The port budgets count from the mean clock arrival, which the constraints take when they are read:
# read them again on the extracted wires, as sign-off does, so that these figures are sign-off's.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner SS > $reports/final_paths_SS.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner FF > $reports/final_hold_FF.txt
report_clock_skew > $reports/final_skew.txt
with_output_to_variable setup_text { check_setup -verbose }
set check [open $reports/final_check_setup.txt w]
puts $check $setup_text
close $check
# An input port that drives nothing (a reserved field bit) is listed as an unconstrained endpoint
# too, and is not counted here; sign-off's structure check lists those ports by name.
set unconstrained 0
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} continue
    incr unconstrained
  } else {
    set listing 0
  }
}

set summary [open $reports/final_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary "route_violations $::route_violations"
puts $summary "wiring_faults $::wiring_faults"
puts $summary "unrouted_nets $unrouted"
puts $summary "unsupplied_pins $unsupplied"
puts $summary "unconstrained_paths $unconstrained"
close $summary

write_spef $build/final.spef
write_def $build/final.def
write_verilog $build/final.v
save_stage
