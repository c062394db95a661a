source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_corners eco
set_propagated_clock [all_clocks]

# filler in every gap of the rows
filler_placement $fill_cells
global_connect
check_placement

save_stage finish
write_verilog $build_dir/finish/$design.v
