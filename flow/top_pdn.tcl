# rnc_top power grid
source [file join [file dirname [info script]] rnc_top.settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_lef $phy_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine from the placed partitions
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
foreach {name placement} $partitions {
  set box [[$block findInst $name] getBBox]
  if {[lindex $placement 0] eq "west"} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set spine_x0 [expr {$spine_x0 / double($dbu)}]
set spine_x1 [expr {$spine_x1 / double($dbu)}]

# Top grid
# TopMetal2 straps run the whole width and are the top's supply pins. TopMetal1 straps stand only in
# the spine and carry the rails up.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins -extend_to_boundary
set tm1_count [expr {int(($spine_x1 - $spine_x0 - $tm1_width - $tm1_pitch / 2.0) / $tm1_pitch) + 1}]
set tm1_span [expr {($tm1_count - 1) * $tm1_pitch + $tm1_pitch / 2.0}]
set tm1_offset [expr {$spine_x0 + ($spine_x1 - $spine_x0 - $tm1_span) / 2.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] -starts_with POWER \
  -offset $tm1_offset -number_of_straps $tm1_count
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing $tm2_spacing -starts_with POWER -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their TopMetal1 supply pins run north-south in every orientation, so each TopMetal2 strap crosses them.
define_pdn_grid -name partitions -macro -cells rnc_partition -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# PHY
define_pdn_grid -name phy -macro -cells abus_phy -grid_over_pg_pins
add_pdn_connect -grid phy -layers {TopMetal1 TopMetal2}

# History SRAM
# Its supply pins run north-south on Metal4: Metal5 straps cross them and reach the spine's TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset [expr {$sram_m5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The spine's TopMetal1 straps stop north of the PHY's halo: a TopMetal1 obstruction over the PHY and
# its halo holds them off while the grid is built, and is removed afterwards.
set phy [$block findInst $phy_instance]
set phy_box [$phy getBBox]
set phy_keepout [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal1] \
  [expr {[$phy_box xMin] - round($phy_halo * $dbu)}] [$phy_box yMin] \
  [expr {[$phy_box xMax] + round($phy_halo * $dbu)}] [expr {[$phy_box yMax] + round($phy_halo * $dbu)}]]
pdngen
odb::dbObstruction_destroy $phy_keepout
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
