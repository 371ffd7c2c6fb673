set failures 0
set lines {}

proc note {line} {
  puts $line
  lappend ::lines $line
}

proc fail {message} {
  note "FAIL $message"
  incr ::failures
}

proc figure {name value} {
  note "FIGURE $name $value"
}

proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# A time that the timer left infinite or empty is no time.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ps {value} {
  expr {[finite $value] ? [format %.1f $value] : "-"}
}

proc level_of {name} {
  expr {[regexp {^(u_slice_[0-7])/} $name -> slice] ? $slice : "top"}
}

# SLICE CONSTRAINT READER
# The slice's own constraints run in a child interpreter whose SDC commands only record what
# the flat check needs: the clock, the port delays, the exceptions on ports and the derates on cells.
proc object_list {kind args} {
  set names {}
  foreach arg $args {
    if {![string match -* $arg]} {
      lappend names {*}$arg
    }
  }
  list $kind $names
}

proc sdc_options {words flags} {
  set options {}
  set rest {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict set options $word [lindex $words [incr i]]
    } else {
      lappend rest $word
    }
  }
  list $options $rest
}

proc applies {options side other} {
  expr {[dict exists $options $side] || ![dict exists $options $other]}
}

proc record_clock {args} {
  lassign [sdc_options $args {-add}] options
  dict set ::slice_constraints period [dict get $options -period]
}

proc record_uncertainty {args} {
  lassign [sdc_options $args {-setup -hold}] options rest
  foreach {check other} {setup -hold hold -setup} {
    if {[applies $options -$check $other]} {
      dict set ::slice_constraints uncertainty $check [lindex $rest 0]
    }
  }
}

proc record_delay {direction args} {
  lassign [sdc_options $args {-max -min -add_delay -rise -fall}] options rest
  lassign $rest value target
  foreach {limit other} {max -min min -max} {
    if {[applies $options -$limit $other]} {
      foreach pattern [lindex $target 1] {
        dict set ::slice_constraints $direction $limit $pattern $value
      }
    }
  }
}

proc record_false_path {args} {
  lassign [sdc_options $args {-setup -hold}] options
  foreach {check other} {setup -hold hold -setup} {
    foreach end {-from -to} {
      if {[applies $options -$check $other] && [dict exists $options $end] && [lindex [dict get $options $end] 0] eq "ports"} {
        dict lappend ::slice_constraints false_$check {*}[lindex [dict get $options $end] 1]
      }
    }
  }
}

proc record_case {value target} {
  dict lappend ::slice_constraints constant {*}[lindex $target 1]
}

proc record_derate {args} {
  if {[lindex $args end 0] eq "lib_cells"} {
    dict lappend ::slice_constraints derates $args
  }
}

proc read_slice_constraints {file} {
  set ::slice_constraints {uncertainty {setup 0.0 hold 0.0} false_setup {} false_hold {} constant {} derates {}}
  set child [interp create]
  foreach {command target} {
    create_clock record_clock set_clock_uncertainty record_uncertainty set_case_analysis record_case
    set_false_path record_false_path set_timing_derate record_derate
  } {
    interp alias $child $command {} $target
  }
  interp alias $child set_input_delay {} record_delay input
  interp alias $child set_output_delay {} record_delay output
  foreach {command kind} {get_ports ports get_clocks clocks get_lib_cells lib_cells all_inputs ports all_outputs ports} {
    interp alias $child $command {} object_list $kind
  }
  interp eval $child {
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    foreach command {set_driving_cell set_load set_max_delay} {
      proc $command {args} {}
    }
    proc unknown {args} { error "no reading for '[lindex $args 0]'" }
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set status [catch {interp eval $child $text} message]
  interp delete $child
  if {$status} {
    error "$file: $message"
  }
  if {![dict exists $::slice_constraints period]} {
    error "$file gives no clock period"
  }
}

# A port pattern matches as the timer matches it: '*' and '?' are the only wildcards, and a bus matches
# by its name or by the name of each bit.
proc pattern_matches {pattern port} {
  regsub {\[[0-9]+\]$} $port "" bus
  set expression ^[string map {\\* .* \\? .} [regsub -all {[][\\.^$+(){}|*?]} $pattern {\\&}]]\$
  expr {[regexp $expression $port] || [regexp $expression $bus]}
}

# A later delay on the same port, side and clock replaces an earlier one, so two patterns that both
# match a port leave it a value that the constraints' reader may not have meant: that is an error.
proc slice_value {key port} {
  set found {}
  if {[dict exists $::slice_constraints {*}$key]} {
    dict for {pattern value} [dict get $::slice_constraints {*}$key] {
      if {[pattern_matches $pattern $port]} {
        lappend found $pattern $value
      }
    }
  }
  if {[llength $found] > 2} {
    error "slice constraints: $port takes its $key delay from more than one pattern ([join [dict keys $found] {, }])"
  }
  lindex $found 1
}

proc slice_listed {key port} {
  foreach pattern [dict get $::slice_constraints $key] {
    if {[pattern_matches $pattern $port]} {
      return 1
    }
  }
  return 0
}

# DESIGN QUERIES
# The worse of a pin's rising and falling time for one side of the checks.
proc pin_time {pin kind side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin ${kind}_${side}_$edge]
    if {[finite $time]} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  set latest [expr {$kind eq "arrival" && $side eq "max" || $kind eq "required" && $side eq "min"}]
  tcl::mathfunc::[expr {$latest ? "max" : "min"}] {*}$times
}

proc pin_pattern {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# The logic value of the leaf driver behind a pin, where a tie cell or a case setting holds it.
proc constant_value {pin} {
  foreach driver [get_fanin -to $pin -pin_levels 1] {
    if {[get_property $driver direction] ne "output" || [get_property $driver is_hierarchical]} {
      continue
    }
    set value [sta::pin_sim_logic_value $driver]
    if {$value in {0 1}} {
      return $value
    }
  }
  return ""
}

# Early and late arrival of each clock edge at a register clock pin, as the checks take it.
# A latency set on the pin shows here but not in the pin's arrival properties.
proc clock_times {pin clock_name} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set times {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock_name} {
      continue
    }
    if {$mark eq "^" && [finite $rise_early] && [finite $rise_late]} {
      dict set times rise [list $rise_early $rise_late]
    }
    if {$mark eq "v" && [finite $fall_early] && [finite $fall_late]} {
      dict set times fall [list $fall_early $fall_late]
    }
  }
  return $times
}

# Leaf pins and ports on a driver's net across the hierarchy. Arcs to the driver's own other outputs (a full adder's
# CON to SN) are no loads.
proc leaf_loads {driver} {
  set driver_name [get_full_name $driver]
  set owner [file dirname $driver_name]
  set count 0
  foreach load [get_fanout -from $driver -pin_levels 1] {
    set name [get_full_name $load]
    if {$name eq $driver_name} {
      continue
    }
    if {[string first / $name] >= 0 && ([get_property $load is_hierarchical] || [file dirname $name] eq $owner)} {
      continue
    }
    incr count
  }
  return $count
}

# A driver that the annotation report names may go without parasitics only where its net has no load or is tied off.
proc needs_parasitics {name} {
  set pin [get_pins -quiet [pin_pattern $name]]
  if {[llength $pin] == 1} {
    return [expr {[get_property $pin net] ne "" && [leaf_loads $pin] > 0 && [constant_value $pin] eq ""}]
  }
  set port [get_ports -quiet [pin_pattern $name]]
  if {[llength $port] == 1} {
    return [expr {[leaf_loads $port] > 0}]
  }
  error "report_parasitic_annotation names '$name', which is no pin"
}

# SETTINGS
set corner [setting CORNER]
set fault [setting FAULT]
set report_file [setting REPORT]
set top_spef [setting TOP_SPEF]
set slice_spef [setting SLICE_SPEF]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set clock_name clk
set top_sdc constraints/rtu_top.func.sdc
set slice_sdc constraints/rtu_slice.func.sdc
set skew_limit 120.0
set boundary_plan 30.0
set fault_slice u_slice_3
set fault_latency 150.0

try {
  if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not '$corner'"
  }
  if {$fault ni {"" skew}} {
    error "FAULT must be empty or skew, not '$fault'"
  }
  if {$report_file eq ""} {
    error "REPORT names no file"
  }
  set check [dict get {SS setup FF hold} $corner]
  set side [dict get {setup max hold min} $check]
  note "Flat $check timing of rtu_top and its eight rtu_slice instances at $corner"
  if {$fault eq "skew"} {
    note "FAULT skew: every register clock pin of $fault_slice is made [ps $fault_latency] ps late, so this run must fail"
  }

  # INPUT FILES
  set platform [setting PLATFORM_DIR]
  set lib_dir $platform/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram_256x64.lef
  set top_netlist [setting TOP_NETLIST]
  set slice_netlist [setting SLICE_NETLIST]
  set missing {}
  foreach file [concat $libraries $lefs [list $top_netlist $slice_netlist $top_sdc $slice_sdc] $top_spef $slice_spef] {
    if {![file isfile $file]} {
      lappend missing "'$file'"
    }
  }
  if {[llength $missing] > 0} {
    error "missing input files: [join $missing {, }]"
  }
  read_slice_constraints $slice_sdc
  set clock_period [dict get $slice_constraints period]

  # LIBRARIES AND NETLISTS
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef $lefs {
    read_lef $lef
  }
  # The slice's netlist is read last, so that its module stands over any of the same name in the top's.
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design -hier rtu_top

  # LINK CHECKS
  # Each slice instance links to its own copy of the module, named after the instance.
  foreach slice $slices {
    set instance [get_cells -quiet $slice]
    if {[llength $instance] != 1} {
      error "$slice is not in $top_netlist"
    }
    if {![regexp "^rtu_slice(_$slice)?\$" [get_property $instance ref_name]] || ![get_property $instance is_hierarchical]} {
      error "$slice is not linked to the module rtu_slice of $slice_netlist"
    }
  }
  set pin_count [lsort -unique [lmap slice $slices { llength [get_pins $slice/*] }]]
  if {[llength $pin_count] != 1} {
    error "the slices have different pin counts ($pin_count)"
  }
  set leaf_count {}
  set untimed_cells {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    set name [get_full_name $instance]
    dict incr leaf_count [level_of $name]
    if {[get_property $instance liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $instance]] > 0} {
      lappend untimed_cells "$name ([get_property $instance ref_name])"
    }
  }
  if {[llength $untimed_cells] > 0} {
    fail "[llength $untimed_cells] cells with signal pins have no timing view, such as [lindex $untimed_cells 0]"
  }
  set slice_cells [lsort -unique [lmap slice $slices { dict get $leaf_count $slice }]]
  if {[llength $slice_cells] != 1} {
    fail "the slices have different cell counts ($slice_cells)"
  }
  figure cells_top [dict get $leaf_count top]
  figure cells_per_slice [lindex $slice_cells 0]

  # PARASITICS
  # The top's file is read whole, the slice's file once into each slice instance.
  set parasitics [expr {$top_spef ne "" && $slice_spef ne ""}]
  if {!$parasitics} {
    fail "no parasitics: TOP_SPEF and SLICE_SPEF must both name extracted files, and wires count as zero here"
  } else {
    foreach {file design} [list $top_spef rtu_top $slice_spef rtu_slice] {
      set handle [open $file]
      set head [read $handle 4096]
      close $handle
      if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> named] || $named ne $design} {
        error "$file is no SPEF of $design"
      }
    }
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path $slice $slice_spef
    }
  }

  # CONSTRAINTS
  # The top's port delays count from the mean clock arrival, which needs the tree taken as built before they are read.
  set ::clock_tree_built 1
  read_sdc $top_sdc
  set_propagated_clock [all_clocks]
  set clock [get_clocks $clock_name]
  if {abs([get_property $clock period] - $clock_period) > 0.01} {
    fail "clock periods differ: [get_property $clock period] ps at the top, $clock_period ps in the slice"
  }
  # The slice's derates on cells of its own (the SRAM views) hold in the flat design too.
  foreach derate [dict get $slice_constraints derates] {
    set_timing_derate {*}[lrange $derate 0 end-1] [get_lib_cells [lindex $derate end 1]]
  }

  # ANNOTATION
  if {$parasitics} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set group ""
    set named {unannotated {} partial {}}
    set counted {}
    foreach line [split $text \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set group [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        dict set counted $group $count
      } elseif {$group ne "" && [regexp {^ (\S+)\s*$} $line -> name]} {
        dict lappend named $group $name
      }
    }
    foreach group {unannotated partial} {
      if {![dict exists $counted $group] || [dict get $counted $group] != [llength [dict get $named $group]]} {
        error "report_parasitic_annotation gave no readable list of $group drivers"
      }
    }
    set excused 0
    foreach group {unannotated partial} {
      set missing_by_level {}
      foreach name [dict get $named $group] {
        if {[needs_parasitics $name]} {
          dict lappend missing_by_level [level_of $name] $name
        } else {
          incr excused
        }
      }
      set kind [dict get {unannotated "no parasitics" partial "parasitics in part only"} $group]
      dict for {level names} $missing_by_level {
        fail "parasitics: [llength $names] drivers in $level have $kind, such as [lindex $names 0]"
      }
    }
    figure drivers_without_load_or_tied $excused
  }

  # CLOCK FAULT
  # Each clock pin of the slice gets its own arrival plus the fault as a fixed latency, so the slice's whole tree moves later.
  if {$fault eq "skew"} {
    set late_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match $fault_slice/* [get_full_name $pin]]} {
        lappend late_pins $pin [clock_times $pin $clock_name]
      }
    }
    if {[llength $late_pins] == 0} {
      error "the fault found no clock pin in $fault_slice"
    }
    foreach {pin times} $late_pins {
      dict for {edge pair} $times {
        foreach limit {min max} time $pair {
          set_clock_latency -clock $clock -$edge -$limit [expr {$time + $fault_latency}] $pin
        }
      }
    }
    note "FAULT skew: [expr {[llength $late_pins] / 2}] clock pins of $fault_slice moved [ps $fault_latency] ps later"
  }

  # WORST SLACK
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  figure ${check}_wns_ps [ps $worst]
  figure ${check}_tns_ps [ps $total]
  if {![finite $worst]} {
    fail "no $check check was timed"
  } elseif {$worst < 0} {
    fail "$check slack [ps $worst] ps at $corner (TNS [ps $total] ps)"
  }
  with_output_to_variable worst_paths { report_checks -path_delay $side -group_path_count 10 -format end }

  # CLOCK ARRIVAL
  # A register's arrival is taken midway between its early and late arrival, so the derates cancel.
  # Macros and clock gates are no sinks of the tree and are left out.
  set arrival {}
  set by_level {}
  set no_arrival {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_memory] || [get_property $instance is_macro] || [get_property $instance is_clock_gate]} {
      continue
    }
    set name [get_full_name $instance]
    set times [clock_times $pin $clock_name]
    if {![dict exists $times rise]} {
      lappend no_arrival $name
      continue
    }
    lassign [dict get $times rise] early late
    set time [expr {($early + $late) / 2.0}]
    dict set arrival $name $time
    dict lappend by_level [level_of $name] $time
  }
  if {[llength $no_arrival] > 0} {
    fail "skew: [llength $no_arrival] registers get no $clock_name arrival, such as [lindex $no_arrival 0]"
  }
  set level_rows {}
  foreach level [concat top $slices] {
    if {![dict exists $by_level $level]} {
      error "no $clock_name register found in $level"
    }
    set times [dict get $by_level $level]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set mean_arrival $level $mean
    lappend level_rows [format "%-10s %9d %9s %9s %9s %9s" $level [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  }
  set ordered [lsort -real -stride 2 -index 1 $arrival]
  lassign [lrange $ordered 0 1] first_register earliest
  lassign [lrange $ordered end-1 end] last_register latest
  set skew [expr {$latest - $earliest}]
  figure clock_registers [dict size $arrival]
  figure clock_arrival_min_ps "[ps $earliest] $first_register"
  figure clock_arrival_max_ps "[ps $latest] $last_register"
  figure core_skew_ps [ps $skew]
  if {$skew > $skew_limit} {
    fail "core skew [ps $skew] ps over both levels, above [ps $skew_limit] ps"
  }

  # SLICE PORTS
  # Each pin's slack splits at the slice's budget point, which the slice's constraints set from the mean clock
  # arrival of its own registers. The outside margin is what the top leaves before that point, the inside margin
  # what the slice leaves after it, and together they give the flat slack at the pin. At setup an output's point
  # also takes off the uncertainty, and at hold an output's point adds it, as the slice's own checks do.
  set uncertainty [dict get $slice_constraints uncertainty $check]
  set groups {}
  foreach slice $slices {
    set reference [dict get $mean_arrival $slice]
    foreach pin [get_pins $slice/*] {
      set port [get_property $pin name]
      if {$port eq $clock_name} {
        continue
      }
      regsub {\[[0-9]+\]$} $port "" bus
      set direction [get_property $pin direction]
      set delay [slice_value [list $direction $side] $port]
      set slack [pin_time $pin slack $side]
      set arrive [pin_time $pin arrival $side]
      set need [pin_time $pin required $side]
      set outside ""
      set inside ""
      if {[finite $slack] && $delay ne ""} {
        switch $check/$direction {
          setup/input {
            set point [expr {$reference + $delay}]
            set outside [expr {$point - $arrive}]
            set inside [expr {$need - $point}]
          }
          setup/output {
            set point [expr {$reference + $clock_period - $delay - $uncertainty}]
            set inside [expr {$point - $arrive}]
            set outside [expr {$need - $point}]
          }
          hold/input {
            set point [expr {$reference + $delay}]
            set outside [expr {$arrive - $point}]
            set inside [expr {$point - $need}]
          }
          hold/output {
            set point [expr {$reference - $delay + $uncertainty}]
            set inside [expr {$arrive - $point}]
            set outside [expr {$point - $need}]
          }
        }
      }

      set state timed
      if {![finite $slack]} {
        if {[constant_value $pin] ne "" || [slice_listed constant $port]} {
          set state constant
        } elseif {[slice_listed false_$check $port]} {
          set state "false path"
        } elseif {[llength [get_fanout -from $pin -endpoints_only]] == 0} {
          set state "no load"
        } elseif {[llength [get_fanin -to $pin -startpoints_only]] == 0} {
          set state "no driver"
        } else {
          set state untimed
        }
      }

      if {![dict exists $groups $bus]} {
        dict set groups $bus [dict create direction $direction share [slice_value [list $direction max] $port] bits 0 states {}]
      }
      dict set groups $bus bits [expr {[dict get $groups $bus bits] + 1}]
      set states [dict get $groups $bus states]
      dict incr states $state
      dict set groups $bus states $states
      if {$state ne "timed"} {
        continue
      }
      foreach {key value} [list slack $slack outside $outside inside $inside] {
        if {$value ne "" && (![dict exists $groups $bus $key] || $value < [dict get $groups $bus $key])} {
          dict set groups $bus $key $value
          dict set groups $bus ${key}_at $slice/$port
        }
      }
    }
  }

  set table {}
  lappend table [format "%-20s %-3s %4s %8s %8s %9s %9s %9s  %s" port dir bits outside inside slack outside inside \
    "worst pin, and bits of all slices without a timed path"]
  lappend table [format "%-20s %-3s %4s %8s %8s %9s %9s %9s" "" "" "" budget budget "" margin margin]
  set port_slacks {}
  foreach bus [lsort [dict keys $groups]] {
    set data [dict get $groups $bus]
    set bits [expr {[dict get $data bits] / [llength $slices]}]
    set label [expr {$bits > 1 ? "$bus\[*\]" : $bus}]
    set share [dict get $data share]
    set budgets [expr {$share eq "" ? {- -} : [list [ps $share] [ps [expr {$clock_period - $share}]]]}]
    set worst {slack "" outside "" inside "" slack_at "" outside_at "" inside_at ""}
    foreach key [dict keys $worst] {
      if {[dict exists $data $key]} {
        dict set worst $key [dict get $data $key]
      }
    }
    set where [dict get $worst slack_at]
    dict for {state count} [dict get $data states] {
      if {$state ne "timed"} {
        append where " ($state: $count)"
      }
    }
    lappend table [format "%-20s %-3s %4d %8s %8s %9s %9s %9s  %s" $label [string range [dict get $data direction] 0 2] \
      $bits {*}$budgets [ps [dict get $worst slack]] [ps [dict get $worst outside]] [ps [dict get $worst inside]] [string trim $where]]

    if {[dict exists $data states untimed]} {
      fail "port $label: [dict get $data states untimed] bits over the slices have no timed $check path"
    }
    dict with worst {
      if {$slack ne ""} {
        lappend port_slacks $slack
      }
      if {$slack ne "" && $slack < 0} {
        fail "port $label: flat $check slack [ps $slack] ps at $slack_at"
      }
      if {$outside ne "" && $outside < 0} {
        fail "port $label: the top's side misses the slice's budget by [ps [expr {-$outside}]] ps at $outside_at"
      }
      if {$inside ne "" && $inside < 0} {
        fail "port $label: the slice's side misses its budget by [ps [expr {-$inside}]] ps at $inside_at"
      }
    }
  }
  if {[llength $port_slacks] == 0} {
    error "no slice pin has a timed $check path"
  }
  figure slice_port_${check}_slack_ps [ps [tcl::mathfunc::min {*}$port_slacks]]

  # SLICE BOUNDARY
  # The top's registers on the far side of each link and configuration pin against the slice's registers behind it.
  # Scan pins are left out.
  set boundary_rows {}
  set boundary_worst ""
  foreach slice $slices {
    set spread ""
    set spread_at ""
    foreach pin [get_pins $slice/*] {
      set port [get_property $pin name]
      set direction [get_property $pin direction]
      if {[string match scan_* $port] || [slice_value [list $direction max] $port] eq ""} {
        continue
      }
      set near {}
      set far {}
      foreach end [concat [get_fanin -to $pin -startpoints_only] [get_fanout -from $pin -endpoints_only]] {
        set register [file dirname [get_full_name $end]]
        if {[dict exists $arrival $register]} {
          lappend [expr {[level_of $register] eq $slice ? "near" : "far"}] [dict get $arrival $register]
        }
      }
      if {[llength $near] == 0 || [llength $far] == 0} {
        continue
      }
      set gap [expr {max([tcl::mathfunc::max {*}$far] - [tcl::mathfunc::min {*}$near], [tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$far])}]
      if {$spread eq "" || $gap > $spread} {
        set spread $gap
        set spread_at $port
      }
    }
    if {$spread eq ""} {
      fail "boundary: no top register found across a pin from a register of $slice"
      continue
    }
    lappend boundary_rows [format "%-10s %9s  %s" $slice [ps $spread] $spread_at]
    if {$boundary_worst eq "" || $spread > $boundary_worst} {
      set boundary_worst $spread
    }
  }
  if {$boundary_worst ne ""} {
    figure boundary_spread_ps "[ps $boundary_worst] (plan [ps $boundary_plan])"
  }
} on error {message options} {
  set trace [dict get $options -errorinfo]
  puts $trace
  if {[regexp {while executing\n"([^\n"]+)} $trace -> command] && ![string match "error *" $command]} {
    append message " (at $command)"
  }
  fail "the check stopped: $message"
}

# REPORT
set verdict [expr {$failures == 0 ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
if {$report_file ne ""} {
  set handle [open $report_file w]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^(FIGURE|FAIL)}] \n]
  puts $handle ""
  foreach variable {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF PLATFORM_DIR} {
    puts $handle [format "%-14s %s" $variable [setting $variable]]
  }
  if {[info exists table]} {
    puts $handle ""
    puts $handle "Slice pins, worst over the eight slices ($check at $corner, ps)"
    puts $handle "Budgets are the slice's port shares of the [ps $clock_period] ps period. The margins split each pin's $check slack"
    puts $handle "at the slice's budget point, set by its [expr {$check eq "setup" ? "maximum" : "minimum"}] port delays from the mean arrival of its registers."
    puts $handle [join $table \n]
  }
  if {[info exists level_rows]} {
    puts $handle ""
    puts $handle "Arrival of $clock_name at the registers of each level (ps)"
    puts $handle [format "%-10s %9s %9s %9s %9s %9s" level registers earliest mean latest spread]
    puts $handle [join $level_rows \n]
  }
  if {[info exists boundary_rows]} {
    puts $handle ""
    puts $handle "Largest arrival gap between a slice's port registers and the top's registers across the pin (ps)"
    puts $handle [format "%-10s %9s  %s" slice gap pin]
    puts $handle [join $boundary_rows \n]
  }
  if {[info exists worst_paths]} {
    puts $handle ""
    puts $handle "Worst $check endpoints"
    puts $handle [string trim $worst_paths]
  }
  puts $handle ""
  puts $handle [join [lsearch -all -inline -regexp $lines {^(FIGURE|FAIL)}] \n]
  puts $handle $verdict
  close $handle
}

if {$fault eq "skew"} {
  puts "FAULT skew was set on $fault_slice, so FLAT TIMING FAIL is the expected outcome"
}
puts $verdict
exit [expr {$failures > 0}]
