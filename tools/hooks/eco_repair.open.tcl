# The matcher ECO opens as the routed ECO does: wires extracted, constraints read again on them, and
# the procedures that place and route edits with follow_edits.
source [file join [file dirname [info script]] 11_eco.open.tcl]
