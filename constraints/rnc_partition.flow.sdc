# Constraints for synthesis and layout of the partition

set sdc_dir [file dirname [info script]]

set core_period 8.0
source [file join $sdc_dir rnc_partition.clocks.sdc]

# Scan mode stays off, since its reset bypass matters in shift alone, where that mode bounds it
set_case_analysis 0 [get_ports scan_mode]

source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir design_rules.sdc]
source [file join $sdc_dir rnc_partition.loads.sdc]
source [file join $sdc_dir rnc_partition.drivers.sdc]

source /opt/signoff/sdc.tcl
source [file join $sdc_dir rnc_partition.ports.sdc]

# The scan enable is left free and timed as an input, so that repair sees the shift paths and
# builds its tree. It only changes in shift and capture at 25 MHz, so it arrives 1 ns after the
# mean clock arrival rather than after the 3 ns port budget, which leaves its tree of 7,000 loads
# about 6 ns and keeps it from taking slack from functional paths. The sign-off modes hold it by
# case analysis.
set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

source [file join $sdc_dir rnc_partition.resets.sdc]
