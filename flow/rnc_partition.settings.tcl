# rnc_partition layout settings, shared by every stage

set design rnc_partition
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$design"}]
set netlist [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "$results_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(PART_SDC)] ? $::env(PART_SDC) : "constraints/$design.flow.sdc"}]
set views_sdc_file [expr {[info exists ::env(PART_VIEWS_SDC)] ? $::env(PART_VIEWS_SDC) : "constraints/$design.views.sdc"}]
set thread_count 4
set route_threads 8

# Kit and platform
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's technology and cell LEFs are the ones the sign-off reads the layout with
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend cell_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

set corners {slow typ fast}
set liberty [dict create \
  slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  typ  [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
  fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  dict lappend liberty slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  dict lappend liberty typ  $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  dict lappend liberty fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# The sg13g2_slgcp_1 ban keeps the tools from adding clock gates; the RTL's own stay.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# Floorplan: SRAM strips
# Each macro is found by its master and by the wrapper instance that holds it, listed
# from the north. Orientation is given in the partition's own frame: R0 leaves the pin
# edge at the bottom, MX turns it up.
set sram_area_pattern {RM_IHPSG13_1P_*}
set sram_stack {
  g_fxh[1].u_fxh RM_IHPSG13_1P_512x64_c2_bm_bist R0
  u_spath        RM_IHPSG13_1P_256x64_c2_bm_bist MX
  u_taps         RM_IHPSG13_1P_512x64_c2_bm_bist R0
  g_fxh[0].u_fxh RM_IHPSG13_1P_512x64_c2_bm_bist MX
}
set sram_side_halo 5.0
set sram_pin_channel 10.0
set sram_back_gap 2.0
set sram_register_depth 40.0

# Floorplan: outline
# The width is the strips plus the port column. The height follows from the standard-cell
# area at the utilization target, counted over the core less the SRAM outlines. The cell
# area is that of the frozen RTL synthesized at LANES = 4. The port column is as wide as keeps
# the spine of the 1.3:1 die at 500 um or more under the 7 mm2 cap.
set site CoreSite
set site_width 0.48
set row_height 3.78
set die_margin_x 4.8
set die_margin_y 3.78
set port_column_width 452.0
set utilization_target 0.62
set cell_area_um2 541490.0

# Floorplan: tracks
# Cell pins sit on a 0.48 um by 0.42 um grid, so Metal1 to Metal5 take that grid
# in both directions rather than the layers' own pitches.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Floorplan: pins
# Every port is on the west edge within the lower 400 um, the part that faces the
# engine's centre line in all four orientations.
set pin_window {12.0 388.0}
set pin_layer Metal3
set pin_size {0.72 0.2}
set pin_pitch_tracks 3
set pin_group_gap_tracks 6
set pin_groups {
  {core_rst_n scan_mode scan_en scan_in* scan_out*}
  {bist_start bist_busy bist_fail*}
  {cfg_adapt_en cfg_freeze* cfg_mu* cfg_leak* sts_busy}
  {bc_valid bc_kind* bc_ready bc_data*}
  {core_clk}
  {coef_req coef_we coef_ack coef_addr* coef_wdata* coef_rdata*}
  {spk_valid spk_data0* spk_data1*}
}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set supply_stripe_layer TopMetal1
set supply_stripe_width 2.2
set supply_stripe_pitch 75.6
set supply_stripe_offset 20.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 14.0
set sram_strap_offset 3.0

# Scan
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chain_count 2
set scan_stripe_height 37.8
set scan_end_excluded {*_sync.* *u_sync_*}
set scan_buffer sg13g2_buf_2
set tie_pattern sg13g2_tie*

# Placement and routing layers
# Signals stay below TopMetal1, which carries the supply alone. Metal2 and Metal3 lose
# much of their capacity in global routing so that detailed routing finds them less
# crowded. The seed is the best of three draws on the present netlist.
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set place_density 0.70
set place_seed 2
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set setup_margin 0.0

# Clock tree and repair
# Repair sees the slow and the fast corner together. Hold into the SRAMs needs a margin at
# the fast corner, where their hold times are longest against the tree's arrival.
set repair_corners {slow fast}
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.08

# Limits keep a margin for the sign-off's slow extraction, whose capacitance is 12% above this
# flow's.
set cap_margin 15
set slew_margin 10

# Routing
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}
set antenna_margin 10
set routed_setup_margin 0.3
set routed_hold_margin 0.08
set routed_limit_margin 5

# Final views
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $kit_dir/sg13g2_sram/gds/$master.gds
}
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
