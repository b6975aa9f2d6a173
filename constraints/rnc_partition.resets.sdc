# Raw reset

# core_rst_n asserts asynchronously and is released by the partition's own reset synchronizer (or
# drives the flops directly in scan mode), so it has no clock. Half a period bounds the tree inside,
# which leaves the other half to the top's wiring, and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {$core_period / 2}]
set_false_path -hold -from [get_ports core_rst_n]
