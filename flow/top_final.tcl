# rnc_top final views: extraction, netlist, DEF, GDS and timing on extracted parasitics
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
read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Layout views
write_def $build/final.def
write_verilog $build/final.v
write_db $build/final.odb
write_gds -tech $platform/sg13g2.lyt -cells $gds_files -allow_empty $gds_allow_empty $build/final.gds

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Timing on extracted parasitics, in the functional mode
read_sdc $func_sdc
report_cell_usage
report_design_area
foreach corner {slow fast} {
  puts "timing on extracted parasitics, functional mode, corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/final_hold.rpt
report_checks -path_delay min_max -through [get_pins $phy_instance/*] -group_path_count 40 \
  -endpoint_path_count 1 > $build/reports/final_phy.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
