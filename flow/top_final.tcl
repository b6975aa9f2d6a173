# rnc_top final views: extraction, netlist, DEF, GDS and timing on extracted parasitics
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
read_db $build/8_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Line pins
# Each line port lies on the PHY's own pin and meets it by abutment, which leaves the net without
# wire. The port's pin is drawn 0.2 um wider than the PHY's on both sides, and a short wire inside
# both shapes joins them, so that extraction sees a routed net. Extraction stops on a port pin that
# lies wholly inside the instance pin it touches, which is why the port is the wider one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set phy [$block findInst $phy_instance]
set line_pin_margin [expr {round(0.2 * $dbu)}]
foreach name {line_p line_n} {
  set bterm [$block findBTerm $name]
  set box [[$phy findITerm $name] getBBox]
  set bpin [lindex [$bterm getBPins] 0]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  foreach shape [$bpin getBoxes] {
    odb::dbBox_destroy $shape
  }
  odb::dbBox_create $bpin $layer [expr {[$box xMin] - $line_pin_margin}] [$box yMin] \
    [expr {[$box xMax] + $line_pin_margin}] [$box yMax]

  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set quarter [expr {[$box dy] / 4}]
  set wire [odb::dbWire_create [$bterm getNet]]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $quarter}]
  $encoder addPoint $x [expr {[$box yMax] - $quarter}]
  $encoder end
}

# Layout views
write_def $build/final.def
write_verilog $build/final.v
write_db $build/final.odb
write_layout_gds $build/final.gds $platform/sg13g2.lyt $gds_files $gds_allow_empty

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
