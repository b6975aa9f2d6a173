# Top settings with signal routing let up to TopMetal1, and a test block in place of the partition
source flow/rnc_top.settings.tcl
set signal_layers Metal2-TopMetal1
set partition_lef tests/cases/check_floorplan_top_block.lef
