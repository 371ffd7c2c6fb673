# Repeated-wire delay per layer and pitch, from chains of buffers between two scan flops.
# Run in openroad once a corner: PLATFORM_DIR=... CORNER=SS|FF WORK_DIR=build/busplan openroad -no_init -exit scripts/wire_delay.tcl

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set work [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/busplan"}]
file mkdir $work

set flop SDFHx1_ASAP7_75t_L
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_R}
set pitches {50 75 100 125 150 200 250 300}
set layers {M4 M5 M6 M7}
set stages 10
set clk_period 680

# NETLIST
# Chain c runs from launch flop c through the repeaters to capture flop c.
set chains {}
foreach buffer $buffers {
  foreach pitch $pitches {
    lappend chains [list $buffer $pitch]
  }
}
set netlist $work/wire_chain_$corner.v
set out [open $netlist w]
puts $out "module wire_chain (input clk, input scan_en, input scan_in, input \[[expr {[llength $chains] - 1}]:0\] d, output \[[expr {[llength $chains] - 1}]:0\] q);"
set index 0
foreach chain $chains {
  lassign $chain buffer pitch
  puts $out "  wire \[$stages:0\] n$index;"
  puts $out "  $flop launch_$index (.CLK(clk), .D(d\[$index\]), .SE(scan_en), .SI(scan_in), .QN(n$index\[0\]));"
  for {set stage 1} {$stage <= $stages} {incr stage} {
    puts $out "  $buffer rep_${index}_$stage (.A(n$index\[[expr {$stage - 1}]\]), .Y(n$index\[$stage\]));"
  }
  puts $out "  $flop capture_$index (.CLK(clk), .D(n$index\[$stages\]), .SE(scan_en), .SI(scan_in), .QN(q\[$index\]));"
  incr index
}
puts $out "endmodule"
close $out

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach vt {LVT RVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_verilog $netlist
link_design wire_chain

# SCRATCH FLOORPLAN
# One chain a row, 10 um apart, each repeater one pitch east of the one before.
set longest [expr {[lindex [lsort -real $pitches] end] * ($stages + 1) + 20}]
set height [expr {10.0 * [llength $chains] + 20}]
initialize_floorplan -die_area [list 0 0 $longest $height] -core_area [list 5 5 [expr {$longest - 5}] [expr {$height - 5}]] \
  -site asap7sc7p5t
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {name x y} {
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
  lassign $chain buffer pitch
  set y [expr {10.0 + 10.0 * $index}]
  place_at launch_$index 6.0 $y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    place_at rep_${index}_$stage [expr {8.0 + ($stage - 1) * $pitch}] $y
  }
  place_at capture_$index [expr {8.0 + $stages * $pitch}] $y
  incr index
}

# TIMING SETUP
create_clock -name clk -period $clk_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports {d* scan_in}]
set_output_delay 0 -clock clk [get_ports q*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports d*]

# The kit's layer RC comes from its correlation file; the tech LEF alone carries none.
source $platform/setRC.tcl
set_wire_rc -signal -layer [lindex $layers 0]
estimate_parasitics -placement
report_worst_slack -max

proc late {pin} {
  expr {max([get_property [get_pins $pin] arrival_max_rise], [get_property [get_pins $pin] arrival_max_fall])}
}

proc early {pin} {
  expr {min([get_property [get_pins $pin] arrival_min_rise], [get_property [get_pins $pin] arrival_min_fall])}
}

# FLOP TIMING
# Clocks are ideal and no uncertainty is set, so required times give setup and hold directly.
set tag [string tolower $corner]
set capture capture_0/D
puts [format "FIGURE clk_to_q_ps_%s_max %.1f" $tag [late launch_0/QN]]
puts [format "FIGURE clk_to_q_ps_%s_min %.1f" $tag [early launch_0/QN]]
puts [format "FIGURE setup_ps_%s %.1f" $tag [expr {$clk_period - ([get_property [get_pins $capture] slack_max] + [late $capture])}]]
puts [format "FIGURE hold_ps_%s %.1f" $tag [expr {[early $capture] - [get_property [get_pins $capture] slack_min]}]]

# DELAY PER UM
# The steady state runs from the second repeater's input to the last one's, away from both flops.
foreach layer $layers {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  set best {}
  array unset at_pitch
  set index 0
  foreach chain $chains {
    lassign $chain buffer pitch
    set span [expr {double($stages - 2) * $pitch}]
    set last rep_${index}_$stages/A
    set second rep_${index}_2/A
    set late_per_um [expr {([late $last] - [late $second]) / $span}]
    set early_per_um [expr {([early $last] - [early $second]) / $span}]
    set slew [get_property [get_pins $last] slew_max]
    set cell [string map {_ASAP7_75t_ _} $buffer]
    puts [format "FIGURE wire_ps_per_um_%s_%s_%s_pitch%d %.3f %.3f" $tag $layer $cell $pitch $late_per_um $early_per_um]
    puts [format "FIGURE wire_slew_ps_%s_%s_%s_pitch%d %.1f" $tag $layer $cell $pitch $slew]
    if {![info exists at_pitch($pitch)] || $late_per_um < $at_pitch($pitch)} {
      set at_pitch($pitch) $late_per_um
    }
    if {$best eq "" || $late_per_um < [lindex $best 0]} {
      set best [list $late_per_um $buffer $pitch $early_per_um $slew]
    }
    incr index
  }
  if {$corner eq "SS"} {
    foreach pitch $pitches {
      puts [format "FIGURE wire_ps_per_um_%s_pitch%d %.3f" $layer $pitch $at_pitch($pitch)]
    }
  }
  lassign $best per_um buffer pitch early_per_um slew
  puts [format "FIGURE wire_best_%s_%s %s pitch %d late %.3f ps/um early %.3f ps/um slew %.1f ps" $tag $layer $buffer $pitch $per_um $early_per_um $slew]
}
