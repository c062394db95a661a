# corners of the screened grade: the flow's slow and fast, and the typical one of its targets
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules_typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set screened_corners [list slow $slow_lib $rc_rules_slow typical $typical_lib $rc_rules_typical fast $fast_lib $rc_rules_fast]
# the SRAM views of each corner, the typical one as the kit gives it
set screened_macro_libs [dict create slow $macro_libs_slow typical $macro_libs fast $macro_libs_fast]

# modes and their constraints
set screened_modes {func constraints/screened/func.sdc shift constraints/screened/shift.sdc}
set screened_case_ports {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}

# repairs
# Sign-off read 0.94 ns on two pins that the layout timer had inside 0.83 ns with a margin of 8%,
# so slews are repaired to 15% inside the limit (0.765 ns), which leaves room for that difference. At
# 20% the ECO on revision 2 added 3.03% of the synthesized cells, over the 3% that the grade allows.
set screened_slew_margin 15
set screened_setup_margin 0.1
set screened_rounds 4
