# Counts a routed level's cells by kind.
# Run in openroad: LEVEL=rtu_slice|rtu_top DEF=final.def [SLICE_LEF=...] openroad -exit scripts/cell_kinds.tcl

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "rtu_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]

# KINDS
# Hold and repair buffers are told by the names that the repairs give them; synthesized cells keep
# the netlist's names (an underscore or the RTL's hierarchy).
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return blocks }
  if {[string match TAPCELL* $cell]} { return taps }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return fill }
  if {[$master isSequential] && ![string match ICG* $cell]} { return flops }
  if {[string match ICG* $cell]} { return clock_gates }
  if {[regexp {^(BUF|INV|HB)} $cell] && [drives_clock $inst]} { return clock_buffers }
  if {[string match hold* $name]} { return hold_buffers }
  if {[regexp {^(BUF|INV|HB)} $cell] && ![regexp {^(_|u_|gen_|\\)} $name]} { return repair_buffers }
  return logic
}

set kinds {logic flops clock_buffers clock_gates hold_buffers repair_buffers taps fill blocks}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
foreach inst [$block getInsts] {
  dict incr counts [kind_of $inst]
}

# TABLE
set cells 0
puts [format "%-16s %8s" kind cells]
foreach kind $kinds {
  puts [format "%-16s %8d" $kind [dict get $counts $kind]]
  if {$kind ni {taps fill blocks}} {
    incr cells [dict get $counts $kind]
  }
}
puts [format "%-16s %8d" "placed, no taps or fill" $cells]
foreach kind $kinds {
  puts "FIGURE cells_${kind}_$level [dict get $counts $kind]"
}
puts "FIGURE cells_placed_$level $cells"
