# Partition views for the level above: LEF abstract, or the timing model of one corner

source [file join [file dirname [info script]] rnc_partition.settings.tcl]
set_thread_count $thread_count

set view $::env(ABSTRACT_VIEW)
set abstract_source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
if {$view ni [concat lef $corners func shift]} {
  error "ABSTRACT_VIEW must be lef, one of $corners, func or shift, not $view"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# LEF abstract
# Signals use Metal1 to Metal5 everywhere inside, so those layers are closed whole
# and only the pins and the TopMetal1 supply stripes stay open to the level above.
if {$view eq "lef"} {
  read_db $results_dir/$abstract_source.odb
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
  exit
}

# Mode constraints as the timer holds them, at the slow corner
if {$view in {func shift}} {
  foreach lib [dict get $liberty slow] {
    read_liberty $lib
  }
  read_db $results_dir/final.odb
  set ::clock_tree_built 1
  read_sdc [file dirname $sdc_file]/$design.$view.sdc
  write_sdc $results_dir/$design.$view.sdc
  exit
}

# Timing model
# One corner per session, since with several loaded every view takes the slow
# clock-to-output. The parasitics of the final database are that corner's extraction.
# The views' constraints set no driving cells, which the model would otherwise count
# into every arc that starts at an input.
foreach lib [dict get $liberty $view] {
  read_liberty $lib
}
read_db $results_dir/$abstract_source.odb
set ::clock_tree_built [expr {$abstract_source ne "5_place"}]
read_sdc $views_sdc_file
source $platform_dir/setRC.tcl
if {$abstract_source eq "final"} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $results_dir/${design}_$view.lib
