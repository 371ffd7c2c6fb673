source flow/setup.tcl
open_stage

# SCAN FLOPS
# Each plain flop becomes its scan twin of the same drive and name, with its scan enable on scan_en.
# The twin has more pins, so the flop is made anew rather than swapped in place.
# Synchronizer flops have an asynchronous clear and no twin, so they stay as they are; the chains are stitched by location later.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} {
    if {[string match DFF* $name]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL" || $twin eq ""} {
    error "scan: no scan twin for $name"
  }
  set inst_name [$inst getName]
  set region [$inst getRegion]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops, $kept other flops kept"

save_stage
