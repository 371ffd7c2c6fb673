# Common to every stage: the level, its settings, the kit's views and the stage hooks.

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level.cfg.tcl

# LIBRARIES
proc read_libraries {corner} {
  global platform vt_list macro_libs
  set dir $platform/lib/NLDM
  set first [lindex $vt_list 0]
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $dir/asap7sc7p5t_[format $group $vt $corner]
    }
    if {$vt eq $first || $vt eq "RVT"} {
      read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER $corner] $lib]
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
proc open_stage {} {
  global platform corner mode_sdc
  read_db $::env(DB_IN)
  read_libraries $corner
  read_sdc $mode_sdc
  source $platform/setRC.tcl
  set_dont_use $::dont_use
  run_hook open
}

proc save_stage {} {
  run_hook save
  write_db $::env(DB_OUT)
}

# Tool-specific settings for a stage stand in their own hook file, if any.
proc run_hook {point} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set hook $::env(PNR_HOOKS)/$::env(STAGE).$point.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
