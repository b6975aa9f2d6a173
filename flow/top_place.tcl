# rnc_top placement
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
read_db $build/4_scan.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement
# Rows exist only in the spine, and the fences hold the PHY and partition interface registers, so
# the placer needs no further guide.
global_placement -timing_driven -density $place_density

# Port buffers, repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement

global_connect
write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

# Timing at placement
# The flow constraints time scan_en at the core clock, so that repair buffers it. The functional
# constraints, which sign-off judges, hold it at 0; both are reported.
file mkdir $build/reports
estimate_parasitics -placement
report_design_area
report_cell_usage
puts "timing at placement, flow constraints"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/place_setup.rpt

read_sdc $func_sdc
puts "timing at placement, functional mode"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $build/reports/place_func_setup.rpt
report_checks -path_delay max -through [get_pins $phy_instance/rx_data*] -group_path_count 32 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} > $build/reports/place_phy_rx.rpt
report_checks -path_delay max -through [get_pins $phy_instance/reg_*] -group_path_count 20 \
  -endpoint_path_count 1 > $build/reports/place_phy_reg.rpt
report_checks -path_delay max -to [get_pins $phy_instance/*] -group_path_count 40 \
  -endpoint_path_count 1 > $build/reports/place_phy_in.rpt

# Congestion in the spine and channels
# Every signal wire of the top runs there, since the partitions, the PHY and the SRAM block the
# lower metals.
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
estimate_parasitics -global_routing
puts "timing on global routes, functional mode"
report_worst_slack -max
report_tns
