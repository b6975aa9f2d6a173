# Partition final views: extraction, netlist, DEF, GDS and timing on extracted parasitics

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
read_db $results_dir/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Layout views
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_db $results_dir/final.odb
write_layout_gds $results_dir/final.gds $platform_dir/sg13g2.lyt $gds_files $gds_allow_empty

# Parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# Timing on extracted parasitics
report_cell_usage
report_design_area
foreach corner $repair_corners {
  puts "Timing at corner $corner on extracted parasitics"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_clock_skew
report_checks -path_delay max -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -unique_paths_to_endpoint -sort_by_slack \
  -fields {capacitance slew fanout} -digits 3 > $results_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/final_electrical.rpt
