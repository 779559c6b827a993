# Physical flow settings

source flow/platform.tcl

# Floorplan
set core_utilization 0.52
set aspect_ratio 1.6
# Released core outlines by lane count, in sites and rows: each was sized at its configuration's
# first floorplan and is now part of its limits, so a later synthesis never moves the die
set released_outline {2 {3600 452} 3 {3785 476}}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Room between die and core for the end caps and the pin shapes, four rows and twenty sites
set core_margin 1.08
# The top owns every third M7 track, starting with the first
set m7_top_period 3

# Macros
set capture_master fakeram7_256x32
set gram_master fakeregfile_128x64
set capture_channel 7.0
set gram_channel 9.0
set macro_halo 1.0
# The capture front end and the stream pins take the west strip, about a fifth of the width
set west_strip_fraction 0.19

# Tap cells
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
# Ten pairs of VSS and VDD straps on M9, the outermost near the core's west and east edges,
# so that the gram macro at the east edge has a pair over it (offset is VSS's centre)
set m9_pitch 20.88
set m9_width 1.6
set m9_offset 1.4
# M5 straps over the macros
set macro_strap_pitch 2.16
set macro_strap_offset 0.6
# M6 to M8 via stacks every thirtieth M7 track
set stack_pitch 1.92
# and every tenth over the macros
set macro_stack_pitch 0.64

# Placement
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 0
set max_utilization 75
set report_margin 100

# Scan
set scan_chains 16

# Clock trees
set clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The axi_clk root is delayed until its mean insertion is within this of core_clk's at SS and FF
set clock_match_ps 30
# Clock branches are balanced at SS to within this of their target
set balance_tolerance 5
# Delay of one clock delay buffer at SS, until a branch's own is measured
set delay_step_ps 20
# Macros whose clock pins are closer than this share a mouth buffer. Their buffers are
# placed this far from the pins and the macros' bottom edge.
set macro_group_span 12
set macro_buffer_offset 1.5
set macro_pin_buffer BUFx16f_ASAP7_75t_L
# A mouth buffer is moved up the register tree only to a driver within this distance
set macro_reach 60
# The macros' clock leads the registers' by this, for the long hold time of their inputs
set macro_clock_lead 30
set repair_corners {SS FF}
set hold_margin 15
# Percent of the Liberty slew and capacitance limits kept free after global route
set slew_margin 15
set max_slvt_share 0.35

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The grade's own physical settings
if {$grade_dir ne "" && [file exists $grade_dir/settings.tcl]} {
  source $grade_dir/settings.tcl
}
