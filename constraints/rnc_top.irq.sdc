# Interrupt on core_clk

set irq_outside [at_mean_arrival core_clk]

set_output_delay {*}$irq_outside -max $irq_budget [get_ports irq]
set_output_delay {*}$irq_outside -min 0.0 [get_ports irq]
