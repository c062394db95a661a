set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# design
read_rtl -top $top -parameter HEADS=$::env(HEADS) {*}$::env(RTL_FILES)

# registers stay as written and store their own value, so the register-level checks after synthesis can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the grade's SDC reads the functional mode's files, and a line that can't run is only a warning here,
# so a missing clock stops synthesis rather than leaving it to build for area
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints/func] $::env(SYNTH_SDC)
foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        error "synthesis: no clock $clock after reading $::env(SYNTH_SDC)"
    }
}

# Aim at 85% of the period, because synthesis otherwise spends every spare picosecond on area and placement
# finds none. The port budgets count from the mean clock arrival at the registers once the tree is built, so
# the tree's latency is left out at the ports; counted, it takes the tuning word outputs out of reach at
# 8.333 ns and synthesis then relaxes the whole clock.
set_layout_estimate -figures {aim 0.85 latency 0}

# an instantiated clock gate that is held open would be removed without this
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# the reset bypasses stay one multiplexer each, not merged into the logic that they drive
set bypasses [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_1"]
if {[llength $bypasses]} {
    set_dont_touch $bypasses
}
# Synthesis for the frozen design and revision 2 runs with the tool's defaults. A patch for a routed
# database takes its new logic from a build for speed (SYNTH_GOAL), since nothing around it can move.
set build_options {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set build_options $::env(SYNTH_GOAL)
}
synthesize {*}$build_options -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_memories > $out/memories.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
report_self_check -steps > $out/self_check.rpt
write_register_record $out/registers.tsv
