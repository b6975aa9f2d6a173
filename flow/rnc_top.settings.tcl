# Layout settings of rnc_top, by stage

# Inputs
# Make passes every input as an environment variable; the defaults serve a session started by hand.
set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "$root/build/rnc_top"}]

proc input_file {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

# The platform's technology and cell LEFs are the ones the sign-off reads the layout with
set tech_lef [input_file TOP_TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set cell_lef [input_file TOP_CELL_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
set sram_lef [input_file TOP_SRAM_LEF $kit_dir/sg13g2_sram/lef/$sram_master.lef]
set partition_lef [input_file TOP_PARTITION_LEF $root/build/rnc_partition/rnc_partition.lef]
set phy_lef [input_file TOP_PHY_LEF $root/views/abus_phy.lef]

set slow_libs [list \
  [input_file TOP_CELL_LIB $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [input_file TOP_SRAM_LIB $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  [input_file TOP_PARTITION_LIB $root/build/rnc_partition/rnc_partition_slow.lib] \
  [input_file TOP_PHY_LIB $root/views/abus_phy_slow.lib]]

set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib \
  [input_file TOP_PARTITION_FAST_LIB $root/build/rnc_partition/rnc_partition_fast.lib] \
  $root/views/abus_phy_fast.lib]

set netlist [input_file TOP_NETLIST $build/synth.v]
set sdc [input_file TOP_SDC $root/constraints/rnc_top.flow.sdc]
set func_sdc [input_file TOP_FUNC_SDC $root/constraints/rnc_top.func.sdc]

set threads 4

# Floorplan
# Partitions sit in the corners. The spine between them and the channel between north and south
# follow from the partitions' outline and the die's aspect ratio.
set aspect_ratio 1.30
set channel_width 20.0
set channel_max 40.0
set spine_min_width 500.0
set site CoreSite

set partitions {
  u_part0 {west north MY}
  u_part1 {east north R0}
  u_part2 {west south R180}
  u_part3 {east south MX}
}

# Layers run Metal1 horizontal, Metal2 vertical and so on; the cells' grid is 0.48 by 0.42.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

set phy_instance u_phy
set phy_halo 25.0
# The PHY's pin pitch, so its pins land on the tracks
set phy_x_grid 3.36
set phy_fence_min_height 30.0
set phy_fence_modules {u_phy_io u_core_rst_sync}
set sram_gap 6.0
set sram_halo 4.0
# Rows stop this far from every macro, clear of its obstructions
set row_halo 4.0

set fence_utilization 0.50
set port_fence_margin 10.0
set port_fence_min_width 40.0

set port_layer_vertical Metal4
set port_layer_horizontal Metal3

# Power grid
# TopMetal2 runs east-west over the whole die, TopMetal1 north-south in the spine only.
set rail_width 0.44
set tm2_width 8.0
set tm2_spacing 22.0
set tm2_pitch 60.0
set tm2_offset 20.0
set tm1_width 4.0
set tm1_pitch 40.0
set sram_m5_width 3.0
set sram_m5_pitch 24.0

# Scan
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_stripe_height 37.8
set scan_first_stages {*_sync.stage1* *u_sync_*.meta*}
set scan_buffer sg13g2_buf_2
set tie_pattern sg13g2_tie*

# Placement
# The kit's clock gates are used only where the RTL instantiates them.
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}
set signal_layers Metal2-Metal5
set place_density 0.60
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree and repair
# Repair sees the slow and fast corners together. The tree takes each partition's clock pin
# as a sink with the insertion delay of its timing view, so the partitions' registers line up
# with the top's.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
set setup_margin 0.0
set hold_margin 0.08
# Hold repair keeps 0.2 ns of setup slack where it can. The PHY's register pins take most of
# the cycle as setup time, so a delay cell that hold repair puts before one of them leaves
# little setup slack after extraction.
set hold_setup_margin 0.2

# Limits keep a margin for the sign-off's slow extraction, whose capacitance is 12% above this
# flow's.
set cap_margin 15
set slew_margin 10
set route_threads 8

# Routing
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}
set antenna_margin 10

# Final views
# The PHY is a black box with no layout, so its cell stays empty in the GDS.
set gds_files [list $platform/gds/sg13g2_stdcell.gds $kit_dir/sg13g2_sram/gds/$sram_master.gds \
  [input_file TOP_PARTITION_GDS $root/build/rnc_partition/final.gds]]
set gds_allow_empty {abus_phy|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
