# Partition clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
source $::env(LAYOUT_HOOKS)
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
read_db $results_dir/5_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks.
clock_tree_synthesis_with_skew_limit $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# Repair
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

global_connect
write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def

# Timing after the tree
estimate_parasitics -placement
report_cell_usage
report_design_area
foreach corner $repair_corners {
  puts "Timing at corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/6_cts_hold.rpt
