# Scan chains: eight core chains on core_clk, the APB chain (bit 8) on apb_clk

set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[7:0]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[7:0]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[7:0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[7:0]}]

set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]
