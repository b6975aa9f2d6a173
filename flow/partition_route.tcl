# Partition detailed routing

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $route_threads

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
read_db $results_dir/7_grt.odb
read_guides $results_dir/7_grt.guide
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $results_dir/8_route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1

# Repair on extracted parasitics
# Extraction reads long nets in the bands between the SRAM strips slower than the global
# routes did, so setup, hold and the limits are repaired again on the routed design and the
# changed nets rerouted. The repair extracts with the sign-off's slow-corner capacitance, 12%
# above the platform's rules, and keeps a larger hold margin since that capacitance also
# slows the early paths that the fast corner times with less.
repair_routed_timing_hook -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -ext_model_file $results_dir/rcx_slow.rules -cap_margin $routed_limit_margin -slew_margin $routed_limit_margin \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

set faults [wiring_faults]
puts "WIRING $faults faults"
global_connect
write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def
