.DEFAULT_GOAL := place

include tools/tools.mk

# LAYOUT SETTINGS
FLOW_BUILD ?= build/flow
FLOW_CONFIG := flow/config.mk
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
TIMING_MODES := func bist
NUM_CORES := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIB_DIR := $(abspath $(FLOW_BUILD))/lib
SRAM_LIBS := $(foreach sram,$(SRAMS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(SRAM_LIB_DIR)/$(sram)_$(corner).lib))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %slow_1p08V_125C.lib,$(SRAM_LIBS))
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/gavelo_bin/base
GENERATED := $(abspath $(FLOW_BUILD))/generated
KEYS := $(FLOW_BUILD)/keys
DEFS := $(FLOW_BUILD)/def
REPORTS := $(FLOW_BUILD)/reports
FLOORPLAN_OPTIONS ?=

export CONSTRAINTS_DIR := $(CURDIR)/constraints

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(ORFS_WORK) GENERATED_DIR=$(GENERATED) SRAM_LIB_DIR=$(SRAM_LIB_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC))
PNR := $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

.PHONY: floorplan global-place place timing ci-place check-floorplan check-floorplan-bad check-placement-bad picture clean-flow FORCE

# SRAM VIEWS
# Run-time copies with the DOUT capacitance limit in the file's own unit (see flow/config.mk).
$(SRAM_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q "max_capacitance : 0.064" $@

# CONTENT KEYS
# A stage runs again only when the content of its inputs changes. Each key holds the
# hashes of a stage's own inputs and the key of the stage before it, and is rewritten
# only when that text changes, so make's dates follow content.
define update_key
	@mkdir -p $(KEYS)
	@sha256sum $(2) /dev/null > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key changed: $(notdir $(1))"; fi
endef

$(KEYS)/floorplan_generator.key: FORCE $(FLOW_NETLIST) $(SLOW_LIBS)
	$(call update_key,$@,$(FLOW_NETLIST) flow/floorplan.py $(SRAM_LEFS) $(SLOW_LIBS),$(FLOORPLAN_OPTIONS))

$(addprefix $(GENERATED)/,floorplan.json outline.mk macros.tcl pins.tcl) &: $(KEYS)/floorplan_generator.key
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --liberty $(word 1,$(SLOW_LIBS)) \
	    $(addprefix --macro-lef ,$(SRAM_LEFS)) --out $(GENERATED) $(FLOORPLAN_OPTIONS)

# STAGES
# Stage name, its own inputs, the stage before it, and the steps of the stock flow that
# it runs (copies of its results under the stock flow's names included).
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

inputs_1_synth := $(FLOW_NETLIST) $(wildcard constraints/*.sdc) $(FLOW_CONFIG) tools/tools.mk $(SRAM_LIBS)
inputs_2_1_floorplan := $(GENERATED)/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl
inputs_2_2_floorplan_macro := $(GENERATED)/macros.tcl flow/channel_regions.tcl flow/macro_pin_cells.tcl
inputs_2_3_floorplan_tapcell :=
inputs_2_4_floorplan_pdn := flow/pdn.tcl flow/power_taps.tcl
inputs_3_1_place_gp_skip_io := flow/scan_stitch.tcl
inputs_3_2_place_iop := $(GENERATED)/pins.tcl
inputs_3_3_place_gp := flow/pin_flops.tcl flow/macro_pin_cells.tcl
inputs_3_4_place_resized :=
inputs_3_5_place_dp := flow/repair_setup.tcl

previous_2_1_floorplan := 1_synth
previous_2_2_floorplan_macro := 2_1_floorplan
previous_2_3_floorplan_tapcell := 2_2_floorplan_macro
previous_2_4_floorplan_pdn := 2_3_floorplan_tapcell
previous_3_1_place_gp_skip_io := 2_4_floorplan_pdn
previous_3_2_place_iop := 3_1_place_gp_skip_io
previous_3_3_place_gp := 3_2_place_iop
previous_3_4_place_resized := 3_3_place_gp
previous_3_5_place_dp := 3_4_place_resized

steps_1_synth := do-1_synth
steps_2_4_floorplan_pdn := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
steps_3_5_place_dp := do-3_5_place_dp do-3_place do-3_place.sdc

define stage
$(KEYS)/$(1).key: FORCE $(if $(previous_$(1)),$(KEYS)/$(previous_$(1)).key) $(filter $(FLOW_NETLIST) $(GENERATED)/% $(SRAM_LIB_DIR)/%,$(inputs_$(1)))
	$$(call update_key,$$@,$(inputs_$(1)) $(if $(previous_$(1)),$(KEYS)/$(previous_$(1)).key),$(1))

$(RESULTS)/$(1).odb: $(KEYS)/$(1).key $(if $(previous_$(1)),$(RESULTS)/$(previous_$(1)).odb)
	@mkdir -p $(DEFS)
	$(ORFS) $(or $(steps_$(1)),do-$(1))
	STAGE_DB=$$@ STAGE_DEF=$(DEFS)/$(1).def $(PNR) flow/write_def.tcl > $(DEFS)/$(1).log 2>&1 \
	    || (tail -5 $(DEFS)/$(1).log; exit 1)
endef
$(foreach stage_name,$(STAGES),$(eval $(call stage,$(stage_name))))

# The netlist and constraints enter the stock flow under the names of its own synthesis.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(KEYS)/1_synth.key
	mkdir -p $(RESULTS)
	cp $(FLOW_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_5_place_dp.odb timing

# TIMING
# Placed design at the slow corner against each mode's constraints, clocks ideal.
timing: $(foreach mode,$(TIMING_MODES),$(REPORTS)/timing_$(mode).txt)

$(REPORTS)/timing_%.txt: $(RESULTS)/3_5_place_dp.odb constraints/%.sdc flow/report_timing.tcl
	@mkdir -p $(REPORTS)
	TIMING_MODE=$* REPORT_DIR=$(REPORTS) STAGE_DB=$< TIMING_SDC=constraints/$*.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
	    $(PNR) flow/report_timing.tcl > $(REPORTS)/timing_$*.log 2>&1 || (tail -20 $(REPORTS)/timing_$*.log; exit 1)
	cat $@

# CHECKS
# Through global placement, for continuous integration: constraints of every timed mode on
# the placed design, macros and supplies, then the floorplan and scan targets.
ci-place: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(REPORTS)
	for mode in $(TIMING_MODES); do \
	    CHECK_DESIGN=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/$$mode.sdc \
	        $(PNR) scripts/check_constraints.tcl > $(REPORTS)/constraints_$$mode.log 2>&1; status=$$?; \
	    tail -3 $(REPORTS)/constraints_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done
	STAGE_DB=$(RESULTS)/3_3_place_gp.odb $(PNR) scripts/check_placement.tcl > $(REPORTS)/placement_check.log 2>&1; \
	    status=$$?; tail -3 $(REPORTS)/placement_check.log; exit $$status
	python3 scripts/check_floorplan.py --def $(DEFS)/3_3_place_gp.def --floorplan-def $(DEFS)/2_4_floorplan_pdn.def \
	    --lef $(CELL_LEFS) --config $(FLOW_CONFIG) --routing flow/fastroute.tcl

check-floorplan: $(RESULTS)/3_5_place_dp.odb
	python3 scripts/check_floorplan.py --def $(DEFS)/3_5_place_dp.def --floorplan-def $(DEFS)/2_4_floorplan_pdn.def \
	    --lef $(CELL_LEFS) --config $(FLOW_CONFIG) --routing flow/fastroute.tcl

# The bad case must fail, with the reasons printed.
check-floorplan-bad:
	@mkdir -p $(REPORTS)
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --floorplan-def tests/cases/floorplan_bad/placed.def --lef $(CELL_LEFS) \
	    --config tests/cases/floorplan_bad/config.mk --routing tests/cases/floorplan_bad/fastroute.tcl \
	    > $(REPORTS)/floorplan_bad.log 2>&1; then \
	    cat $(REPORTS)/floorplan_bad.log; echo "check_floorplan.py passed a bad layout"; exit 1; \
	else grep -A20 "FLOORPLAN CHECK FAIL: [0-9]* problems" $(REPORTS)/floorplan_bad.log \
	    && echo "check_floorplan.py failed the bad layout, as it must"; fi

check-placement-bad: $(RESULTS)/3_3_place_gp.odb
	GOOD_DB=$< BAD_DB=$(FLOW_BUILD)/placement_bad.odb $(PNR) tests/cases/placement_bad/break_placement.tcl \
	    > $(REPORTS)/placement_bad.log 2>&1 || (tail -5 $(REPORTS)/placement_bad.log; exit 1)
	if STAGE_DB=$(FLOW_BUILD)/placement_bad.odb $(PNR) scripts/check_placement.tcl > $(REPORTS)/placement_bad_check.log 2>&1; then \
	    cat $(REPORTS)/placement_bad_check.log; echo "check_placement.tcl passed a bad placement"; exit 1; \
	else grep -A12 "PLACEMENT CHECK FAIL" $(REPORTS)/placement_bad_check.log && echo "check_placement.tcl failed the bad placement, as it must"; fi

# PICTURE
picture: doc/placed.png

doc/placed.png: $(RESULTS)/3_5_place_dp.odb scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DEFS)/3_5_place_dp.def PICTURE_LEFS="$(CELL_LEFS)" PICTURE=$@ \
	    openroad -no_init -threads $(NUM_CORES) -exit scripts/save_picture.tcl > $(REPORTS)/picture.log 2>&1 \
	    || (tail -10 $(REPORTS)/picture.log; exit 1)
	python3 -c "import os, sys; size = os.path.getsize('$@'); print('$@', size, 'bytes'); sys.exit(size > 300000)"

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:

# CONSTRAINT CHECK ON A BAD INPUT
# The bad file leaves out the stream ports and names a port that does not exist.
check-constraints-bad: $(SYNTH_NETLIST)
	@mkdir -p $(REPORTS)
	if CHECK_DESIGN=$(SYNTH_NETLIST) CHECK_SDC=tests/cases/constraints_bad_func.sdc \
	    $(PNR) scripts/check_constraints.tcl > $(REPORTS)/constraints_bad.log 2>&1; then \
	    tail -5 $(REPORTS)/constraints_bad.log; echo "check_constraints.tcl passed a bad constraint file"; exit 1; \
	else grep -m1 "CONSTRAINTS FAIL" $(REPORTS)/constraints_bad.log && echo "check_constraints.tcl failed the bad constraint file, as it must"; fi

# CONTINUOUS INTEGRATION
ci:
	scripts/run_ci.sh

.PHONY: ci check-constraints-bad
