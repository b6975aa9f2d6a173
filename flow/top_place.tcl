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

# Scan chains
# Core chain i starts with a segment of the top's flops nearest partition i/2 and goes on
# through that partition's chain i%2. Each segment runs from the far end of its quadrant
# towards the partition's pins. The APB domain has its own chain.
source [file join [file dirname [info script]] scan_stitch.tcl]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set scan_masters [dict values $scan_flops]
proc domain_flops {clock masters} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [domain_flops core_clk $scan_masters]
set apb_flops [domain_flops apb_clk $scan_masters]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flop_count
  }
}
if {$flop_count != [llength $core_flops] + [llength $apb_flops]} {
  error "$flop_count scan flops, of which [llength $core_flops] on core_clk and [llength $apb_flops] on apb_clk"
}

set groups {}
foreach flop $core_flops {
  lassign [$flop getLocation] x y
  set nearest ""
  foreach partition [dict keys $partitions] {
    set box [[$block findInst $partition] getBBox]
    set distance [expr {hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $partition
      set nearest_distance $distance
    }
  }
  dict lappend groups $nearest $flop
}

set chains {}
set chain 0
foreach partition [dict keys $partitions] {
  set from_north [expr {[lindex [dict get $partitions $partition] 1] eq "north"}]
  set ordered [scan_serpentine [dict get $groups $partition] $scan_stripe_height $from_north]
  set length [expr {([llength $ordered] + 1) / 2}]
  foreach part_chain {0 1} {
    set flops [lrange $ordered [expr {$part_chain * $length}] [expr {($part_chain + 1) * $length - 1}]]
    set flops [scan_safe_end $flops $scan_first_stages]
    set last [scan_link $flops [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set instance [$block findInst $partition]
    set part_in [$instance findITerm "scan_in\[$part_chain\]"]
    $part_in disconnect
    $part_in connect $last
    set part_out [[$instance findITerm "scan_out\[$part_chain\]"] getNet]
    scan_drive $block [[$block findBTerm "scan_out\[$chain\]"] getNet] $part_out $buffer_master "scan_out_buffer_$chain"
    lappend chains $chain $flops
    puts "SCAN chain $chain: [llength $flops] top flops, then $partition chain $part_chain"
    incr chain
  }
}

set ordered [scan_safe_end [scan_serpentine $apb_flops $scan_stripe_height 1] $scan_first_stages]
set last [scan_link $ordered [[$block findBTerm "scan_in\[$chain\]"] getNet]]
scan_drive $block [[$block findBTerm "scan_out\[$chain\]"] getNet] $last $buffer_master "scan_out_buffer_$chain"
lappend chains $chain $ordered
puts "SCAN chain $chain: [llength $ordered] APB flops"
puts "SCAN [scan_remove_idle_ties $block $tie_pattern] idle tie cells removed"
scan_write_chains $build/scan_chains.tsv $chains

# Port buffers, repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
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
