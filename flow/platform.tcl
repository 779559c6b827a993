# ASAP7 views

set design dpd
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/dpd"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set clock_period_ps 1176
# The constraints by mode, the 850 MHz block's unless SDC_DIR names a grade's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
# A grade other than the 850 MHz block names its folder of settings and hooks in GRADE_DIR
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : ""}]

# Libraries
# LVT comes first because it gives the flip-flops, clock gates and clock buffers. SLVT is
# offered to timing repair only, which keeps the SLVT share under the 35% ceiling.
set vt_flavors {L SL}
proc corner_libs {corner {flavors ""}} {
  global lib_dir vt_flavors
  if {$flavors eq ""} {
    set flavors $vt_flavors
  }
  set files {}
  foreach flavor $flavors {
    set vt [dict get {L LVT SL SLVT R RVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}
proc corner_name {corner} {
  return [dict get {SS slow FF fast TT typical} $corner]
}
set macro_names {fakeram7_256x32 fakeregfile_128x64}
set macro_libs [lmap name $macro_names {string cat $lib_dir/$name.lib}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $vt_flavors {string cat $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef}]
set macro_lefs [lmap name $macro_names {string cat $platform_dir/lef/$name.lef}]

# The grade's own periods, constraints and views
if {$grade_dir ne ""} {
  source $grade_dir/platform.tcl
}
