# Input drivers

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_clk apb_clk core_rst_n apb_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[15:0] apb_pwdata[31:0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_mode scan_in[8:0]}]
