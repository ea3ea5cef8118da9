# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, metal5 across, topmetal1 pairs every twentieth of the width, on the tap positions
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 30.24 -offset 16.41
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set topmetal_pitch [expr {[$die dx] / 20.0 / $dbu}]
set topmetal_offset [expr {$topmetal_pitch - 7.5 - ([$core xMin] - [$die xMin]) / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 5.0 -pitch $topmetal_pitch -offset $topmetal_offset

# Stacks from the rails are two vias wide. Each stack takes horizontal tracks on metal3 and
# metal5, and four-wide stacks under the strap nearest a channel mouth overflowed the v channel.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid: metal5 across the upright metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
