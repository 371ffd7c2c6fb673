# Netlist of a placed database for the equivalence check, written from a copy in memory.

read_db $::env(DB_IN)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs, so they are taken off both designs and their drivers stay as inner nets.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL CELLS
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
  }
}

# OPEN SCAN INPUTS
# Until the chains are stitched a scan flop's SI pin is open, which the checker refuses.
# It is tied to scan_en, which the job holds at 0, so the claim stays the functional one.
set scan_enable [$block findNet scan_en]
set open 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] eq "NULL"} {
    $iterm connect $scan_enable
    incr open
  }
}
puts "equiv netlist: $open open scan inputs tied to scan_en"

write_verilog $::env(NET_OUT)
