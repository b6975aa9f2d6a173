# Scan shift mode of the partition

set sdc_dir [file dirname [info script]]

set core_period 40.0
source [file join $sdc_dir rnc_partition.clocks.sdc]

# Shift mode: every flop takes its scan input, the clock gates are held open and the
# reset synchronizer is bypassed, so the raw reset reaches the flops
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir design_rules.sdc]
source [file join $sdc_dir rnc_partition.loads.sdc]
source [file join $sdc_dir rnc_partition.drivers.sdc]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir rnc_partition.ports.sdc]
source [file join $sdc_dir rnc_partition.resets.sdc]
