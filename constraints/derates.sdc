# On-chip variation
# Liberty setup and hold checks are not derated, so the PHY's 5.2 ns setup stands as given.
# Its 5.2 ns launch is a cell arc and takes the late derate (5.46 ns), which is the safe side.

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
