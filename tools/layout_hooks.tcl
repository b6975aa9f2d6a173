# Layout tool's own commands and options, under plain names for the flow scripts

# Global placement with a seed
proc global_placement_with_seed {seed args} {
  global_placement {*}$args -random_seed $seed
}

# Clock trees with a skew limit
proc clock_tree_synthesis_with_skew_limit {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Failing paths as a table
proc write_failing_paths {file slack_max} {
  report_failing_paths -format tsv -slack_max $slack_max -file $file
}

# Repair on extracted parasitics
# Takes -setup_margin, -hold_margin, -ext_model_file, -cap_margin, -slew_margin,
# -bottom_routing_layer and -top_routing_layer, each exactly once.
proc repair_routed_timing_hook {args} {
  set names [list -setup_margin -hold_margin -ext_model_file -cap_margin -slew_margin \
    -bottom_routing_layer -top_routing_layer]
  if {[llength $args] % 2 != 0 || [lsort [dict keys $args]] ne [lsort $names]
      || [llength $args] != 2 * [llength $names]} {
    error "repair_routed_timing_hook needs exactly these options: $names"
  }
  repair_routed_timing -setup_margin [dict get $args -setup_margin] \
    -hold_margin [dict get $args -hold_margin] \
    -extract_args [list -ext_model_file [dict get $args -ext_model_file]] \
    -design_args [list -cap_margin [dict get $args -cap_margin] -slew_margin [dict get $args -slew_margin]] \
    -route_args [list -bottom_routing_layer [dict get $args -bottom_routing_layer] \
      -top_routing_layer [dict get $args -top_routing_layer]]
}

# Check of the routed wiring
proc wiring_faults {} {
  return [check_wiring]
}

# GDS with the cells' layouts merged in
proc write_layout_gds {file layer_tech cell_gds allow_empty} {
  write_gds -tech $layer_tech -cells $cell_gds -allow_empty $allow_empty $file
}
