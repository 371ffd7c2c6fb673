# Common to every stage: the level, its settings, the kit's views and the stage hooks.

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level.cfg.tcl

# LIBRARIES
# With a second argument the views load into that analysis corner. Registers come in the first flavour,
# and the routed ECO gives a few of them their SLVT twins (flow/eco.tcl), so a session on a database
# that holds one reads the SLVT register views too; no earlier stage sees them.
proc read_register_library {vt corner {scene ""}} {
  global platform
  set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$into $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc slvt_registers_placed {} {
  if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)\S*_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc read_libraries {corner {scene ""}} {
  global platform vt_list macro_libs
  set dir $platform/lib/NLDM
  set first [lindex $vt_list 0]
  set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$into $dir/asap7sc7p5t_[format $group $vt $corner]
    }
    if {$vt eq $first || $vt eq "RVT" || ($vt eq "SLVT" && [slvt_registers_placed])} {
      read_register_library $vt $corner $scene
    }
  }
  foreach lib $macro_libs {
    read_liberty {*}$into [string map [list CORNER $corner] $lib]
  }
}

proc read_physical {} {
  global platform vt_list macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# A stage after the first opens the database of the one before.
# From the clock tree on, a stage times the slow and the fast corner together, and once the tree is
# built the clocks are propagated and the port delays count from the tree's mean arrival.
proc open_stage {{corners one} {tree later}} {
  global platform corner mode_sdc
  read_db $::env(DB_IN)
  if {$corners eq "both"} {
    define_corners SS FF
    read_libraries SS SS
    read_libraries FF FF
  } else {
    read_libraries $corner
  }
  source $platform/setRC.tcl
  if {$tree eq "built"} {
    set ::clock_tree_built 1
  }
  read_sdc $mode_sdc
  if {$tree eq "built"} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::dont_use
  run_hook open
}

# Ports that each mode holds by case analysis (scan_en, test_mode) still change between modes, and
# their nets have slew and load limits like any other. The repair leaves nets under case analysis
# alone, so the case analysis is lifted around it, and with "ports" their ports get a buffer too.
# With "margin", the repair keeps slew_margin percent of each slew limit in hand: the test ports' trees
# reach their limits once routed (scan_en at 322 ps against 320 ps in the slice).
proc repair_design_switching {{step plain}} {
  set held [get_ports -quiet $::held_ports]
  unset_case_analysis $held
  if {$step eq "ports"} {
    buffer_ports -inputs -outputs
  }
  if {$step eq "margin"} {
    repair_design -slew_margin $::slew_margin
  } else {
    repair_design
  }
  set_case_analysis 0 $held
}

proc save_stage {} {
  run_hook save
  write_db $::env(DB_OUT)
}

# Tool-specific settings for a stage stand in their own hook file, if any. A hook may add options
# to the clock tree command or to extraction, and the routed checks that OpenROAD lacks leave their
# counts here.
set tree_limits {}
set extract_options {}
set wiring_faults not_checked
set route_violations not_checked

proc run_hook {point} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set hook $::env(PNR_HOOKS)/$::env(STAGE).$point.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
