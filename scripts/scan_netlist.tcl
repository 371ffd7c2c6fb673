source flow/setup.tcl
read_db $::env(DB_IN)

set block [ord::get_db_block]
set out $::env(SCAN_DIR)
file mkdir $out
write_verilog $out/netlist.v

# SCAN ENABLE TREE
# Each level of buffers and inverters below the port is one level of the tree. Every load must see scan_en itself.
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
set tree_cells 0
set lines {}
set loads_by_pin [dict create]
set inverted_loads 0
set polarity([lindex $level_nets 0]) 0
while {[llength $level_nets] > 0} {
  set next {}
  set widest 0
  set loads 0
  foreach net $level_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set child [driven_net $inst]
        set polarity($child) [expr {$polarity($net) ^ [string match INV* $master]}]
        lappend next $child
        incr tree_cells
      } else {
        incr loads
        dict incr loads_by_pin [[$iterm getMTerm] getName]
        if {$polarity($net)} {
          incr inverted_loads
        }
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  lappend lines [format "level %d nets %d max_fanout %d loads %d" $depth [llength $level_nets] $widest $loads]
  set level_nets $next
  incr depth
}
set report [open $out/scan_en_tree.txt w]
puts $report "depth [expr {$depth - 1}]"
puts $report "tree_cells $tree_cells"
puts $report "loads [join [lmap {pin count} $loads_by_pin { list $pin $count }] {, }]"
puts $report "inverted_loads $inverted_loads"
puts $report [join $lines \n]
close $report
if {$inverted_loads > 0} {
  error "scan_netlist: $inverted_loads loads of scan_en see it inverted"
}

# PASS-THROUGH CHAINS
# Each slice chain must still run from its top port to the slice pin and back, through buffers alone.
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
        set next [driven_net $inst]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set own_chains [llength $scan_chain_clocks]
set lines {}
set broken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {u_slice_(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set pins [llength [lsearch -all [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] scan_in*]]
  for {set pin 0} {$pin < $pins} {incr pin} {
    set chain [expr {$own_chains + $pins * $index + $pin}]
    foreach direction {in out} {
      set port [port_behind [[$inst findITerm "scan_$direction\[$pin\]"] getNet] $direction]
      set status [expr {$port eq "scan_$direction\[$chain\]" ? "pass" : "FAIL"}]
      if {$status ne "pass"} {
        incr broken
      }
      lappend lines "[$inst getName]/scan_$direction\[$pin\] $port $status"
    }
  }
}
if {[llength $lines] > 0} {
  set report [open $out/pass_through.txt w]
  puts $report [join $lines \n]
  close $report
}
if {$broken > 0} {
  error "scan_netlist: $broken slice scan pins are off their ports"
}
