# corners: the flow's slow and fast, and the typical one, each with its SRAM views and extraction rules
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules_typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set rev2_corners [list slow $slow_lib $rc_rules_slow typical $typical_lib $rc_rules_typical fast $fast_lib $rc_rules_fast]
set rev2_macro_libs [dict create slow $macro_libs_slow typical $macro_libs fast $macro_libs_fast]

# Revision 2 is timed in the 120 MHz grade's modes, the tighter of the two clocks that it ships at
set rev2_modes {func constraints/grade120/func.sdc shift constraints/grade120/shift.sdc}
set rev2_case_ports {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}

# Repairs within the change. Slews are repaired to 20% inside the 1.5 ns limit: at 45%, as the flow's
# placement stage repairs them, the rounds swung between -4.4 and -0.1 ns at 8.333 ns and ended at -0.94.
set rev2_slew_margin 20
set rev2_setup_margin 0.1
set rev2_rounds 4

# New registers are shared out over the nearest leaves of their clock, a few to a leaf, so that no
# leaf's slew rises by much. The release 1.2 leaves are loaded to the tree's own cluster size.
set rev2_leaf_sinks 3

# passes that move each new cell to the mean place of its neighbours before legalization
set rev2_place_passes 40

# buffer that carries a release 1.2 signal to the new cells, sized by the repairs
set rev2_split_buffer sky130_fd_sc_hd__buf_4

# distance that one buffer level of a frozen signal's repair chain counts as, when a new input chooses
# which copy of the signal to read
set rev2_copy_level_um 300
