# Output loads

set_load 0.020 [get_ports {bc_ready coef_ack coef_rdata[31:0] spk_valid spk_data0[31:0] spk_data1[31:0] sts_busy bist_busy bist_fail[3:0] scan_out[1:0]}]
