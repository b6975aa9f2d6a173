name,figure,value
rnc_partition,cell_area_um2,707872
rnc_partition,core_area_um2,1.41754e+06
rnc_partition,die_area_um2,1.43796e+06
rnc_partition,hold_slack_ns,0.073257
rnc_partition,period_ns,8
rnc_partition,setup_slack_ns,0.509884
rnc_partition,synth_cells,28121
rnc_partition,wire_length_um,2.68162e+06
