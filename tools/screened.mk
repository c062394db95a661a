# the screened grade's ECO script $(1) on the A0 database $(2), into the build folder $(3); log in its finish folder
define run_screened_stage
	mkdir -p $(3)/finish
	$(layout_environment) BUILD_DIR=$(3) MACRO_LIB_DIR=$(3)/lib START_DATABASE=$(2) \
		$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(3)/finish/screened.log 2>&1 \
		|| { tail -30 $(3)/finish/screened.log; exit 1; }
endef

# netlist $(2) against the netlist $(1), register by register, in the folder $(3)
define check_netlist_equivalence
	$(tool_environment) sh tools/eqcheck_netlists.sh "$(3)" "$(1)" "$(2)"
endef
