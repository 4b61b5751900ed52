source flow/common.tcl

read_db $level_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid of the level
source flow/$level/pdn.tcl
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint pdn
