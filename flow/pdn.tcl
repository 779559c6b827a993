# Power grid

source flow/open.tcl
open_design $build_dir/2_4_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

grade_hook pdn_grid
source flow/pdn_grid.tcl

check_supplies

save_stage 3_pdn
