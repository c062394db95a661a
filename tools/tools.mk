GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 3600

SYNTH_SCRIPT := tools/synth.tcl
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
SCAN_SHIFT_SCRIPT := tools/scan_shift.sh
SCAN_LOAD_SCRIPT := tools/scan_load.sh
RESET_CHECK_SCRIPT := tools/reset_xcheck.sh
BENCH_SCRIPT := tools/bench.sh
DIFFERENCE_SCRIPT := tools/eqcheck_differences.sh
SYNTH_TOOL := $(shell $(GATESYN) --version)
# build options of the patch logic of a functional ECO
PATCH_SYNTH_GOAL := -goal speed
EQUIVALENCE_TOOL := $(shell $(EQCHECK) --version)

tool_environment = TOP=$(TOP) HEADS=$(HEADS) THREADS=$(THREADS) CELL_LIB="$(CELL_LIB)" MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(TECH_LEF) RTL_FILES="$(RTL_FILES)" GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" \
	EQCHECK_WALL_S=$(EQCHECK_WALL_S)

# synthesis into $(SYNTH_DIR), log in synth.log
define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(SYNTH_DIR)
	$(tool_environment) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_GOAL="$(SYNTH_GOAL)" \
		$(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# equivalence of $(EQ_NETLIST) to the RTL in $(EQ_DIR); EQ_MODE scan for a stitched netlist
define check_equivalence
	$(tool_environment) sh $(EQUIVALENCE_SCRIPT) "$(EQ_DIR)" "$(EQ_NETLIST)" "$(EQ_STAGES)" "$(EQ_MODE)"
endef

# next-state points of $(2) that differ from $(1), in the folder $(3), listed in $(4)
define list_differences
	$(tool_environment) sh $(DIFFERENCE_SCRIPT) "$(3)" "$(1)" "$(2)" "$(4)"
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

LAYPNR ?= laypnr
LAYOUT_THREADS := 8
LAYOUT_TOOL := $(shell $(LAYPNR) --version)

layout_environment = LAYOUT_HOOKS=tools/layout_hooks.tcl BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) MACRO_LIB_DIR=$(MACRO_DIR) HEADS=$(HEADS) \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

# one layout stage, $(1), from flow/$(1).tcl; log in the stage folder
define run_layout_stage
	mkdir -p $(BUILD)/$(1)
	$(layout_environment) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# a check script, $(1), on the layout $(2); log in $(3)
define run_layout_check
	$(layout_environment) LAYOUT=$(2) UTILIZATION_REPORT=$(BUILD)/utilization.log \
		$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(3).part 2>&1 || { tail -40 $(3).part; exit 1; }
	mv $(3).part $(3)
endef

# a functional ECO script $(1) on the routed database $(2), into the build folder $(3), with the netlist
# patch $(4); log in its finish folder
define run_functional_stage
	mkdir -p $(3)/finish
	$(layout_environment) BUILD_DIR=$(3) START_DATABASE=$(2) NETLIST_PATCH=$(4) \
		$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(3)/finish/functional.log 2>&1 \
		|| { tail -30 $(3)/finish/functional.log; exit 1; }
endef
