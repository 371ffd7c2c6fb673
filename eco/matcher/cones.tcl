source flow/setup.tcl

# NEW NETLIST
# The patched RTL's netlist, linked on its own, gives the next-state logic of the changed registers.
read_physical
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# CHANGED REGISTERS
# A cone runs back from a register's D pin to register outputs, the slices' pins and input ports.
set pattern $::env(ECO_REGISTERS)
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "cones: no register matches $pattern"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set cells [dict create]
set sources [dict create]
set queue {}
foreach register $registers {
  lappend queue [[$register findITerm D] getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [$net getName]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    dict set sources $net_name [list port [[lindex $bterms 0] getName]]
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "cones: net $net_name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set sources $net_name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend queue $pin_net
    }
  }
  dict set cells [$inst getName] [list [$master getName] $pins]
}

# DATA FILE
# Registers by name, master and D net; cells by master and pins; every cone input by what drives it.
set out [open $::env(CONES_OUT) w]
puts $out "set cone_registers {"
foreach register $registers {
  puts $out "  [list [list [$register getName] [[$register getMaster] getName] [[[$register findITerm D] getNet] getName]]]"
}
puts $out "}"
puts $out "set cone_cells {"
dict for {name cell} $cells {
  puts $out "  [list [list $name {*}$cell]]"
}
puts $out "}"
puts $out "set cone_sources {"
dict for {net source} $sources {
  puts $out "  [list [list $net {*}$source]]"
}
puts $out "}"
close $out
puts "cones: [llength $registers] registers, [dict size $cells] cells, [dict size $sources] inputs"
