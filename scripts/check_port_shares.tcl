source flow/setup.tcl

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# BUS PLAN SHARES
# Each row of the plan's table names one or more ports and gives a share of the period and a minimum
# delay for each, in the same order, or one value for all of them.
proc plan_shares {file title} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -glob $lines "*list-table:: $title*"]
  if {$start < 0} {
    error "$file has no table '$title'"
  }
  set cells {}
  set shares {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\S} $line]} {
      break
    }
    if {[regexp {^   \* - (.*)$} $line -> text]} {
      lappend cells [list $text]
    } elseif {[regexp {^     - ?(.*)$} $line -> text]} {
      lset cells end end+1 $text
    } elseif {[regexp {^       (\S.*)$} $line -> text] && [llength $cells]} {
      lset cells end end "[lindex $cells end end] $text"
    }
  }
  foreach row [lrange $cells 1 end] {
    lassign $row ports share minimum
    set names [regexp -all -inline {``[^`]+``} $ports]
    set share [split [string map {" " ""} $share] ,]
    set minimum [split [string map {" " "" ps ""} $minimum] ,]
    if {[llength $names] == 0} {
      error "$file: a row of '$title' names no port: $row"
    }
    foreach list {share minimum} {
      if {[llength [set $list]] == 1} {
        set $list [lrepeat [llength $names] [set $list]]
      }
      if {[llength [set $list]] != [llength $names]} {
        error "$file: the row of [join $names {, }] gives [llength [set $list]] values of $list for [llength $names] ports"
      }
    }
    foreach name $names value $share low $minimum {
      set name [string trim $name `]
      if {![string is double -strict $value] || ![string is double -strict $low]} {
        error "$file: the row of $name has no number for its share or minimum: $row"
      }
      if {[dict exists $shares $name]} {
        error "$file: $name stands in two rows of '$title'"
      }
      dict set shares $name [list $value $low]
    }
  }
  if {[dict size $shares] == 0} {
    error "$file: the table '$title' is empty"
  }
  return $shares
}

set shares [plan_shares $::env(BUS_PLAN) "Slice port shares"]

# APPLIED DELAYS
# The constraints are read on the synthesized slice and written out again, which leaves one delay line
# for each port bit, clock edge and side as the timer applies it.
read_libraries $corner
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(MODE_SDC)
set written $::env(WORK_DIR)/applied.sdc
write_sdc -no_timestamp $written

set period ""
set applied {}
set held {}
set clock_ports {}
set handle [open $written]
foreach line [split [read $handle] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock value port]} {
    if {$clock eq "clk"} {
      set period $value
    }
    lappend clock_ports $port
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                 $line -> direction value clock options port]} {
    set sides {}
    set edges {}
    foreach side {max min} {
      if {[string match "*-$side *" $options]} {
        lappend sides $side
      }
    }
    foreach edge {rise fall} {
      if {[string match "*-$edge *" $options]} {
        lappend edges $edge
      }
    }
    if {$sides eq ""} {
      set sides {max min}
    }
    if {$edges eq ""} {
      set edges {rise fall}
    }
    foreach side $sides {
      foreach edge $edges {
        dict lappend applied $port [list $direction $side $edge $clock $value]
      }
    }
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend held $port
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    fail "unread delay line: $line"
  }
}
close $handle
if {![string is double -strict $period]} {
  error "no period of clk in the written constraints"
}

# PORT BY PORT
# Every bit of a port must carry exactly one delay of the plan's share for each side and edge, on clk.
set bits {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name "" bus
  dict lappend bits $bus $name
}
set checked 0
foreach bus [lsort [dict keys $bits]] {
  set names [dict get $bits $bus]
  set direction [get_property [get_ports [lindex $names 0]] direction]
  if {$bus in $clock_ports || $bus in $held} {
    foreach name $names {
      if {[dict exists $applied $name]} {
        fail "$bus is a clock or held constant, yet carries a port delay"
      }
    }
    puts [format "PORT %-18s %-6s %s" $bus $direction [expr {$bus in $clock_ports ? "clock" : "held by case analysis"}]]
    continue
  }
  if {![dict exists $shares $bus]} {
    fail "$bus has no share in the bus plan"
    continue
  }
  lassign [dict get $shares $bus] share minimum
  set planned [dict create max [expr {$share * $period}] min $minimum]
  set worst [dict create max "" min ""]
  set status ok
  foreach name $names {
    if {![dict exists $applied $name]} {
      fail "$name carries no port delay"
      set status FAIL
      continue
    }
    set seen {}
    foreach entry [dict get $applied $name] {
      lassign $entry kind side edge clock value
      if {$kind ne [dict get {input input output output} $direction] || $clock ne "clk"} {
        fail "$name has an $kind delay on $clock, expected an $direction delay on clk"
        set status FAIL
        continue
      }
      if {[dict exists $seen $side $edge]} {
        fail "$name has two $side $edge delays"
        set status FAIL
      }
      dict set seen $side $edge $value
      if {abs($value - [dict get $planned $side]) > 0.01} {
        set status FAIL
      }
      set previous [dict get $worst $side]
      if {$previous eq "" || abs($value - [dict get $planned $side]) > abs($previous - [dict get $planned $side])} {
        dict set worst $side $value
      }
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        if {![dict exists $seen $side $edge]} {
          fail "$name has no $side $edge delay"
          set status FAIL
        }
      }
    }
  }
  puts [format "PORT %-18s %-6s %3d bits  share %.2f  max applied %7.1f planned %7.1f  min applied %5.1f planned %5.1f  %s" \
    $bus $direction [llength $names] $share [dict get $worst max] [dict get $planned max] \
    [dict get $worst min] [dict get $planned min] $status]
  if {$status ne "ok"} {
    fail "$bus applies [dict get $worst max] ps max and [dict get $worst min] ps min, the plan [format %.1f [dict get $planned max]] and [format %.1f [dict get $planned min]]"
  }
  incr checked
  dict unset shares $bus
}
foreach name [dict keys $shares] {
  fail "the bus plan gives $name a share, but the slice has no such port"
}

if {$failures} {
  puts "PORT SHARES FAIL ($failures)"
  exit 1
}
puts "PORT SHARES PASS ($checked ports at the plan's share, period $period ps)"
