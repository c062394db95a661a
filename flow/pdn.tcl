source flow/settings.tcl
source flow/common.tcl
load_stage pins

# supplies, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# core grid, pins on met5
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 -offset [expr {$strap_pitch_met4 / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 -offset $strap_offset_met5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros join the met5 straps through their vertical met4 bars
define_pdn_grid -name sram -macro -cells [list $weight_macro $table_macro] -orient {R0 MX MY R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
