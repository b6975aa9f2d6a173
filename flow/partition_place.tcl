# Partition placement: timing-driven global placement, repair, detailed placement

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_db $results_dir/4_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement
global_placement_with_seed $place_seed -timing_driven -density $place_density

# Scan chains
# One serpentine through all flops from the south, cut in equal halves. Each half then ends
# on the flop nearest to its scan_out pin, taken out of the serpentine.
source [file join [file dirname [info script]] scan_stitch.tcl]
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
    lappend scan_flops $inst
  }
}
set ordered [scan_serpentine $scan_flops $scan_stripe_height 0]
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set end [scan_end_near $ordered $scan_end_excluded [$block findBTerm "scan_out\[$chain\]"]]
  set ordered [lsearch -all -inline -not -exact $ordered $end]
  lappend ends $end
  puts "SCAN chain $chain ends on [$end getName]"
}
set chain_length [expr {([llength $ordered] + $scan_chain_count - 1) / $scan_chain_count}]
set chains {}
set buffer_master [[ord::get_db] findMaster $scan_buffer]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lrange $ordered [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  lappend flops [lindex $ends $chain]
  set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last [scan_link $flops $entry]
  scan_drive $block [[$block findBTerm "scan_out\[$chain\]"] getNet] $last $buffer_master "scan_out_buffer_$chain"
  lappend chains $chain $flops
  puts "SCAN chain $chain: [llength $flops] flops"
}
puts "SCAN [scan_remove_idle_ties $block $tie_pattern] idle tie cells removed"
scan_write_chains $results_dir/scan_chains.tsv $chains

# Port buffers and repair
estimate_parasitics -placement
buffer_ports
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# Detailed placement
detailed_placement
improve_placement
check_placement

global_connect
write_db $results_dir/5_place.odb
write_def $results_dir/5_place.def
write_verilog $results_dir/5_place.v

# Placed timing
estimate_parasitics -placement
report_cell_usage
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/5_place_paths.rpt
write_failing_paths $results_dir/5_place_failing.tsv 0.2

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $results_dir/5_place_congestion.rpt
estimate_parasitics -global_routing
puts "Timing on global routes"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/5_place_grt_paths.rpt
write_failing_paths $results_dir/5_place_grt_failing.tsv 0.2

# Static IR drop, fed at the TopMetal1 supply pins
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -source_type STRAPS
}
