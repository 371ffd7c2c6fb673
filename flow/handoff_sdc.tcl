source flow/setup.tcl
read_db $::env(DB_IN)
run_hook open

set resolved $::env(SDC_OUT)
set figures $::env(SDC_FIGURES)

# TIMING
# Setup is signed off at SS and hold at FF, so both corners are loaded, on extracted wires and the built tree.
define_corners SS FF
read_libraries SS SS
read_libraries FF FF
source $platform/setRC.tcl
extract_parasitics {*}$::extract_options -ext_model_file $platform/rcx_patterns.rules

proc port_slacks {} {
  set found {}
  foreach {check side corner} {setup max SS hold min FF} {
    foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
      set worst ""
      foreach path [find_timing_paths -$direction $ports -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      dict set found "$check $direction" $worst
    }
  }
  return $found
}

proc unconstrained_count {} {
  with_output_to_variable text { check_setup -verbose }
  llength [lsearch -all -regexp [split $text \n] {^\s+\S+$}]
}

switch $::env(SDC_STEP) {
  write {
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    set_propagated_clock [all_clocks]
    set handle [open $figures w]
    puts $handle [list [port_slacks] [unconstrained_count]]
    close $handle
    write_sdc -no_timestamp $resolved.raw

    # RESOLVED PORT DELAYS
    # Each port delay counts from the clock arrival at the register that the constraints chose as nearest the
    # mean. The number that replaces the reference takes that arrival as each check does: late for an input's
    # maximum and an output's minimum, early for the others, at SS for -max and at FF for -min.
    # The driving cells lose the slow corner's library name, and the writer's own header its list of this
    # session's libraries, so the file reads at every corner.
    set arrivals {}
    set input [open $resolved.raw]
    set output [open $resolved w]
    puts $output "# Written by flow/handoff_sdc.tcl from $::env(MODE_SDC) on $::env(DB_IN)."
    puts $output "# Port delays count from the ideal clock edge and include this level's clock arrival at its reference register."
    foreach line [split [read $input] \n] {
      if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
      }
      if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
             $line -> direction delay clock options pin rest]} {
        set side [expr {[string match *-max* $options] ? "max" : "min"}]
        if {![string match *-$side* $options]} {
          error "no -max or -min in: $line"
        }
        set corner [dict get {max SS min FF} $side]
        set late [expr {($direction eq "input") == ($side eq "max")}]
        if {![dict exists $arrivals $pin $corner]} {
          with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
          if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early_time late_time]} {
            error "no rising $clock arrival at $pin at $corner"
          }
          dict set arrivals $pin $corner [list $early_time $late_time]
        }
        set arrival [lindex [dict get $arrivals $pin $corner] $late]
        set number [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] %s%s" $direction $number $clock $options $rest]
      }
      if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line "" line
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $resolved.raw
    dict for {pin corners} $arrivals {
      dict for {corner pair} $corners {
        puts "REFERENCE $pin $corner early [lindex $pair 0] late [lindex $pair 1]"
      }
    }
  }

  check {
    # READ BACK
    # The written file must need nothing beyond the design and the kit, read without a message, leave no
    # endpoint unconstrained that the source left constrained, and time no port path better than the source.
    set handle [open $resolved]
    set text [read $handle]
    close $handle
    set failures {}
    foreach pattern {{^[ \t]*source[ \t]} {reference_pin} {at_mean_arrival} {_(SS|TT|FF)_nldm}} {
      if {[regexp -line $pattern $text match]} {
        lappend failures "the file still holds '$match'"
      }
    }
    with_output_to_variable messages { read_sdc $resolved }
    foreach message [split $messages \n] {
      if {[regexp {WARNING|ERROR|Error} $message]} {
        lappend failures "reading it gave: $message"
      }
    }
    set_propagated_clock [all_clocks]

    set handle [open $figures]
    lassign [read $handle] source_slacks source_unconstrained
    close $handle
    set unconstrained [unconstrained_count]
    if {$unconstrained > $source_unconstrained} {
      lappend failures "$unconstrained unconstrained endpoints against $source_unconstrained from the source"
    }
    dict for {key slack} [port_slacks] {
      set reference [dict get $source_slacks $key]
      puts [format "PORT %-10s source %10s resolved %10s" $key $reference $slack]
      if {($reference eq "") != ($slack eq "")} {
        lappend failures "$key: timed on one side only"
      } elseif {$slack ne "" && $slack > $reference + 0.05} {
        lappend failures [format "%s: resolved slack %.2f ps is better than the source's %.2f ps" $key $slack $reference]
      }
    }
    foreach failure $failures {
      puts "FAIL $failure"
    }
    if {[llength $failures]} {
      puts "RESOLVED SDC FAIL $resolved"
      exit 1
    }
    puts "RESOLVED SDC PASS $resolved"
  }
}
