# Raw resets

# Both resets assert asynchronously and are released through reset synchronizers (or drive the
# flops directly in scan mode), so they have no clock. One period of their own domain bounds the
# reset trees instead, and hold does not apply.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] $apb_period
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
