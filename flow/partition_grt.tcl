# Partition global routing, repair on routed estimates, antenna diodes and fillers

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Input diodes
# The level above sees no antenna figures in the partition's abstract, so each input's first
# gate gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  set diode [odb::dbInst_create $block $diode_master "input_diode_$diodes"]
  $diode setLocation {*}[$load getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "ANTENNA $diodes input diodes"
global_connect
detailed_placement

# Global routing
global_route -verbose -congestion_report_file $results_dir/7_grt_congestion.rpt
estimate_parasitics -global_routing
puts "Timing on global routes before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental

# Antennas and fillers
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
filler_placement $filler_cells
check_placement
global_connect

write_db $results_dir/7_grt.odb
write_guides $results_dir/7_grt.guide

estimate_parasitics -global_routing
report_cell_usage
report_design_area
foreach corner $repair_corners {
  puts "Timing at corner $corner on global routes"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/7_grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/7_grt_hold.rpt
