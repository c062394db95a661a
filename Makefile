TOP := tracking_engine
HEADS ?= 6
THREADS ?= 4

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

BUILD := build/$(TOP)
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_DIR := $(BUILD)/lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro)_TT_1p8V_25C.lib)
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95
MACRO_CORNER_LIBS := $(foreach macro,$(MACROS),$(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(MACRO_DIR)/$(macro)_$(corner).lib))

RTL_FILES := $(shell python3 scripts/design_files.py files)

include tools/tools.mk

.PHONY: all tools-check synth equivalence check-macro-inputs macro-views floorplan place cts route eco finish gds utilization check-floorplan hold-buffers early FORCE
all: synth equivalence check-macro-inputs place check-floorplan

tools-check:
	$(check_tools)

# macro views for the flow and for sign-off
MACRO_LEFS := $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lef)

macro-views: $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(MACRO_LEFS)

$(MACRO_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef scripts/sram_lef.sh
	sh scripts/sram_lef.sh $< $@

# one run writes the typical copy and the copies scaled from it by the standard cells' corner ratios
CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
RATIO_LIBS := $(foreach corner,tt_025C_1v80 $(SLOW_CORNER) $(FAST_CORNER),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)

$(MACRO_DIR)/%_TT_1p8V_25C.lib $(MACRO_DIR)/%_$(SLOW_CORNER).lib $(MACRO_DIR)/%_$(FAST_CORNER).lib: \
		$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib scripts/sram_liberty.sh scripts/sram_corners.py $(RATIO_LIBS)
	sh scripts/sram_liberty.sh $< $(MACRO_DIR)/$*_TT_1p8V_25C.lib $(CELL_LIB_DIR) $(SLOW_CORNER) $(FAST_CORNER)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/grade120/func.sdc
SDC_FILES := $(wildcard constraints/func/*.sdc) $(wildcard constraints/grade120/*.sdc) /opt/signoff/sdc.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_GOAL ?=

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(MACRO_LIBS) FORCE
	@python3 scripts/stage_inputs.py $@ design.json $(RTL_FILES) $(SDC_FILES) $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEF) \
		$(SYNTH_SCRIPT) tools/tools.mk -- HEADS=$(HEADS) "$(SYNTH_TOOL)" "$(SYNTH_GOAL)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

# equivalence of the synthesized netlist to the RTL
EQ_DIR := build/equivalence
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_MODE ?= func

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	@python3 scripts/stage_inputs.py $@ design.json $(RTL_FILES) $(CELL_LIB) $(MACRO_LIBS) $(EQ_NETLIST) \
		$(EQUIVALENCE_SCRIPT) scripts/remove_output.py tools/tools.mk -- HEADS=$(HEADS) EQ_MODE=$(EQ_MODE) "$(EQUIVALENCE_TOOL)"

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(check_equivalence)
	cp $(EQ_DIR)/inputs.sha256 $@

# registers in front of every macro input are reset synchronously
MACRO_CHECK_NETLIST ?= $(SYNTH_NETLIST)
MACRO_CHECK_LOG ?= $(SYNTH_DIR)/macro_inputs.log

check-macro-inputs: $(MACRO_CHECK_LOG)

$(MACRO_CHECK_LOG:.log=.sha256): $(MACRO_CHECK_NETLIST) FORCE
	@python3 scripts/stage_inputs.py $@ $(MACRO_CHECK_NETLIST) $(CELL_LIB) $(MACRO_LIBS) scripts/check_macro_inputs.tcl

$(MACRO_CHECK_LOG): $(MACRO_CHECK_LOG:.log=.sha256)
	TOP=$(TOP) NETLIST=$(MACRO_CHECK_NETLIST) CELL_LIB=$(CELL_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
		sta -no_init -no_splash -exit scripts/check_macro_inputs.tcl > $@.part 2>&1 || { cat $@.part; exit 1; }
	mv $@.part $@
	tail -1 $@

# layout stages, each rerun when the content of its inputs changes
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl flow/regions.tcl tools/layout_hooks.tcl
LAYOUT_STAGES := floorplan macros pins pdn scan_insert place cts route eco finish
stage_db = $(BUILD)/$(1)/$(TOP).odb
stage_def = $(BUILD)/$(1)/$(TOP).def

floorplan: $(call stage_db,pdn)
place: $(call stage_db,place)
cts: $(call stage_db,cts)
route: $(call stage_db,route)
eco: $(call stage_db,eco)
finish: $(call stage_db,finish)

$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(MACRO_CORNER_LIBS) $(MACRO_LEFS) FORCE
	@python3 scripts/stage_inputs.py $@ $(SYNTH_NETLIST) $(SDC_FILES) $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(MACRO_LEFS) flow/floorplan.tcl $(FLOW_SETTINGS) \
		tools/tools.mk -- HEADS=$(HEADS) "$(LAYOUT_TOOL)"

$(BUILD)/macros/inputs.sha256: $(call stage_db,floorplan) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,floorplan) flow/macros.tcl $(FLOW_SETTINGS)

$(BUILD)/pins/inputs.sha256: $(call stage_db,macros) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,macros) flow/pins.tcl $(FLOW_SETTINGS)

$(BUILD)/pdn/inputs.sha256: $(call stage_db,pins) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,pins) flow/pdn.tcl $(FLOW_SETTINGS)

$(BUILD)/scan_insert/inputs.sha256: $(call stage_db,pdn) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,pdn) flow/scan_insert.tcl $(FLOW_SETTINGS)

$(BUILD)/place/inputs.sha256: $(call stage_db,scan_insert) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,scan_insert) flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS)

$(BUILD)/cts/inputs.sha256: $(call stage_db,place) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,place) flow/cts.tcl $(FLOW_SETTINGS)

$(BUILD)/route/inputs.sha256: $(call stage_db,cts) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,cts) flow/route.tcl $(FLOW_SETTINGS)

$(BUILD)/eco/inputs.sha256: $(call stage_db,route) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,route) flow/eco.tcl $(FLOW_SETTINGS)

$(BUILD)/finish/inputs.sha256: $(call stage_db,eco) FORCE
	@python3 scripts/stage_inputs.py $@ $(call stage_db,eco) flow/finish.tcl $(FLOW_SETTINGS)

# a make for a build that an ECO made (LAYOUT_FLOW=no) never runs the layout flow on it
LAYOUT_FLOW ?= yes
ifeq ($(LAYOUT_FLOW),yes)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_db,$(stage)): $(BUILD)/$(stage)/inputs.sha256 ; $$(call run_layout_stage,$(stage))))
endif

# GDS by stream-out of the final DEF, with the cells' and macros' layouts and the kit's layer map
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS := $(foreach macro,$(MACROS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS := $(BUILD)/finish/$(TOP).gds

gds: $(GDS)

$(GDS): $(call stage_db,finish) scripts/stream_gds.py
	rm -f $(BUILD)/finish/partial.gds
	klayout -zz -r scripts/stream_gds.py -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd layer_map=$(LAYER_MAP) \
		-rd cells="$(CELL_GDS) $(MACRO_GDS)" -rd design_def=$(call stage_def,finish) -rd gds=$(BUILD)/finish/partial.gds \
		> $(BUILD)/finish/gds.log 2>&1 || { tail -20 $(BUILD)/finish/gds.log; exit 1; }
	mv $(BUILD)/finish/partial.gds $@
	grep "pin shapes" $(BUILD)/finish/gds.log

# utilization at placement start, global and by head region
UTILIZATION_REPORT := $(BUILD)/utilization.log

utilization: $(UTILIZATION_REPORT)
	@tail -n 1 $<

$(UTILIZATION_REPORT): $(call stage_db,scan_insert) scripts/utilization.tcl $(FLOW_SETTINGS)
	$(call run_layout_check,scripts/utilization.tcl,$(call stage_def,scan_insert),$@)

# placed design against the floorplan, pin, macro, layer and scan rules
check-floorplan: $(call stage_db,place) $(UTILIZATION_REPORT)
	$(call run_layout_check,scripts/check_floorplan.tcl,$(call stage_def,place),$(BUILD)/check_floorplan.log)
	@tail -n 1 $(BUILD)/check_floorplan.log

# hold buffers against standard-cell area in the routed design, after the repair on routed wires
hold-buffers: $(call stage_db,eco)
	$(call run_layout_check,scripts/hold_buffer_share.tcl,$(call stage_def,eco),$(BUILD)/hold_buffers.log)
	@tail -n 1 $(BUILD)/hold_buffers.log

# early sign-off on the placed design
EARLY_DIR := build/signoff/early

early: $(call stage_db,place) $(MACRO_LEFS)
	signoff run signoff/$(TOP).toml --early $(call stage_def,place) --out $(EARLY_DIR)

# scan shift through every chain, by default of the final netlist
SCAN_NETLIST ?= $(BUILD)/finish/$(TOP).v
SCAN_DIR ?= build/scan_shift

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	TOP=$(TOP) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) bash $(SCAN_SHIFT_SCRIPT) $(SCAN_NETLIST) $(SCAN_DIR)

$(BUILD)/finish/$(TOP).v: $(call stage_db,finish) ;

# scan load through every chain, exit under reset, SRAM contents unchanged
SCAN_LOAD_NETLIST ?= $(BUILD)/finish/$(TOP).v
SCAN_LOAD_DIR ?= build/scan_load

.PHONY: scan-load
scan-load: $(SCAN_LOAD_NETLIST)
	TOP=$(TOP) HEADS=$(HEADS) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) bash $(SCAN_LOAD_SCRIPT) $(SCAN_LOAD_NETLIST) $(SCAN_LOAD_DIR)

# pictures of the placed and the routed design for the documents
PICTURE_LEFS = $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

.PHONY: pictures
pictures: $(call stage_db,place) $(call stage_db,finish)
	klayout -zz -r scripts/layout_picture.py -rd lefs="$(PICTURE_LEFS)" -rd layout=$(call stage_def,place) \
		-rd picture=doc/layout_placed.png -rd width=1000 -rd height=470
	klayout -zz -r scripts/layout_picture.py -rd lefs="$(PICTURE_LEFS)" -rd layout=$(call stage_def,finish) \
		-rd picture=doc/layout_routed.png -rd width=1200 -rd height=560 -rd routing=1

# IR-drop feed points for sign-off, written from the final DEF and committed
.PHONY: power-sources
power-sources: $(call stage_db,finish)
	python3 scripts/power_sources.py $(call stage_def,finish) signoff/$(TOP).sources.toml

# four-state simulation of the RTL from reset, with no unknown control output
.PHONY: reset-check
reset-check:
	PDK_ROOT=$(PDK_ROOT) bash $(RESET_CHECK_SCRIPT) 1

# every run of the testbench in the four-state simulator
BENCH_DIR := build/testbench

.PHONY: bench
bench:
	PDK_ROOT=$(PDK_ROOT) bash $(BENCH_SCRIPT) $(BENCH_DIR)

# planted violations of the bench's internal assertions, each of which must fail its run
BENCH_PLANT_DIR := build/testbench_plant

.PHONY: bench-plant
bench-plant:
	PDK_ROOT=$(PDK_ROOT) bash $(BENCH_SCRIPT) --plant $(BENCH_PLANT_DIR)

# the routed scan netlist against the RTL
.PHONY: routed-equivalence
routed-equivalence: $(BUILD)/finish/$(TOP).v
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/finish/$(TOP).v EQ_MODE=scan EQ_STAGES=

# screened grade
# The screened grade is an ECO on the routed A0 database of $(BUILD), written to its own folder. A0 is
# remade first when BUILD is the main build, and a copied A0 build is taken as it stands.
include tools/screened.mk

SCREENED_BUILD ?= build/$(TOP)_screened
REMAKE_A0 ?= $(if $(filter build/$(TOP),$(BUILD)),yes,no)
SCREENED_START := $(call stage_db,finish)
SCREENED_DB := $(SCREENED_BUILD)/finish/$(TOP).odb
SCREENED_DEF := $(SCREENED_BUILD)/finish/$(TOP).def
SCREENED_NETLIST := $(SCREENED_BUILD)/finish/$(TOP).v
SCREENED_GDS := $(SCREENED_BUILD)/finish/$(TOP).gds
SCREENED_LIB := $(SCREENED_BUILD)/lib
SCREENED_INPUTS := eco/screened.tcl eco/settings.tcl $(wildcard constraints/screened/*.sdc) $(wildcard constraints/shift/*.sdc) \
	$(SDC_FILES) $(FLOW_SETTINGS) tools/screened.mk

.PHONY: screened screened-hold-buffers screened-scan-order screened-equivalence screened-frozen-equivalence screened-changes screened-signoff
screened: $(SCREENED_GDS)

$(SCREENED_BUILD)/inputs.sha256: $(if $(filter yes,$(REMAKE_A0)),$(SCREENED_START) $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(MACRO_LEFS)) FORCE
	@python3 scripts/stage_inputs.py $@ $(SCREENED_START) $(SYNTH_NETLIST) $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(MACRO_LEFS) $(SCREENED_INPUTS) \
		-- "$(LAYOUT_TOOL)"

# the macro views and the synthesized netlist go with the screened database
$(SCREENED_DB): $(SCREENED_BUILD)/inputs.sha256
	rm -rf $(SCREENED_BUILD)/finish $(SCREENED_LIB) $(SCREENED_BUILD)/synth
	mkdir -p $(SCREENED_LIB) $(SCREENED_BUILD)/synth
	cp $(MACRO_LIBS) $(MACRO_CORNER_LIBS) $(MACRO_LEFS) $(SCREENED_LIB)
	cp $(SYNTH_NETLIST) $(SCREENED_BUILD)/synth
	$(call run_screened_stage,eco/screened.tcl,$(SCREENED_START),$(SCREENED_BUILD))
	grep "^before:\|^round \|^screened:" $(SCREENED_BUILD)/finish/screened.log

$(SCREENED_NETLIST) $(SCREENED_DEF): $(SCREENED_DB) ;

$(SCREENED_GDS): $(SCREENED_DB) scripts/stream_gds.py
	rm -f $(SCREENED_BUILD)/finish/partial.gds
	klayout -zz -r scripts/stream_gds.py -rd layer_map=$(LAYER_MAP) -rd cells="$(CELL_GDS) $(MACRO_GDS)" \
		-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(MACROS),$(SCREENED_LIB)/$(macro).lef))" \
		-rd design_def=$(SCREENED_DEF) -rd gds=$(SCREENED_BUILD)/finish/partial.gds \
		> $(SCREENED_BUILD)/finish/gds.log 2>&1 || { tail -20 $(SCREENED_BUILD)/finish/gds.log; exit 1; }
	mv $(SCREENED_BUILD)/finish/partial.gds $@
	grep "pin shapes" $(SCREENED_BUILD)/finish/gds.log

# hold buffers of A0 and of the ECO against standard-cell area
screened-hold-buffers: $(SCREENED_DEF)
	$(call run_layout_check,scripts/hold_buffer_share.tcl,$(SCREENED_DEF),$(SCREENED_BUILD)/hold_buffers.log)
	@tail -n 1 $(SCREENED_BUILD)/hold_buffers.log

# every scan chain holds the same flops in the same order as in A0
SCAN_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(wildcard tb/models/*.sv)

screened-scan-order: $(SCREENED_NETLIST)
	mkdir -p $(SCREENED_BUILD)/scan_order
	python3 scripts/scan_chains.py $(BUILD)/finish/$(TOP).v --top $(TOP) --models $(SCAN_MODELS) \
		--table $(SCREENED_BUILD)/scan_order/a0.svh --order $(SCREENED_BUILD)/scan_order/a0.txt
	python3 scripts/scan_chains.py $(SCREENED_NETLIST) --top $(TOP) --models $(SCAN_MODELS) \
		--table $(SCREENED_BUILD)/scan_order/screened.svh --order $(SCREENED_BUILD)/scan_order/screened.txt
	cmp $(SCREENED_BUILD)/scan_order/a0.txt $(SCREENED_BUILD)/scan_order/screened.txt
	@echo "scan order unchanged: $$(grep -c '^chain' $(SCREENED_BUILD)/scan_order/screened.txt) chains"

# the screened netlist against the RTL, and register by register against the A0 netlist
screened-equivalence: $(SCREENED_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(SCREENED_NETLIST) EQ_MODE=scan EQ_STAGES= EQ_DIR=$(SCREENED_BUILD)/equivalence

screened-frozen-equivalence: $(SCREENED_NETLIST)
	$(call check_netlist_equivalence,$(BUILD)/finish/$(TOP).v,$(SCREENED_NETLIST),$(SCREENED_BUILD)/frozen_equivalence)

# added and resized instances and their moves, from the frozen check of the screened sign-off
SCREENED_SIGNOFF_DIR ?= build/signoff/$(TOP)_screened
SCREENED_CHANGE_LIMIT ?= 3.0

screened-changes:
	python3 scripts/screened_changes.py $(SCREENED_SIGNOFF_DIR)/report.json --start $(call stage_def,finish) \
		--limit $(SCREENED_CHANGE_LIMIT)

# sign-off of the screened grade and its own checks; every part runs even after a failure
SCREENED_OWN_CHECKS := screened-hold-buffers screened-scan-order screened-equivalence screened-frozen-equivalence

screened-signoff: screened
	@failed=""; \
	for check in $(SCREENED_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) scan-shift SCAN_NETLIST=$(SCREENED_NETLIST) SCAN_DIR=$(SCREENED_BUILD)/scan_shift || failed="$$failed scan-shift"; \
	$(MAKE) scan-load SCAN_LOAD_NETLIST=$(SCREENED_NETLIST) SCAN_LOAD_DIR=$(SCREENED_BUILD)/scan_load || failed="$$failed scan-load"; \
	signoff run signoff/$(TOP)_screened.toml -D build=$(SCREENED_BUILD) -D a0=$(BUILD) --out $(SCREENED_SIGNOFF_DIR) $(SIGNOFF_FLAGS) \
	  || failed="$$failed signoff"; \
	$(MAKE) screened-changes || failed="$$failed screened-changes"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "screened grade: own checks and sign-off passed"

# The whole sign-off: the flow to GDS, the project's own checks and the sign-off command. Every part
# runs even after a failure, and the target fails if any part did.
SIGNOFF_DIR := build/signoff/$(TOP)
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-macro-inputs utilization check-floorplan hold-buffers scan-shift scan-load reset-check routed-equivalence

SIGNOFF_120_DIR := build/signoff/$(TOP)_120

# The shipping grades are revision 2 at 104 and 120 MHz and the screened grade on revision 2. The frozen
# release 1.2 database is rebuilt and checked against its checksum on the way; its own configurations
# run under signoff-frozen.
.PHONY: signoff signoff-frozen signoff-a0 signoff-120
signoff: finish gds
	@failed=""; \
	$(MAKE) signoff-rev2 || failed="$$failed rev2"; \
	$(MAKE) signoff-rev2-120 || failed="$$failed rev2-120"; \
	$(MAKE) screened-rev2-signoff || failed="$$failed screened"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "revision 2 at 104 and 120 MHz and the screened grade: own checks and sign-off passed"

signoff-frozen: finish gds
	@failed=""; \
	$(MAKE) signoff-a0 || failed="$$failed a0"; \
	$(MAKE) signoff-120 || failed="$$failed 120"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "release 1.2 at 104 and 120 MHz: own checks and sign-off passed"

# the 120 MHz grade is the A0 database under its own clock, so the own checks of A0 stand for it
signoff-120: finish gds
	signoff run signoff/$(TOP)_120.toml --out $(SIGNOFF_120_DIR) $(SIGNOFF_FLAGS)

signoff-a0: finish gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# revision 2
# Revision 2 adds the servo's integrator limit by a functional ECO on the routed release 1.2 database. The
# frozen design's files stay as they are; the ECO's RTL and test changes are patches in eco/rev2/, applied
# to a copy in $(REV2)/source, whose design file is eco/rev2/design.json.
ifeq ($(BUILD),build/$(TOP))
REV2 := build/$(TOP)_rev2
REV2_SOURCE := $(REV2)/source
REV2_RTL_FILES := $(addprefix $(REV2_SOURCE)/,$(shell python3 scripts/design_files.py files))
REV2_SYNTH := $(REV2)/synth/$(TOP).v
REV2_FINISH := $(REV2)/finish
REV2_DB := $(REV2_FINISH)/$(TOP).odb
REV2_DEF := $(REV2_FINISH)/$(TOP).def
REV2_NETLIST := $(REV2_FINISH)/$(TOP).v
REV2_GDS := $(REV2_FINISH)/$(TOP).gds
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/bench.patch
RELEASE_1_2_CHECKSUM := eco/rev2/release_1_2.sha256
rev2_make = $(MAKE) BUILD=$(REV2) RTL_FILES="$(REV2_RTL_FILES)" SOURCE_ROOT=$(REV2_SOURCE) LAYOUT_FLOW=no

.PHONY: rev2 rev2-source rev2-synth rev2-release-check rev2-patch rev2-gds
rev2: $(REV2_GDS)

$(REV2)/source.sha256: FORCE
	@mkdir -p $(REV2)
	@python3 scripts/stage_inputs.py $@ rtl model tb tests $(REV2_PATCHES) eco/rev2/design.json

$(REV2_SOURCE)/design.json: $(REV2)/source.sha256
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r rtl model tb tests $(REV2_SOURCE)
	for patch in $(REV2_PATCHES); do patch -d $(REV2_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|$(REV2_SOURCE)/||' eco/rev2/design.json > $@

rev2-source: $(REV2_SOURCE)/design.json

# synthesis of the patched copy, with the same script, constraints and libraries as the frozen design,
# and a build of it for speed from which the patch takes its logic
REV2_PATCH_SYNTH := $(REV2)/patch_synth/$(TOP).v

rev2-synth: rev2-source
	$(rev2_make) synth macro-views
	$(rev2_make) synth SYNTH_DIR=$(REV2)/patch_synth SYNTH_GOAL="$(PATCH_SYNTH_GOAL)"

# the start: the rebuilt release 1.2 database must be the released one
$(REV2)/release.checked: $(call stage_db,finish) $(RELEASE_1_2_CHECKSUM)
	sha256sum -c $(RELEASE_1_2_CHECKSUM)
	touch $@

rev2-release-check: $(REV2)/release.checked

# next-state points that differ between the two syntheses, and the netlist patch for the routed database
REV2_PATCH := $(REV2)/patch/patch.tcl

$(REV2)/patch/inputs.sha256: rev2-synth $(call stage_db,finish) FORCE
	@mkdir -p $(REV2)/patch
	@python3 scripts/stage_inputs.py $@ $(REV2_SYNTH) $(REV2_PATCH_SYNTH) $(SYNTH_NETLIST) $(BUILD)/finish/$(TOP).v $(CELL_LIB) $(MACRO_LIBS) \
		scripts/stand_in_registers.py scripts/netlist_patch.py $(DIFFERENCE_SCRIPT) tools/tools.mk -- "$(EQUIVALENCE_TOOL)"

$(REV2_PATCH): $(REV2)/patch/inputs.sha256
	rm -f $@
	python3 scripts/stand_in_registers.py $(SYNTH_NETLIST) $(REV2_SYNTH) --liberty $(CELL_LIB) $(MACRO_LIBS) \
		--output $(REV2)/patch/frozen_with_stand_ins.v
	$(call list_differences,$(REV2)/patch/frozen_with_stand_ins.v,$(REV2_SYNTH),$(REV2)/patch/differences,$(REV2)/patch/points.txt)
	python3 scripts/netlist_patch.py $(SYNTH_NETLIST) $(REV2_PATCH_SYNTH) $(BUILD)/finish/$(TOP).v --liberty $(CELL_LIB) $(MACRO_LIBS) \
		--points $(REV2)/patch/points.txt --patch $@.part --report $(REV2)/patch/patch.json
	mv $@.part $@

rev2-patch: $(REV2_PATCH)

# the ECO stage on the routed release 1.2 database, with the macro views of the frozen build
REV2_INPUTS := eco/rev2/functional.tcl eco/rev2/settings.tcl $(wildcard constraints/grade120/*.sdc) \
	$(wildcard constraints/shift/*.sdc) $(SDC_FILES) $(FLOW_SETTINGS) tools/tools.mk

$(REV2_FINISH)/inputs.sha256: $(REV2_PATCH) FORCE
	@mkdir -p $(REV2_FINISH)
	@python3 scripts/stage_inputs.py $@ $(call stage_def,finish) $(REV2_PATCH) $(REV2_INPUTS) -- "$(LAYOUT_TOOL)"

$(REV2_DB): $(REV2_FINISH)/inputs.sha256 $(REV2)/release.checked
	rm -f $(REV2_DB) $(REV2_DEF) $(REV2_NETLIST)
	$(call run_functional_stage,eco/rev2/functional.tcl,$(call stage_db,finish),$(REV2),$(REV2_PATCH))
	grep "^release:\|^patch\|^scan:\|^clock \|^round \|^functional eco" $(REV2_FINISH)/functional.log

$(REV2_NETLIST) $(REV2_DEF): $(REV2_DB) ;

$(REV2_GDS): $(REV2_DB) scripts/stream_gds.py
	rm -f $(REV2_FINISH)/partial.gds
	klayout -zz -r scripts/stream_gds.py -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd layer_map=$(LAYER_MAP) \
		-rd cells="$(CELL_GDS) $(MACRO_GDS)" -rd design_def=$(REV2_DEF) -rd gds=$(REV2_FINISH)/partial.gds \
		> $(REV2_FINISH)/gds.log 2>&1 || { tail -20 $(REV2_FINISH)/gds.log; exit 1; }
	mv $(REV2_FINISH)/partial.gds $@
	grep "pin shapes" $(REV2_FINISH)/gds.log

rev2-gds: $(REV2_GDS)

# the routed picture of the documents is revision 2's layout
.PHONY: rev2-picture
rev2-picture: $(REV2_DEF)
	klayout -zz -r scripts/layout_picture.py -rd lefs="$(PICTURE_LEFS)" -rd layout=$(REV2_DEF) \
		-rd picture=doc/layout_routed.png -rd width=1200 -rd height=560 -rd routing=1

# the frozen check's exceptions, written from the stage's patch list and committed
.PHONY: rev2-frozen-except
rev2-frozen-except: $(REV2_DB)
	python3 scripts/frozen_except.py $(REV2_FINISH)/patch_list.txt signoff/$(TOP)_rev2.frozen.toml --start $(call stage_def,finish)

# own checks of revision 2, on its synthesis, its routed database and the patched copy
.PHONY: rev2-macro-inputs rev2-equivalence rev2-routed-equivalence rev2-hold-buffers rev2-scan-order rev2-scan-shift \
	rev2-scan-load rev2-reset-check rev2-bench rev2-bench-plant
rev2-macro-inputs: rev2-synth
	$(MAKE) check-macro-inputs MACRO_CHECK_NETLIST=$(REV2_SYNTH) MACRO_CHECK_LOG=$(REV2)/synth/macro_inputs.log

# These run in revision 2's own make, which has the patched RTL and never builds the frozen flow.
rev2-equivalence: rev2-synth
	$(rev2_make) equivalence EQ_NETLIST=$(REV2_SYNTH) EQ_STAGES=$(REV2)/synth/stages EQ_DIR=$(REV2)/equivalence

rev2-routed-equivalence: $(REV2_NETLIST)
	$(rev2_make) equivalence EQ_NETLIST=$(REV2_NETLIST) EQ_MODE=scan EQ_STAGES= EQ_DIR=$(REV2)/routed_equivalence

rev2-hold-buffers: $(REV2_DEF)
	$(call run_layout_check,scripts/hold_buffer_share.tcl,$(REV2_DEF),$(REV2)/hold_buffers.log)
	@tail -n 1 $(REV2)/hold_buffers.log

# every frozen register keeps its place in its chain; the new registers are listed with their chains
rev2-scan-order: $(REV2_NETLIST)
	mkdir -p $(REV2)/scan_order
	python3 scripts/scan_chains.py $(BUILD)/finish/$(TOP).v --top $(TOP) --models $(SCAN_MODELS) \
		--table $(REV2)/scan_order/release.svh --order $(REV2)/scan_order/release.txt
	python3 scripts/scan_chains.py $(REV2_NETLIST) --top $(TOP) --models $(SCAN_MODELS) \
		--table $(REV2)/scan_order/rev2.svh --order $(REV2)/scan_order/rev2.txt
	python3 scripts/chain_order.py $(REV2)/scan_order/release.txt $(REV2)/scan_order/rev2.txt --added $(REV2)/patch/patch.json

rev2-scan-shift: $(REV2_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(REV2_NETLIST) SCAN_DIR=$(REV2)/scan_shift SOURCE_ROOT=$(REV2_SOURCE)

rev2-scan-load: $(REV2_NETLIST)
	$(MAKE) scan-load SCAN_LOAD_NETLIST=$(REV2_NETLIST) SCAN_LOAD_DIR=$(REV2)/scan_load SOURCE_ROOT=$(REV2_SOURCE)

rev2-reset-check: rev2-source
	SOURCE_ROOT=$(REV2_SOURCE) RESET_CHECK_DIR=$(abspath $(REV2)/reset_xcheck) $(MAKE) reset-check

rev2-bench: rev2-source
	SOURCE_ROOT=$(REV2_SOURCE) $(MAKE) bench BENCH_DIR=$(REV2)/testbench

rev2-bench-plant: rev2-source
	SOURCE_ROOT=$(REV2_SOURCE) $(MAKE) bench-plant BENCH_PLANT_DIR=$(REV2)/testbench_plant

# sign-off of revision 2 at 104 and 120 MHz; the 120 MHz grade is the same database under its own clock
REV2_OWN_CHECKS := rev2-macro-inputs rev2-equivalence rev2-hold-buffers rev2-scan-order rev2-scan-shift rev2-scan-load \
	rev2-reset-check rev2-routed-equivalence
REV2_SIGNOFF_DIR := build/signoff/$(TOP)_rev2
REV2_120_SIGNOFF_DIR := build/signoff/$(TOP)_rev2_120

.PHONY: signoff-rev2 signoff-rev2-120 screened-rev2 screened-rev2-signoff
signoff-rev2: rev2
	@failed=""; \
	for check in $(REV2_OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(TOP)_rev2.toml --out $(REV2_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "revision 2 own checks passed: $(REV2_OWN_CHECKS)"

signoff-rev2-120: rev2
	signoff run signoff/$(TOP)_rev2_120.toml --out $(REV2_120_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

# the screened grade ships with the change: its ECO starts from revision 2's database and synthesis
screened-rev2: rev2
	$(rev2_make) screened REMAKE_A0=no

screened-rev2-signoff: rev2
	$(rev2_make) screened-signoff REMAKE_A0=no

.PHONY: screened-rev2-scan-order screened-rev2-equivalence screened-rev2-frozen-equivalence
screened-rev2-scan-order screened-rev2-equivalence screened-rev2-frozen-equivalence: screened-rev2
	$(rev2_make) $(subst -rev2,,$@) REMAKE_A0=no
endif

# hand-off views
HANDOFF_DIR ?= build/handoff
SCREENED_FINISH ?= $(SCREENED_BUILD)/finish
SCREENED_SDC_FUNC ?= constraints/screened/func.sdc
SCREENED_SDC_SHIFT ?= constraints/screened/shift.sdc
HANDOFF_GRADES ?= a0 grade120 $(if $(wildcard $(SCREENED_FINISH)/$(TOP).odb),screened)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_MARGIN_PS ?= 20
HANDOFF_COMMON := scripts/handoff_common.tcl flow/settings.tcl
HANDOFF_EXTRACTOR ?= openroad
handoff_extractor_version = $(shell $(HANDOFF_EXTRACTOR) -version)

# the grades that ship: revision 2 at 104 MHz (a0) and 120 MHz (grade120), and the screened grade on it
HANDOFF_BASE_FINISH ?= $(if $(REV2_FINISH),$(REV2_FINISH),$(BUILD)/finish)
handoff_finish_a0 = $(HANDOFF_BASE_FINISH)
handoff_finish_screened = $(SCREENED_FINISH)
handoff_finish_grade120 = $(HANDOFF_BASE_FINISH)
handoff_sdc_a0_func = constraints/func/$(TOP).sdc
handoff_sdc_a0_shift = constraints/shift/$(TOP).sdc
handoff_sdc_screened_func = $(SCREENED_SDC_FUNC)
handoff_sdc_screened_shift = $(SCREENED_SDC_SHIFT)
handoff_sdc_grade120_func = constraints/grade120/func.sdc
handoff_sdc_grade120_shift = constraints/grade120/shift.sdc
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_supply.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef $(TOP)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc))

# The views are written from the routed database alone, so they never start the layout flow, and a
# stage of the hand-off reruns when the content of the database, the constraints or a script changes.
$(HANDOFF_DIR)/%: LAYOUT_THREADS = $(THREADS)

define handoff_grade
$(HANDOFF_DIR)/$(1)/work/layout.sha256: FORCE
	@python3 scripts/stage_inputs.py $$@ $(handoff_finish_$(1))/$(TOP).odb $(handoff_finish_$(1))/$(TOP).def $(handoff_finish_$(1))/$(TOP).gds \
		-- "$(LAYOUT_TOOL)" "$$(handoff_extractor_version)"

$(HANDOFF_DIR)/$(1)/work/constraints.sha256: FORCE
	@python3 scripts/stage_inputs.py $$@ constraints $(handoff_sdc_$(1)_func) $(handoff_sdc_$(1)_shift)

$(HANDOFF_DIR)/$(1)/work/margin.sha256: FORCE
	@python3 scripts/stage_inputs.py $$@ -- HANDOFF_MARGIN_PS=$(HANDOFF_MARGIN_PS)

$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(HANDOFF_DIR)/$(1)/work/layout.sha256
	cp $(handoff_finish_$(1))/$(TOP).gds $$@.part
	mv $$@.part $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(TOP).lef $(TOP).v $(TOP)_supply.v) &: $(HANDOFF_DIR)/$(1)/work/layout.sha256 scripts/handoff_abstract.tcl $(HANDOFF_COMMON)
	HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP).v HANDOFF_SUPPLY_NETLIST=$(HANDOFF_DIR)/$(1)/$(TOP)_supply.v \
		$$(call run_layout_check,scripts/handoff_abstract.tcl,$(handoff_finish_$(1))/$(TOP).odb,$(HANDOFF_DIR)/$(1)/work/abstract.log)

$(HANDOFF_DIR)/$(1)/work/func_model.sdc: $(HANDOFF_DIR)/$(1)/work/func.reference $(HANDOFF_DIR)/$(1)/work/constraints.sha256 scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl model $(handoff_sdc_$(1)_func) $$< $$@

$(HANDOFF_DIR)/$(1)/work/func_ports.sdc: $(HANDOFF_DIR)/$(1)/work/func.reference $(HANDOFF_DIR)/$(1)/work/constraints.sha256 scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl ports $(handoff_sdc_$(1)_func) $$< $$@

$(HANDOFF_DIR)/$(1)/work/check_abstract.log $(HANDOFF_DIR)/$(1)/work/handoff_top.v &: $(HANDOFF_DIR)/$(1)/$(TOP).lef scripts/check_handoff.tcl $(HANDOFF_COMMON)
	HANDOFF_CHECK=abstract HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(TOP).lef HANDOFF_WRAPPER=$(HANDOFF_DIR)/$(1)/work/handoff_top.v \
		$$(call run_layout_check,scripts/check_handoff.tcl,$(handoff_finish_$(1))/$(TOP).odb,$(HANDOFF_DIR)/$(1)/work/check_abstract.log)

$(HANDOFF_DIR)/$(1)/check_handoff.log: $(HANDOFF_DIR)/$(1)/work/check_abstract.log \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/work/check_$(mode)_constraints.log) \
		$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,flat model period,$(HANDOFF_DIR)/$(1)/work/check_$(check)_$(corner).log))
	cat $$^ > $$@
endef

define handoff_corner
$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef: $(HANDOFF_DIR)/$(1)/work/layout.sha256 scripts/handoff_parasitics.tcl $(HANDOFF_COMMON)
	$(layout_environment) HANDOFF_CORNER=$(2) HANDOFF_OUTPUT=$$@ HANDOFF_DEF=$(handoff_finish_$(1))/$(TOP).def \
		$(HANDOFF_EXTRACTOR) -threads $(THREADS) -no_splash -no_init -exit scripts/handoff_parasitics.tcl \
		> $(HANDOFF_DIR)/$(1)/work/parasitics_$(2).log 2>&1 || { tail -40 $(HANDOFF_DIR)/$(1)/work/parasitics_$(2).log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef $(HANDOFF_DIR)/$(1)/work/func_model.sdc scripts/handoff_timing_model.tcl $(HANDOFF_COMMON)
	HANDOFF_CORNER=$(2) HANDOFF_OUTPUT=$$@ HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/func_model.sdc HANDOFF_PARASITICS=$$< \
		$$(call run_layout_check,scripts/handoff_timing_model.tcl,$(handoff_finish_$(1))/$(TOP).odb,$(HANDOFF_DIR)/$(1)/work/timing_model_$(2).log)

$(HANDOFF_DIR)/$(1)/work/flat_$(2).txt $(HANDOFF_DIR)/$(1)/work/check_flat_$(2).log &: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef \
		$(HANDOFF_DIR)/$(1)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(1)/work/func.reference scripts/check_handoff.tcl $(HANDOFF_COMMON)
	HANDOFF_CHECK=flat HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(TOP)_func.sdc HANDOFF_PARASITICS=$$< \
		HANDOFF_REFERENCE=$(HANDOFF_DIR)/$(1)/work/func.reference HANDOFF_SLACKS=$(HANDOFF_DIR)/$(1)/work/flat_$(2).txt \
		$$(call run_layout_check,scripts/check_handoff.tcl,$(handoff_finish_$(1))/$(TOP).odb,$(HANDOFF_DIR)/$(1)/work/check_flat_$(2).log)

$(HANDOFF_DIR)/$(1)/work/check_model_$(2).log: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib $(HANDOFF_DIR)/$(1)/work/flat_$(2).txt \
		$(HANDOFF_DIR)/$(1)/work/func_ports.sdc $(HANDOFF_DIR)/$(1)/work/handoff_top.v $(HANDOFF_DIR)/$(1)/work/margin.sha256 scripts/check_handoff.tcl
	HANDOFF_CHECK=model HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$< HANDOFF_SLACKS=$(HANDOFF_DIR)/$(1)/work/flat_$(2).txt \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/func_ports.sdc HANDOFF_WRAPPER=$(HANDOFF_DIR)/$(1)/work/handoff_top.v HANDOFF_MARGIN_PS=$(HANDOFF_MARGIN_PS) \
		$$(call run_layout_check,scripts/check_handoff.tcl,$(handoff_finish_$(1))/$(TOP).odb,$$@)

$(HANDOFF_DIR)/$(1)/work/check_period_$(2).log: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).lib $(HANDOFF_DIR)/$(1)/work/func_model.sdc \
		$(HANDOFF_DIR)/$(1)/work/margin.sha256 scripts/check_handoff.tcl $(HANDOFF_COMMON)
	HANDOFF_CHECK=period HANDOFF_CORNER=$(2) HANDOFF_MODEL=$$< HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/work/func_model.sdc \
		HANDOFF_PARASITICS=$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).spef HANDOFF_MARGIN_PS=$(HANDOFF_MARGIN_PS) \
		$$(call run_layout_check,scripts/check_handoff.tcl,$(handoff_finish_$(1))/$(TOP).odb,$$@)
endef

define handoff_mode
$(HANDOFF_DIR)/$(1)/work/$(2).reference: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef) \
		$(HANDOFF_DIR)/$(1)/work/constraints.sha256 scripts/handoff_clock_reference.tcl $(HANDOFF_COMMON)
	HANDOFF_PARASITICS=$(HANDOFF_DIR)/$(1) HANDOFF_SDC=$(handoff_sdc_$(1)_$(2)) HANDOFF_OUTPUT=$$@ HANDOFF_WRITTEN=$(HANDOFF_DIR)/$(1)/work/$(2)_written.sdc \
		$$(call run_layout_check,scripts/handoff_clock_reference.tcl,$(handoff_finish_$(1))/$(TOP).odb,$(HANDOFF_DIR)/$(1)/work/reference_$(2).log)

$(HANDOFF_DIR)/$(1)/$(TOP)_$(2).sdc: $(HANDOFF_DIR)/$(1)/work/$(2).reference $(HANDOFF_DIR)/$(1)/work/constraints.sha256 scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl block $(handoff_sdc_$(1)_$(2)) $$< $$@

$(HANDOFF_DIR)/$(1)/work/check_$(2)_constraints.log: $(HANDOFF_DIR)/$(1)/$(TOP)_$(2).sdc scripts/check_handoff.tcl $(HANDOFF_COMMON)
	HANDOFF_CHECK=constraints HANDOFF_SDC=$$< HANDOFF_WRITTEN=$(HANDOFF_DIR)/$(1)/work/$(2)_written.sdc \
		$$(call run_layout_check,scripts/check_handoff.tcl,$(handoff_finish_$(1))/$(TOP).odb,$$@)
endef

$(foreach grade,a0 grade120 screened,$(eval $(call handoff_grade,$(grade))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(grade),$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(grade),$(mode)))))

.PHONY: handoff check-handoff
handoff: $(foreach grade,$(HANDOFF_GRADES),$(call handoff_views,$(grade))) check-handoff

check-handoff: $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(grade)/check_handoff.log)
	@grep -h "^handoff check\|^FAIL" $^

FORCE:
