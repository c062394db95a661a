GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 3600

SYNTH_SCRIPT := tools/synth.tcl
EQCHECK_SCRIPT := tools/eqcheck.sh
SYNTH_TOOL := $(shell $(GATESYN) --version)
EQCHECK_TOOL := $(shell $(EQCHECK) --version)

tool_environment = TOP=$(TOP) HEADS=$(HEADS) THREADS=$(THREADS) CELL_LIB="$(CELL_LIB)" MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) RTL_FILES="$(RTL_FILES)" GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" \
	EQCHECK_WALL_S=$(EQCHECK_WALL_S)

# synthesis into $(SYNTH_DIR), log in synth.log
define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(SYNTH_DIR)
	$(tool_environment) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) \
		$(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# equivalence of $(EQ_NETLIST) to the RTL in $(EQ_DIR); EQ_MODE scan for a stitched netlist
define check_equivalence
	$(tool_environment) sh $(EQCHECK_SCRIPT) "$(EQ_DIR)" "$(EQ_NETLIST)" "$(EQ_STAGES)" "$(EQ_MODE)"
endef

# every tool of the flow answers with its version
define check_tools
	$(GATESYN) --version
	$(EQCHECK) --version
	laypnr --version
	poppy --version
	openroad -version
	sta -version
	signoff help > /dev/null
endef
