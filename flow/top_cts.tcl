# rnc_top clock trees, then setup and hold repair at the slow and fast corners
source [file join [file dirname [info script]] rnc_top.settings.tcl]
source $::env(LAYOUT_HOOKS)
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
read_db $build/5_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks.
clock_tree_synthesis_with_skew_limit $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# Repair
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
optimize_mirroring
check_placement

global_connect
write_db $build/6_cts.odb
write_def $build/6_cts.def

# Timing after the trees
file mkdir $build/reports
estimate_parasitics -placement
report_cell_usage
report_design_area
foreach corner {slow fast} {
  puts "timing after the trees, corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/cts_hold.rpt
