# gatesyn script: one level of the hierarchy, at the slow corner.
# Make passes the level through the environment (see tools.mk).

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set sdc      $::env(SYNTH_SDC)
set reports  $::env(SYNTH_REPORTS)
set platform $::env(PLATFORM_DIR)
set library  $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Vt named gives the flops and the clock buffers; the others add logic only.
# RVT's sequential file stays for the clock gate that the RTL instantiates.
set vt_list $::env(SYNTH_VT)
set first_vt [lindex $vt_list 0]
foreach vt $vt_list {
  read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  if {$vt eq $first_vt || $vt eq "RVT"} {
    read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $library/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef

# CELLS
# Plain flops must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and the falling-edge flops stay out.
# Scan flops and clock gates are placed by the flow, never inferred.
# The asynchronous-clear flop stays for the synchronizer and reset stage modules, which scan leaves out.
set first_tag [string map {VT ""} $first_vt]
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  if {$tag ne $first_tag} {
    lappend barred DFF*_ASAP7_75t_$tag
  }
}
set_dont_use -quiet $barred

# REGISTERS
# Registers stay as written so that the sign-off RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}[split [string trim $::env(SYNTH_FILES)]]
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $reports/stages

# RESULTS
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
write_netlist $netlist
