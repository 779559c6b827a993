# 1,000 MHz grade

# Take the synthesis target from the functional constraints
set grade_sdc [open $sdc_dir/func.sdc]
if {![regexp {create_clock -name core_clk -period (\d+)} [read $grade_sdc] -> clock_period_ps]} {
  error "grade: $sdc_dir/func.sdc gives core_clk no period"
}
close $grade_sdc
