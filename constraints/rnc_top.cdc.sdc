# Crossings between core_clk and apb_clk

# The two clocks are unrelated. The handshake's request and acknowledge levels and the payload they
# qualify are bounded by one core period each way, well inside the two destination edges that a
# synchronized level takes, so the payload is stable before it is used. Hold has no meaning here.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
