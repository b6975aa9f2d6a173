# Port budgets of the partition

# Every port is registered next to its pin, on both sides of the boundary. Of the cycle the
# outside may take 3.0 ns from the mean clock arrival to the pin, which leaves the inside 4.76 ns
# of the functional 8 ns after uncertainty, where either side needs about 1 ns. The minimum of 0
# keeps hold repair inside the partition. Shift keeps the same figures.
set outside [at_mean_arrival core_clk]
set port_budget 3.0

# Broadcast
set_input_delay {*}$outside -max $port_budget [get_ports {bc_valid bc_kind[1:0] bc_data[63:0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_valid bc_kind[1:0] bc_data[63:0]}]
set_output_delay {*}$outside -max $port_budget [get_ports bc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bc_ready]

# Coefficient port
set_input_delay {*}$outside -max $port_budget [get_ports {coef_req coef_we coef_addr[10:0] coef_wdata[31:0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {coef_req coef_we coef_addr[10:0] coef_wdata[31:0]}]
set_output_delay {*}$outside -max $port_budget [get_ports {coef_ack coef_rdata[31:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_ack coef_rdata[31:0]}]

# Speaker sums
set_output_delay {*}$outside -max $port_budget [get_ports {spk_valid spk_data0[31:0] spk_data1[31:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {spk_valid spk_data0[31:0] spk_data1[31:0]}]

# Configuration and status
set_input_delay {*}$outside -max $port_budget [get_ports {cfg_adapt_en cfg_freeze[1:0] cfg_mu[14:0] cfg_leak[4:0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_adapt_en cfg_freeze[1:0] cfg_mu[14:0] cfg_leak[4:0]}]
set_output_delay {*}$outside -max $port_budget [get_ports sts_busy]
set_output_delay {*}$outside -min 0.0 [get_ports sts_busy]

# BIST
set_input_delay {*}$outside -max $port_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max $port_budget [get_ports {bist_busy bist_fail[3:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_busy bist_fail[3:0]}]

# Scan chains
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[1:0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1:0]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[1:0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1:0]}]
