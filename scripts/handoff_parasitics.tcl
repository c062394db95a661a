source scripts/handoff_common.tcl
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

# The SPEF is extracted as sign-off extracts it: from the DEF, by OpenROAD's extractor, with resistance on
# the cuts, which the technology LEF leaves at zero. The router's own extractor read the worst setup path of
# release 1.1 0.15 ns slower at ss_100C_1v60, so models and chip timing from it disagreed with sign-off.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# cut resistance, ohms
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file [corner_rules $corner]
write_spef $output.part
finish_view $output
