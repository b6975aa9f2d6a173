# Flat timing of rnc_top across the four partitions, one mode and corner a session

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set out_dir [input FLAT_OUT $root/build/flat_timing/${mode}_$corner]
set clocks [input FLAT_CLOCKS propagated]
if {$mode ni {func shift} || $corner ni {slow fast} || $clocks ni {propagated ideal}} {
  error "flat timing: no run for mode $mode, corner $corner, clocks $clocks"
}
file mkdir $out_dir
file delete $out_dir/summary.txt $out_dir/port_clocks.rpt
set_thread_count 4

# Liberty of the corner
# The partition is linked from its netlist, never from its timing view.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
read_liberty [input FLAT_CELL_LIB $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_liberty [input FLAT_PHY_LIB $root/views/abus_phy_$corner.lib]

# Netlists of both levels
# The partition's netlist is read last, so that its module replaces any empty one that the top's
# netlist may carry for the block, and a partition linked without cells stops the run.
set signoff_dir $root/build/signoff
read_verilog [input FLAT_TOP_NETLIST $signoff_dir/rnc_top/layout/final.v]
read_verilog [input FLAT_PARTITION_NETLIST $signoff_dir/rnc_partition/layout/final.v]
link_design rnc_top

set partitions {u_part0 u_part1 u_part2 u_part3}
set phy u_phy
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    error "flat timing: $partition has no cells"
  }
}

# Parasitics
# Both SPEF variables empty means a run on netlists without extraction, which the summary says.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
if {($top_spef eq "") != ($partition_spef eq "")} {
  error "flat timing: give the SPEF of both levels or of neither"
}
set parasitics [expr {$top_spef eq "" ? "none" : "spef"}]
if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
}

# Constraints of the mode
# Only the top's SDC is read. The partitions' own files hold their port budgets, the bound on the
# raw reset at their pin and case analysis on their mode pins, and nothing on inner pins. With
# propagated clocks the top's port delays count from the mean arrival of the flat tree.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc [input FLAT_SDC $root/constraints/rnc_top.$mode.sdc]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# A load set after the SPEF is read is timed wrongly until the SPEF is read again, and the SDC
# sets the loads on the top's ports, so the top's SPEF is read once more.
if {$parasitics eq "spef"} {
  read_spef $top_spef
}

# Partition mode pins
# The partitions' own case analysis sits on their scan_en and scan_mode ports. Flat, the top's
# case analysis must arrive there through the distribution alone, so a pin without the value
# stops the run instead of being forced.
set mode_value [dict get {func 0 shift 1} $mode]
foreach partition $partitions {
  foreach port {scan_en scan_mode} {
    with_output_to_variable constant { report_constant [get_pins $partition/$port] }
    set value [lindex $constant end]
    if {$value ne $mode_value} {
      error "flat timing: $partition/$port is $value in $mode, where the partition's constraints hold it at $mode_value"
    }
  }
}

# Annotation and constraint checks
# A driver without parasitics and without loads (a spare cell, an unused PHY output) is harmless,
# so only loaded ones count. The listed drivers must add up to the counts above them, or the
# report was not read.
set unannotated {}
if {$parasitics eq "spef"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counted 0
  foreach {-> count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr counted $count
  }
  set listed 0
  foreach line [split $annotation \n] {
    if {![string match " *" $line]} continue
    incr listed
    set driver [get_pins -quiet [string trim $line]]
    if {$driver eq ""} {
      set driver [get_ports -quiet [string trim $line]]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated [string trim $line]
    }
  }
  if {$listed != $counted} {
    error "flat timing: the annotation report lists $listed drivers and counts $counted"
  }
  set report [open $out_dir/annotation.rpt w]
  puts $report $annotation
  puts $report "loaded drivers without parasitics: [llength $unannotated]"
  foreach driver $unannotated {
    puts $report "  $driver"
  }
  close $report
}
with_output_to_variable setup_check { check_setup -verbose }
set report [open $out_dir/check_setup.rpt w]
puts $report $setup_check
close $report

# Slack of a set of paths
# Returns the worst slack and the sum of the negative slacks, one path per endpoint, or - and -
# where no path exists.
proc slack_figures {delay args} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $worst]} {
    return {- -}
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0.0 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set wns [tcl::mathfunc::min {*}[lmap path $worst { get_property $path slack }]]
  return [list [format %.3f $wns] [format %.3f $total]]
}

set summary_lines {}
lappend summary_lines "run $mode $corner parasitics $parasitics clocks $clocks"
if {$parasitics eq "spef"} {
  lappend summary_lines "annotation $mode $corner unannotated [llength $unannotated]"
}

# Path groups
# A group name goes in as a one-element list, since the timer splits a name with a space and
# takes an unknown name as every group.
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  lassign [slack_figures max -path_group [list $group]] setup_wns setup_tns
  lassign [slack_figures min -path_group [list $group]] hold_wns hold_tns
  lappend summary_lines [format "group %s %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s" \
    $mode $corner [string map {" " _} $group] $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $out_dir/hold_paths.rpt

# Paths across each partition's edge
# Every partition pin but the clock; paths that start or end inside are reported beside them.
foreach partition $partitions {
  set boundary [get_pins $partition/* -filter "name != core_clk"]
  lassign [slack_figures max -through $boundary] setup_wns setup_tns
  lassign [slack_figures min -through $boundary] hold_wns hold_tns
  lappend summary_lines [format "partition %s %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s" \
    $mode $corner $partition $setup_wns $setup_tns $hold_wns $hold_tns]
  set inside [get_cells $partition/*]
  set file $out_dir/$partition.rpt
  report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $file
  report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 >> $file
  report_checks -path_delay min_max -to $inside -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 >> $file
  report_checks -path_delay min_max -from $inside -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 3 >> $file
}

# PHY interface
# Each data pin gets its own setup and hold slack. The PHY's outputs start inside the macro, at
# its clock pin, so their paths are found through the pin. An output that drives nothing (the
# low sample bits) is listed as unused; any other pin without a path counts as untimed.
set phy_pins [get_pins [lmap pattern {rx_data* tx_data* reg_* rst_n} { string cat $phy/ $pattern }]]
set report [open $out_dir/phy_pins.rpt w]
puts $report [format "%-24s %-6s %9s %9s" pin dir setup hold]
set phy_setup {}
set phy_hold {}
set untimed 0
foreach pin $phy_pins {
  set direction [get_property $pin direction]
  set select [expr {$direction eq "input" ? "-to" : "-through"}]
  set setup [find_timing_paths -path_delay max -group_path_count 1 $select $pin]
  set hold [find_timing_paths -path_delay min -group_path_count 1 $select $pin]
  set setup_slack -
  set hold_slack -
  if {[llength $setup]} {
    set setup_slack [format %.3f [get_property [lindex $setup 0] slack]]
  }
  if {[llength $hold]} {
    set hold_slack [format %.3f [get_property [lindex $hold 0] slack]]
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {$direction eq "output" && ![llength $loads]} {
    set direction unused
  } elseif {$setup_slack eq "-" || $hold_slack eq "-"} {
    incr untimed
  }
  if {$setup_slack ne "-"} {
    lappend phy_setup $setup_slack
  }
  if {$hold_slack ne "-"} {
    lappend phy_hold $hold_slack
  }
  puts $report [format "%-24s %-6s %9s %9s" [get_full_name $pin] $direction $setup_slack $hold_slack]
}
close $report

set phy_inputs [get_pins $phy_pins -filter "direction == input"]
set phy_outputs [get_pins $phy_pins -filter "direction == output"]
report_checks -path_delay max -through $phy_outputs -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $out_dir/phy_paths.rpt
report_checks -path_delay max -to $phy_inputs -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $out_dir/phy_paths.rpt
report_checks -path_delay min -through $phy_outputs -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $out_dir/phy_paths.rpt
report_checks -path_delay min -to $phy_inputs -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $out_dir/phy_paths.rpt

set phy_figures {}
foreach slacks [list $phy_setup $phy_hold] {
  if {[llength $slacks]} {
    set negative [lmap slack $slacks { expr {min($slack, 0.0)} }]
    lappend phy_figures [format %.3f [tcl::mathfunc::min {*}$slacks]] [format %.3f [tcl::mathop::+ {*}$negative]]
  } else {
    lappend phy_figures - -
  }
}
lassign $phy_figures setup_wns setup_tns hold_wns hold_tns
lappend summary_lines [format "phy %s %s pins %d untimed %d setup_wns %s setup_tns %s hold_wns %s hold_tns %s" \
  $mode $corner [llength $phy_pins] $untimed $setup_wns $setup_tns $hold_wns $hold_tns]

# Clock arrivals at the port registers
if {$mode eq "func"} {
  source [file join [file dirname [info script]] port_clocks_report.tcl]
}

# Summary
# The end line is written last, so a session that stops early leaves a summary that fails.
lappend summary_lines "end $mode $corner"
set summary [open $out_dir/summary.txt w]
puts $summary [join $summary_lines \n]
close $summary
puts [join $summary_lines \n]
