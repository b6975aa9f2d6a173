# Output loads

set_load 0.020 [get_ports {apb_prdata[31:0] apb_pready apb_pslverr irq scan_out[8:0]}]
