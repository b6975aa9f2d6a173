# Constraints for synthesis and layout of the top

set sdc_dir [file dirname [info script]]

set core_period 8.0
set apb_period 20.0
source [file join $sdc_dir rnc_top.clocks.sdc]

# Scan mode stays off, since its reset bypass matters in shift alone, where that mode bounds it
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir design_rules.sdc]
source [file join $sdc_dir rnc_top.loads.sdc]
source [file join $sdc_dir rnc_top.drivers.sdc]

source /opt/signoff/sdc.tcl
set apb_budget 9.0
source [file join $sdc_dir rnc_top.apb.sdc]
set irq_budget 4.0
source [file join $sdc_dir rnc_top.irq.sdc]
set scan_budget 4.0
source [file join $sdc_dir rnc_top.scan.sdc]

# Layout repairs the scan inputs' hold with 0.1 ns more than the mode constraints ask. Flat
# timing of the engine counts their arrival from the mean clock arrival over every register,
# the partitions' own included, and in r21 found 5 ps of hold missing at the fast corner on
# scan_in[3] where the top alone, timed with the partitions' views, had none.
set_input_delay {*}$core_outside -min -0.1 [get_ports {scan_in[7:0]}]
set_input_delay {*}$apb_outside -min -0.1 [get_ports {scan_in[8]}]

# The scan enable is left free and timed as an input, so that repair sees the shift paths and
# builds its tree. It only changes in shift and capture at 25 MHz, and its 1 ns arrival leaves
# the top's tree and each partition's own tree the rest of the 8 ns cycle. The sign-off modes
# hold it by case analysis.
set test_outside [at_mean_arrival core_clk]
set_input_delay {*}$test_outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0.0 [get_ports scan_en]

source [file join $sdc_dir rnc_top.resets.sdc]
source [file join $sdc_dir rnc_top.cdc.sdc]
