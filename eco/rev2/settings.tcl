# Revision 2 is timed in the 120 MHz grade's modes, the tighter of the two clocks that it ships at
set rev2_modes {func constraints/grade120/func.sdc shift constraints/grade120/shift.sdc}
set rev2_case_ports {func {scan_en 0 test_mode 0} shift {scan_en 1 test_mode 1}}

# Repairs within the change. Slews of the new logic are repaired as far inside the 1.5 ns limit as the
# flow's own placement stage repairs them (0.83 ns), so that the screened grade's 0.9 ns target leaves
# the new logic alone: at 20% the screened ECO on revision 2 needed 444 cells more than on release 1.2.
set rev2_slew_margin 45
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
