# design
set design tracking_engine
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set netlist $build_dir/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
# the A0 layout is closed at the 120 MHz grade's period and signed off at both grades' periods
set sdc_file constraints/grade120/func.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set threads 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set weight_macro sky130_sram_2kbyte_1rw1r_32x512_8
set table_macro sky130_sram_1kbyte_1rw1r_32x256_8
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The kit's SRAM views are typical only, and their 0.04 ns input slew limit stops repair at the slow
# corner. The flow reads run-time copies without that limit, scaled to the slow and fast corners.
set macro_lib_dir build/$design/lib
if {[info exists ::env(MACRO_LIB_DIR)]} {
  set macro_lib_dir $::env(MACRO_LIB_DIR)
}
set macro_libs [list $macro_lib_dir/${weight_macro}_TT_1p8V_25C.lib $macro_lib_dir/${table_macro}_TT_1p8V_25C.lib]
set macro_libs_slow [list $macro_lib_dir/${weight_macro}_ss_100C_1v60.lib $macro_lib_dir/${table_macro}_ss_100C_1v60.lib]
set macro_libs_fast [list $macro_lib_dir/${weight_macro}_ff_n40C_1v95.lib $macro_lib_dir/${table_macro}_ff_n40C_1v95.lib]

# the run-time LEF copies give the SRAM inputs an antenna gate area, so antenna repair sees those nets
set macro_lefs [list $macro_lib_dir/$weight_macro.lef $macro_lib_dir/$table_macro.lef]
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set diode_cell sky130_fd_sc_hd__diode_2
set tie_separation 5.0
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}

# floorplan
set target_utilization 0.55
set aspect_ratio 2.0
set core_margin 10.12
set row_height 2.72
set site_width 0.46

# macros
set macro_halo 5.0
set bank_gap 60.0
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set head_pattern {^[a-z_]*heads?\\?[[_]([0-9]+)}
set table_roles {
  pinverse_0 {^pinv[^.]*0}
  pinverse_1 {^pinv[^.]*1}
  snapshot_0 {^snapshot[^.]*0}
  snapshot_1 {^snapshot[^.]*1}
}
set passthrough_west {^passthrough\.west_stage}
set passthrough_east {^passthrough\.east_stage}
set reset_bypass_pattern {bypass\.bypass$}
set reset_ports {rst_n presetn}
set port_buffer_cell sky130_fd_sc_hd__buf_4
set clock_ports {clk pclk}
# held by case analysis in the flow's constraints, so the port buffering leaves it out
set unbuffered_inputs {test_mode}
set end_strip_min 30.0

# pins
set pin_layers_vertical {met2 met4}
set pin_layer_horizontal met3
set pin_pitch 1.84
set pin_tracks {met2 {0.23 0.46} met3 {0.34 0.68} met4 {0.46 0.92}}

# power grid
set rail_width 0.48
set strap_width_met4 1.6
set strap_pitch_met4 54.28
set strap_width_met5 1.6
set strap_pitch_met5 27.2
set strap_offset_met5 13.6

# scan
set scan_chains_clk 16
set scan_chain_pclk 16
set scan_exclude {*sync_stage1*}
set scan_map {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfxbp_1 sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfbbp_1 sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# placement
set place_density 0.60
set max_region_density 0.62
set routing_layers_signal met1-met4
set routing_layers_clock met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# clock tree, derived in the floorplan document
set cts_load_ratio 0.70
set cts_max_skew 0.20
set cts_max_sink_slew 0.25

# repairs behind the tree
set slew_margin 45
set cap_margin 20
set setup_margin 0.05
set hold_margin 0.15
set hold_buffer_pattern {^hold[0-9]+$}
set hold_buffer_limit 2.0

# routing
set antenna_margin 30
set route_rounds 16
# extraction rules of the kit, maximum for the slow corner and minimum for the fast
set rc_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# repair on the routed wires
set eco_hold_margin 0.05
# Drivers on the paths that set the block's margin are sized on the routed wires, where their loads
# are known, up to half a nanosecond of slack.
set eco_setup_margin 0.50
set eco_slew_margin 10

# finish
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
