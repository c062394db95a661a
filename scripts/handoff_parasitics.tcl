source scripts/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

read_db $::env(LAYOUT)
read_corner_libraries $corner
extract_parasitics -ext_model_file [corner_rules $corner]
write_spef $output.part
finish_view $output
