# APB bus on apb_clk

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[15:0] apb_pwdata[31:0]}]
set apb_outputs [get_ports {apb_prdata[31:0] apb_pready apb_pslverr}]

set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
