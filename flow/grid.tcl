# power grid: Metal1 rails joined to TopMetal1, Metal5 stripes over each memory's Metal4 supply pins, TopMetal1
# stripes that carry the block's supply pins; VDDARRAY! joins VDD, TopMetal2 stays free
source flow/setup.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails joined straight to TopMetal1. Metal5 over the cells is left to signals, because stripes there joined
# only TopMetal1 and took no current from the rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 stripes dense enough that each supply pin of the array and the periphery is crossed
define_pdn_grid -name memory -macro -cells $sram_cell -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -spacing 2.0 -pitch 11.34 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
