# Partition power grid: Metal1 rails, TopMetal1 supply pins, Metal5 straps over the SRAMs

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_db $results_dir/2_floorplan.odb

# Supply connections
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# The TopMetal1 stripes run the full height of the die and are the partition's supply
# pins, so that the straps of the level above cross them in every orientation.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_stripe_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $supply_stripe_layer -width $supply_stripe_width \
  -pitch $supply_stripe_pitch -offset $supply_stripe_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_stripe_layer]

# SRAM grid
# The macros' supply pins stand upright on Metal4, so Metal5 straps cross them and
# carry the supply up to the TopMetal1 stripes.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $supply_stripe_layer]

pdngen

check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
