# laypnr's own checks of the finished wires: opens and dead ends by metal, and the router's rule check.
set ::wiring_faults [check_wiring]
set drc_report $::build/reports/final_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set ::route_violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr ::route_violations
    }
  }
  close $drc
}
