# rnc_top global routing, repair on routed estimates, antenna diodes and fillers
source [file join [file dirname [info script]] rnc_top.settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $partition_lef
read_lef $phy_lef
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Partition diodes
# The partitions' abstracts carry no antenna figures, so every gate that a partition output
# drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach {name placement} $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      $diode setLocation {*}[[$load getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "ANTENNA $diodes diodes at partition outputs"
global_connect
detailed_placement

# Global routing
global_route -verbose -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
puts "timing on global routes before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental

# Antennas and fillers
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
filler_placement $filler_cells
check_placement
global_connect

write_db $build/7_grt.odb
write_guides $build/7_grt.guide

estimate_parasitics -global_routing
report_cell_usage
report_design_area
foreach corner {slow fast} {
  puts "timing on global routes, corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/grt_hold.rpt
