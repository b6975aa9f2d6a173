# Partition settings with signal routing let up to TopMetal1
source flow/rnc_partition.settings.tcl
set signal_layers {Metal2 TopMetal1}
