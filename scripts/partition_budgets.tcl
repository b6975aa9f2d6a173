# Port budgets of the partition, as the timer holds them

source [file join [file dirname [file dirname [file normalize [info script]]]] flow rnc_partition.settings.tcl]
set_thread_count $thread_count

# The budgets are read from the constraints of the timing views, at the slow corner and with the
# routed clock tree, as the views were written. Each delay then counts from the register clock pin
# that the tree's mean arrival picks.
foreach lib [dict get $liberty slow] {
  read_liberty $lib
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $views_sdc_file
write_sdc $::env(BUDGET_SDC)
