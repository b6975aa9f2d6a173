# Scan shift mode of the top

set sdc_dir [file dirname [info script]]

set core_period 40.0
set apb_period 40.0
source [file join $sdc_dir rnc_top.clocks.sdc]

# Shift mode: every flop takes its scan input, the clock gates are held open and the
# reset synchronizers are bypassed, so the raw resets reach the flops
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir design_rules.sdc]
source [file join $sdc_dir rnc_top.loads.sdc]
source [file join $sdc_dir rnc_top.drivers.sdc]

source /opt/signoff/sdc.tcl
set apb_budget 16.0
source [file join $sdc_dir rnc_top.apb.sdc]
set irq_budget 16.0
source [file join $sdc_dir rnc_top.irq.sdc]
set scan_budget 16.0
source [file join $sdc_dir rnc_top.scan.sdc]

source [file join $sdc_dir rnc_top.resets.sdc]
source [file join $sdc_dir rnc_top.cdc.sdc]
