# power grid: Metal1 rails joined to TopMetal1, Metal5 stripes across the core and over each memory's Metal4 supply pins,
# TopMetal1 stripes that carry the block's supply pins; VDDARRAY! joins VDD, TopMetal2 stays free
source flow/setup.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails joined straight to TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes over the core, in a grid of their own: in the rails' grid pdngen leaves the rails near them
# unjoined (PDN-0178). Each stripe lies midway between two rails, clear of the rails' via stacks; offset 5.67
# puts the first VDD stripe at y 19.69 to 21.89 um.
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width 2.2 -spacing 1.58 -pitch 37.8 -offset 5.67
add_pdn_stripe -grid core_metal5 -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}

# memories: Metal5 stripes dense enough that each supply pin of the array and the periphery is crossed
define_pdn_grid -name memory -macro -cells $sram_cell -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -spacing 2.0 -pitch 11.34 -offset 3.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
