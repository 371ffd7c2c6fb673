source flow/setup.tcl
read_db $::env(DB_IN)
run_hook open

# CLOCK TREE PATH
# The top's tree builder balances a block's clock pin by the block's max_clock_tree_path arc, which
# the timing model writes as the latest register. The boundary registers of both levels are to be
# clocked together on average, so the arc is rewritten to the mean insertion of the registers
# (midway between early and late, as the flat check takes it), each table shifted by the same
# amount at every input slew. The min_clock_tree_path arc, the SRAM clock pins, stays as written.
# A rising register's clock pin, with the clock's rise (^, r) or its fall (v, f).
proc mean_insertion {clock clock_edge} {
  set name [get_name $clock]
  set pattern [dict get [list ^ "\\($name \\^\\) r (\\S+):(\\S+)" v "\\($name v\\) r \\S+ f (\\S+):(\\S+)"] $clock_edge]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$clock_edge eq "v"}]]]
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp $pattern $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
      lappend times [expr {($early + $late) / 2 - $edge_time}]
    }
  }
  if {[llength $times] == 0} {
    error "views: no register arrival of $name"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The registers on the slice's port paths: the ends of paths from the data inputs and the starts of
# paths to the outputs, scan ports left out. The top's trunk trim centres them on the top's registers
# across the pins, so the view tells how much earlier than the mean they are clocked.
proc port_register_offset {clock} {
  set name [get_name $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_*]
  set cells {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
      [get_fanin -to [get_ports $outputs] -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_macro]} continue
    dict set cells [get_full_name $cell] 1
  }
  set times {}
  foreach cell [dict keys $cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"] {
      with_output_to_variable text { report_arrival -digits 3 $pin }
      if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
        lappend times [expr {($early + $late) / 2 - $edge_time}]
      }
    }
  }
  if {[llength $times] == 0} {
    error "views: no port register of $name"
  }
  set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [expr {[mean_insertion $clock ^] - $port_mean}]
}

proc set_tree_path_to_mean {file} {
  set means {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set means [get_name $source] [dict create cell_rise [mean_insertion $clock ^] cell_fall [mean_insertion $clock v]]
    }
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set tree_path 0
  set table ""
  set changed 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set tree_path 0
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set tree_path [expr {$type eq "max_clock_tree_path" && [dict exists $means $pin]}]
    } elseif {$tree_path && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$tree_path && $table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> front values back]} {
      set values [split $values ,]
      set shift [expr {[dict get $means $pin $table] - [lindex $values 0]}]
      set line $front[join [lmap value $values { format %.2f [expr {$value + $shift}] }] ,]$back
      puts [format "views: %s %s max_clock_tree_path set to the registers' mean, %+.1f ps" $pin $table $shift]
      set table ""
      incr changed
    }
    lappend out $line
  }
  if {$changed != 2 * [dict size $means]} {
    error "views: $changed clock tree path tables rewritten in $file, [expr {2 * [dict size $means]}] expected"
  }
  # A comment at the head of the file gives each clock's port register offset, for the top's trunk trim.
  set notes {}
  foreach clock [all_clocks] {
    lassign [port_register_offset $clock] count offset
    lappend notes [format "  /* port_register_offset %s %.2f : the %d registers on port paths are clocked this much before the registers' mean */" \
      [get_name $clock] $offset $count]
    puts [format "views: %d port registers of %s clocked %.1f ps before the registers' mean" $count [get_name $clock] $offset]
  }
  set out [linsert $out 1 {*}$notes]
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
}

# PARTITION VIEWS
# The LEF closes every layer that the slice routes on. The Liberty is one corner, timed on the built
# tree with extracted wires, so each arc carries the slice's own clock insertion.
switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  lib {
    read_libraries $corner
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics {*}$::extract_options -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -library_name ${level}_$corner $::env(VIEW_OUT)
    set_tree_path_to_mean $::env(VIEW_OUT)
  }
}
