# rnc_top detailed routing
source [file join [file dirname [info script]] rnc_top.settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $route_threads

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
read_db $build/7_grt.odb
read_guides $build/7_grt.guide
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

set faults [wiring_faults]
puts "wiring: $faults faults"
global_connect
write_db $build/8_route.odb
write_def $build/8_route.def
