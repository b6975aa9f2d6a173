# Input drivers

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_clk core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {bc_valid bc_kind[1:0] bc_data[63:0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {coef_req coef_we coef_addr[10:0] coef_wdata[31:0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {cfg_adapt_en cfg_freeze[1:0] cfg_mu[14:0] cfg_leak[4:0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {bist_start scan_en scan_mode scan_in[1:0]}]
