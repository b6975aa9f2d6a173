# Synthesis of one level: gatesyn tools/synth.tcl LEVEL [OUT]
# LEVEL is rnc_partition or rnc_top, OUT defaults to build/LEVEL. Run from the project's root.

lassign $argv level out
if {$level ni {rnc_partition rnc_top}} {
  error "usage: gatesyn tools/synth.tcl rnc_partition|rnc_top \[out\]"
}
if {$out eq ""} {
  set out build/$level
}
file mkdir $out
set clock_gating [expr {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING)}]

# Libraries, slow corner; the standard cells come first since they set the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# The partition's own view once layout has written it, else a black box with guessed port times
set partition_lib build/rnc_partition/rnc_partition_slow.lib
if {[info exists env(PARTITION_LIB)]} {
  set partition_lib $env(PARTITION_LIB)
}
if {$level eq "rnc_top"} {
  read_liberty views/abus_phy_slow.lib
  if {[file exists $partition_lib]} {
    read_liberty $partition_lib
  } else {
    flow_warning "no $partition_lib yet: rnc_partition is timed as a black box without a view"
  }
}

# Wires from the technology
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells the platform keeps out of mapping, as in its DONT_USE_CELLS
set barred {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {$clock_gating} {
  set barred [lsearch -all -inline -not -exact $barred sg13g2_slgcp_1]
}
set_dont_use $barred

# Sources
set sources [concat [glob rtl/common/*.sv] [glob rtl/partition/*.sv]]
if {$level eq "rnc_top"} {
  set sources [concat $sources [glob rtl/top/*.sv]]
  read_rtl -blackbox rnc_partition
}
read_rtl -top $level [lsort $sources]

# Registers stay as written, with the value of the source, so the register-level checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$clock_gating} {
  set_clock_gating -cells sg13g2_slgcp_1
}
set_thread_count 4

# Constraints, with the sign-off command's SDC procedures for port budgets (at_mean_arrival)
read_sdc -read_dir /opt/signoff constraints/$level.flow.sdc

# The RTL's own clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
if {$clock_gating} {
  write_hints $out/hints
}

# Netlist, reference and reports
write_netlist $out/synth.v
write_reference $out/reference.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_check_types > $out/synth_rules.txt
report_self_check > $out/synth_self_check.txt

# The layout reads the committed constraints, from where they stand
set constraints [file normalize constraints/$level.flow.sdc]
set channel [open $out/synth.sdc w]
puts $channel "source $constraints"
close $channel
