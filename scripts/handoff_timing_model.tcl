source scripts/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

read_db $::env(LAYOUT)
read_corner_libraries $corner
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_PARASITICS)
write_timing_model -library_name ${design}_$corner -cell_name $design $output.part
finish_view $output
