.DEFAULT_GOAL := place

include tools/tools.mk
SIM_DIR := build/sim
include tools/sim.mk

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
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %fast_1p32V_m55C.lib,$(SRAM_LIBS))
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

ORFS_WORK := $(abspath $(FLOW_BUILD))/orfs
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/gavelo_bin/base
GENERATED := $(abspath $(FLOW_BUILD))/generated
KEYS := $(FLOW_BUILD)/keys
DEFS := $(FLOW_BUILD)/def
REPORTS := $(FLOW_BUILD)/reports
# The layout's own final views are made in LAYOUT_FINAL. FINAL names the views that the
# measurements and the hand-off read, and is set to another release's folder for it.
LAYOUT_FINAL := $(FLOW_BUILD)/final
FINAL := $(LAYOUT_FINAL)
# The outline is frozen: a die of 1.6:1 at 53% of the frozen netlist's cells and the
# macros over the core, as flow/floorplan.py derives it without --core (doc/plan.rst). It
# no longer follows the netlist's area.
FLOORPLAN_OPTIONS ?= --core 2140.80,1315.44

export CONSTRAINTS_DIR := $(CURDIR)/constraints

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(ORFS_WORK) GENERATED_DIR=$(GENERATED) SRAM_LIB_DIR=$(SRAM_LIB_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_TIMING_SDC=$(abspath $(FLOW_SDC))
PNR := $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

.PHONY: floorplan global-place place cts global-route route gds layout density density-bad stage-timing layout-picture layout-report timing ci-place check-floorplan check-floorplan-bad check-placement-bad picture clean-flow FORCE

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
	@mkdir -p $(KEYS) $(dir $(1))
	@sha256sum $(2) /dev/null > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "key changed: $(notdir $(1))"; fi
endef

$(KEYS)/floorplan_generator.key: FORCE $(FLOW_NETLIST) $(SLOW_LIBS)
	$(call update_key,$@,$(FLOW_NETLIST) flow/floorplan.py $(SRAM_LEFS) $(SLOW_LIBS),$(FLOORPLAN_OPTIONS))

$(addprefix $(GENERATED)/,floorplan.json outline.mk macros.tcl pins.tcl) &: $(KEYS)/floorplan_generator.key
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --liberty $(word 1,$(SLOW_LIBS)) \
	    $(addprefix --macro-lef ,$(SRAM_LEFS)) --out $(GENERATED) $(FLOORPLAN_OPTIONS)

# Settings that the grade passes to the flow beside its files, in every stage's key.
FLOW_KEY_SETTINGS = $(if $(SPEED_GRADE), grade $(SPEED_GRADE) spare_apb_flops $(SPARE_APB_FLOPS) sdc_after_parasitics $(SDC_AFTER_PARASITICS) test_hold_margin $(TEST_HOLD_MARGIN) hold_missed_only $(HOLD_MISSED_ONLY))$(if $(LOW_POWER), low_power $(LOW_POWER) spare_flop_clock $(SPARE_FLOP_CLOCK) port_hold $(PORT_HOLD_PORTS) $(PORT_HOLD_MARGIN))

# STAGES
# Stage name, its own inputs, the stage before it, and the steps of the stock flow that
# it runs (copies of its results under the stock flow's names included).
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
    4_1_cts 5_1_grt 5_1_test_hold 5_2_route 5_3_fillcell 6_final

inputs_1_synth := $(FLOW_NETLIST) $(wildcard constraints/*.sdc) $(FLOW_CONFIG) tools/tools.mk $(SRAM_LIBS)
inputs_2_1_floorplan := $(GENERATED)/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl
inputs_2_2_floorplan_macro := $(GENERATED)/macros.tcl flow/channel_regions.tcl flow/macro_pin_cells.tcl
inputs_2_3_floorplan_tapcell := flow/macro_rows.tcl
inputs_2_4_floorplan_pdn := flow/pdn.tcl flow/power_taps.tcl
inputs_3_1_place_gp_skip_io := flow/scan_stitch.tcl
inputs_3_2_place_iop := $(GENERATED)/pins.tcl $(PIN_PLACEMENT)
inputs_3_3_place_gp := flow/pin_flops.tcl flow/macro_pin_cells.tcl
inputs_3_4_place_resized :=
inputs_3_5_place_dp := flow/repair_setup.tcl flow/layer_rc_signoff.tcl
inputs_4_1_cts := flow/layer_rc_signoff.tcl flow/pre_cts.tcl flow/spare_cells.tcl flow/macro_clock_gates.tcl flow/post_cts.tcl tools/hold_repair.tcl
inputs_5_1_grt := flow/layer_rc_signoff.tcl flow/pre_grt.tcl flow/post_grt.tcl tools/hold_repair.tcl
inputs_5_1_test_hold := flow/layer_rc_signoff.tcl flow/test_mode_hold.tcl tools/hold_repair.tcl constraints/shift.sdc constraints/capture.sdc
inputs_5_2_route := flow/decap.tcl
inputs_5_3_fillcell :=
inputs_6_final :=

previous_2_1_floorplan := 1_synth
previous_2_2_floorplan_macro := 2_1_floorplan
previous_2_3_floorplan_tapcell := 2_2_floorplan_macro
previous_2_4_floorplan_pdn := 2_3_floorplan_tapcell
previous_3_1_place_gp_skip_io := 2_4_floorplan_pdn
previous_3_2_place_iop := 3_1_place_gp_skip_io
previous_3_3_place_gp := 3_2_place_iop
previous_3_4_place_resized := 3_3_place_gp
previous_3_5_place_dp := 3_4_place_resized
previous_4_1_cts := 3_5_place_dp
previous_5_1_grt := 4_1_cts
previous_5_1_test_hold := 5_1_grt
previous_5_2_route := 5_1_test_hold
previous_5_3_fillcell := 5_2_route
previous_6_final := 5_3_fillcell

steps_1_synth := do-1_synth
steps_2_4_floorplan_pdn := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
steps_3_5_place_dp := do-3_5_place_dp do-3_place do-3_place.sdc
steps_4_1_cts := do-4_1_cts do-4_cts
steps_5_3_fillcell := do-5_3_fillcell do-5_route do-5_route.sdc
steps_6_final := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Hold in the test modes is repaired on the global routes in sessions of our own, one a
# mode, starting from a copy of the global route's own database. The stock flow's
# detailed routing reads the result under the global route's name, with the date of this
# stage's database so that make sees both as current.
command_5_1_grt = $(ORFS) do-5_1_grt && cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_routes.odb
command_5_1_test_hold = cp $(RESULTS)/5_1_grt_routes.odb $(RESULTS)/5_1_test_hold.odb && \
    $(foreach mode,capture shift,STAGE_DB=$(RESULTS)/5_1_test_hold.odb TIMING_SDC=constraints/$(mode).sdc TEST_HOLD_MARGIN=$(TEST_HOLD_MARGIN) \
        $(if $(PORT_HOLD_MARGIN),PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) PORT_HOLD_PORTS='$(PORT_HOLD_PORTS)') \
        SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
        $(PNR) flow/test_mode_hold.tcl > $(DEFS)/5_1_test_hold_$(mode).log 2>&1 &&) \
    cp -p $(RESULTS)/5_1_test_hold.odb $(RESULTS)/5_1_grt.odb

# The test modes keep the functional repair's hold margin (flow/config.mk).
TEST_HOLD_MARGIN ?= 0.1

# Release 2.1 times every corner, in the stock flow's steps and in the sessions here, with
# wire values fitted to the sign-off's extraction, the slow corner with its maximum
# capacitance and the fast one with its minimum. Its test-mode sessions also repair the
# paths from the APB ports to 0.1 ns of hold (flow/test_mode_hold.tcl).
ifeq ($(LOW_POWER),1)
export FLOW_RC_TCL := $(CURDIR)/flow/layer_rc_signoff.tcl
PORT_HOLD_PORTS := apb_*
PORT_HOLD_MARGIN := 0.1
endif

# Detailed routing is the one step that runs on eight threads.
threads_5_2_route := 8

define stage
$(KEYS)/$(1).key: FORCE $(if $(previous_$(1)),$(KEYS)/$(previous_$(1)).key) $(filter $(FLOW_NETLIST) $(GENERATED)/% $(SRAM_LIB_DIR)/%,$(inputs_$(1)))
	$$(call update_key,$$@,$(inputs_$(1)) $(if $(previous_$(1)),$(KEYS)/$(previous_$(1)).key),$(1)$(FLOW_KEY_SETTINGS))

$(RESULTS)/$(1).odb: $(KEYS)/$(1).key $(if $(previous_$(1)),$(RESULTS)/$(previous_$(1)).odb)
	@mkdir -p $(DEFS)
	@date +%s > $(DEFS)/$(1).start
	$(or $(command_$(1)),$(ORFS) $(if $(threads_$(1)),NUM_CORES=$(threads_$(1))) $(or $(steps_$(1)),do-$(1)))
	@echo "$(1): $$$$(( $$$$(date +%s) - $$$$(cat $(DEFS)/$(1).start) )) s" | tee $(DEFS)/$(1).time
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
cts: $(RESULTS)/4_1_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(LAYOUT_FINAL)/gavelo_bin.def $(LAYOUT_FINAL)/gavelo_bin.v $(LAYOUT_FINAL)/spare_cells.txt stage-timing layout-report
gds: $(LAYOUT_FINAL)/gavelo_bin.gds density
layout: route gds layout-picture

# FINAL VIEWS
# The routed DEF and netlist come from the final stage. Fill cells are in the DEF, and
# metal and active fill go into the GDS alone.
$(LAYOUT_FINAL)/gavelo_bin.def $(LAYOUT_FINAL)/gavelo_bin.v &: $(RESULTS)/6_final.odb
	@mkdir -p $(LAYOUT_FINAL)
	cp $(RESULTS)/6_final.def $(LAYOUT_FINAL)/gavelo_bin.def
	cp $(RESULTS)/6_final.v $(LAYOUT_FINAL)/gavelo_bin.v

# The stock flow streams the routed DEF with the cells' and macros' GDS.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	@date +%s > $(DEFS)/gds.start
	$(ORFS) do-gds
	@echo "gds merge: $$(( $$(date +%s) - $$(cat $(DEFS)/gds.start) )) s" | tee $(DEFS)/gds.time

$(LAYOUT_FINAL)/gavelo_bin.gds: $(RESULTS)/6_final.gds flow/metal_fill.py
	@mkdir -p $(LAYOUT_FINAL)
	@date +%s > $(DEFS)/fill.start
	python3 flow/metal_fill.py --gds $< --out $@ > $(REPORTS)/metal_fill.log 2>&1 \
	    || (tail -20 $(REPORTS)/metal_fill.log; exit 1)
	tail -12 $(REPORTS)/metal_fill.log
	@echo "fill: $$(( $$(date +%s) - $$(cat $(DEFS)/fill.start) )) s" | tee $(DEFS)/fill.time

# PICTURE OF THE ROUTED LAYOUT
LAYOUT_PICTURE ?= doc/layout.png
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_FINAL)/gavelo_bin.def flow/layout_picture.py
	@mkdir -p $(REPORTS)
	python3 flow/layout_picture.py --def $(LAYOUT_FINAL)/gavelo_bin.def --lef $(CELL_LEFS) --out $@ \
	    > $(REPORTS)/layout_picture.log 2>&1 || (tail -10 $(REPORTS)/layout_picture.log; exit 1)
	python3 -c "import os, sys; size = os.path.getsize('$@'); print('$@', size, 'bytes'); sys.exit(size > 300000)"

# LAYOUT FIGURES
# Areas by kind, decap share, spare share and reach, buffers at the macro inputs and
# clock fanout, on the final database, with the spare-cell map of where each group stands.
layout-report: $(REPORTS)/layout.txt

$(REPORTS)/layout.txt $(LAYOUT_FINAL)/spare_cells.txt &: $(RESULTS)/6_final.odb flow/report_layout.tcl
	@mkdir -p $(REPORTS) $(LAYOUT_FINAL)
	STAGE_DB=$< REPORT_FILE=$(REPORTS)/layout.txt SPARE_MAP=$(LAYOUT_FINAL)/spare_cells.txt $(PNR) flow/report_layout.tcl \
	    > $(REPORTS)/layout_report.log 2>&1 || (tail -10 $(REPORTS)/layout_report.log; exit 1)
	cat $(REPORTS)/layout.txt

# DENSITY
# The kit's density rules on the filled GDS. Every marker fails.
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

density: $(REPORTS)/density.lyrdb

$(REPORTS)/density.lyrdb: $(LAYOUT_FINAL)/gavelo_bin.gds
	@mkdir -p $(REPORTS)
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=gavelo_bin -rd report=$(abspath $@).new \
	    -rd threads=$(NUM_CORES) -rd log=$(abspath $(REPORTS))/density.log > $(REPORTS)/density_run.log 2>&1 \
	    || (tail -20 $(REPORTS)/density_run.log; exit 1)
	python3 flow/count_markers.py $@.new
	mv $@.new $@

# The marker count must fail on a report with one marker, and on one that does not parse.
density-bad:
	@mkdir -p $(REPORTS)
	printf '<report-database><items><item><category>M1.j</category></item></items></report-database>\n' > $(REPORTS)/marker_bad.lyrdb
	printf '<report-database><items>\n' > $(REPORTS)/marker_broken.lyrdb
	for report in $(REPORTS)/marker_bad.lyrdb $(REPORTS)/marker_broken.lyrdb; do \
	    if python3 flow/count_markers.py $$report > $(REPORTS)/marker_bad.log 2>&1; then \
	        cat $(REPORTS)/marker_bad.log; echo "count_markers.py passed $$report"; exit 1; \
	    else tail -1 $(REPORTS)/marker_bad.log; echo "count_markers.py failed $$report, as it must"; fi; \
	done

# STAGE TIMING
# Setup and hold of every mode at each corner after each stage, with the stage's own
# parasitics: placement estimates after the tree, global routes, then extraction.
STAGE_MODES := func bist shift capture
TIMED_STAGES := 4_1_cts 5_1_test_hold 6_final

stage-timing: $(foreach stage,$(TIMED_STAGES),$(REPORTS)/$(stage)/timing.txt)

define stage_timing
$(REPORTS)/$(1)/timing.txt: $(RESULTS)/$(1).odb flow/report_stage_timing.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(REPORTS)/$(1)
	for mode in $(STAGE_MODES); do for corner in slow fast; do \
	    libs="$$$$(if [ $$$$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)"; \
	    TIMING_MODE=$$$$mode TIMING_CORNER=$$$$corner TIMING_STAGE=$(1) REPORT_DIR=$(REPORTS)/$(1) STAGE_DB=$(RESULTS)/$(1).odb \
	        TIMING_SDC=constraints/$$$$mode.sdc TIMING_LIBS="$$$$libs" PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(PNR) flow/report_stage_timing.tcl \
	        > $(REPORTS)/$(1)/timing_$$$${mode}_$$$$corner.log 2>&1 || { tail -20 $(REPORTS)/$(1)/timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $(REPORTS)/$(1)/timing_*_*.txt | tee $$@
endef
$(foreach stage,$(TIMED_STAGES),$(eval $(call stage_timing,$(stage))))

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
	    --lef $(CELL_LEFS) --config $(FLOW_CONFIG) --routing flow/fastroute.tcl $(if $(FLOORPLAN_UTILIZATION),--utilization $(FLOORPLAN_UTILIZATION))

check-floorplan: $(RESULTS)/3_5_place_dp.odb
	python3 scripts/check_floorplan.py --def $(DEFS)/3_5_place_dp.def --floorplan-def $(DEFS)/2_4_floorplan_pdn.def \
	    --lef $(CELL_LEFS) --config $(FLOW_CONFIG) --routing flow/fastroute.tcl $(if $(FLOORPLAN_UTILIZATION),--utilization $(FLOORPLAN_UTILIZATION))

# The bad case must fail, with the reasons printed.
check-floorplan-bad:
	@mkdir -p $(REPORTS)
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --floorplan-def tests/cases/floorplan_bad/placed.def --lef $(CELL_LEFS) \
	    --config tests/cases/floorplan_bad/config.mk --routing tests/cases/floorplan_bad/fastroute.tcl \
	    > $(REPORTS)/floorplan_bad.log 2>&1; then \
	    cat $(REPORTS)/floorplan_bad.log; echo "check_floorplan.py passed a bad layout"; exit 1; \
	else grep -A20 "FLOORPLAN CHECK FAIL: [0-9]* problems" $(REPORTS)/floorplan_bad.log \
	    && grep -q "die aspect" $(REPORTS)/floorplan_bad.log && grep -q "floorplan utilization" $(REPORTS)/floorplan_bad.log \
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
	if CHECK_DESIGN=$(SYNTH_NETLIST) CHECK_SDC=tests/cases/constraints_bad_unclocked.sdc \
	    $(PNR) scripts/check_constraints.tcl > $(REPORTS)/constraints_bad_unclocked.log 2>&1; then \
	    tail -5 $(REPORTS)/constraints_bad_unclocked.log; echo "check_constraints.tcl passed registers without a clock"; exit 1; \
	else grep -q "check_setup: .*unclocked register" $(REPORTS)/constraints_bad_unclocked.log \
	    && echo "check_constraints.tcl failed the registers without a clock, as it must"; fi

# PATH CLASSES
# Every setup endpoint of the final database under PATH_CLASSES_THRESHOLD ns of slack, by class
# (south inputs, px_ready, north ports, reset release and recovery, gate enables, SRAM reads and
# writes, west ports, register to register), for func and bist at the slow corner with the
# flow's extraction. Each mode leaves the raw list (paths_MODE_slow.raw), the full paths under
# the threshold (paths_MODE_slow.rpt), the class table (classes_MODE_slow.txt) and one line per
# endpoint under the threshold (detail_MODE_slow.txt). It needs the layout (make layout).
PATH_CLASSES_THRESHOLD ?= 1.07
PATH_CLASSES_MODES := func bist
PATH_CLASSES_DB ?= $(RESULTS)/6_final.odb
# extraction, or a SPEF file such as the sign-off run's
PATH_CLASSES_PARASITICS ?= extraction
PATH_CLASSES_DIR ?= $(REPORTS)/path_classes
PATH_CLASSES_CASE := tests/cases/path_classes_bad

.PHONY: path-classes path-classes-bad
path-classes:
	@test -f $(PATH_CLASSES_DB) || { echo "path-classes: no $(PATH_CLASSES_DB); make layout first"; exit 1; }
	@mkdir -p $(PATH_CLASSES_DIR)
	@for mode in $(PATH_CLASSES_MODES); do \
	    name=$(PATH_CLASSES_DIR)/paths_$${mode}_slow; \
	    STAGE_DB=$(PATH_CLASSES_DB) TIMING_SDC=constraints/$$mode.sdc TIMING_MODE=$$mode TIMING_CORNER=slow \
	        TIMING_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(PATH_CLASSES_PARASITICS) \
	        PATH_THRESHOLD_NS=$(PATH_CLASSES_THRESHOLD) PATH_REPORT=$$name.raw \
	        $(PNR) flow/report_path_classes.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
	    grep "^PATHS" $$name.log; \
	    python3 scripts/path_classes.py $$name.raw --threshold $(PATH_CLASSES_THRESHOLD) \
	        --table $(PATH_CLASSES_DIR)/classes_$${mode}_slow.txt --detail $(PATH_CLASSES_DIR)/detail_$${mode}_slow.txt \
	        > /dev/null || exit 1; \
	    cat $(PATH_CLASSES_DIR)/classes_$${mode}_slow.txt; echo; \
	done

# The classifier must give the good list's classes, line for line, and refuse the list with
# a line cut off (exit 2), naming that line. Neither needs a layout.
path-classes-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/path_classes.py $(PATH_CLASSES_CASE)/good.raw --threshold 100 \
	    --detail $(MEASURE)/path_classes_good.txt > $(MEASURE)/path_classes_good.log 2>&1 \
	    || { cat $(MEASURE)/path_classes_good.log; echo "path_classes_good: the good list failed"; exit 1; }
	diff $(PATH_CLASSES_CASE)/expected_detail.txt $(MEASURE)/path_classes_good.txt \
	    || { echo "path_classes_good: classes differ from $(PATH_CLASSES_CASE)/expected_detail.txt"; exit 1; }
	@echo "path_classes_good: the good list gives its classes, as it must"
	$(call expect_exit,path_classes_bad,python3 scripts/path_classes.py $(PATH_CLASSES_CASE)/bad.raw,2)
	grep -q "CANNOT READ: line 10: no start" $(MEASURE)/path_classes_bad.log

# PORT PATHS
# The least setup and hold slack of the paths to and from the ports in every mode and
# corner, timed on the sign-off run's extraction. Release 2.1 keeps 0.05 ns on each, so
# that the chip's balance to its timing models may err by that much.
PORT_PATHS_LEAST ?= 0.05
PORT_PATHS_DIR ?= $(MEASURE)/port_paths
PORT_PATHS_MODES := func shift bist capture
PORT_PATHS_CASE := tests/cases/port_paths_bad

.PHONY: port-paths port-paths-bad
port-paths:
	@test -f $(HANDOFF_DB) || { echo "port-paths: no $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(PORT_PATHS_DIR)
	@for mode in $(PORT_PATHS_MODES); do for corner in slow fast; do \
	    name=$(PORT_PATHS_DIR)/$${mode}_$$corner; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(HANDOFF_SPEF_slow); else libs="$(FAST_LIBS)"; spef=$(HANDOFF_SPEF_fast); fi; \
	    STAGE_DB=$(HANDOFF_DB) TIMING_SDC=constraints/$$mode.sdc TIMING_MODE=$$mode TIMING_LIBS="$$libs" PARASITICS=$$spef \
	        PORT_REPORT=$$name.txt $(PNR) flow/report_port_paths.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
	done; done
	python3 scripts/port_paths.py $(foreach mode,$(PORT_PATHS_MODES),$(PORT_PATHS_DIR)/$(mode)_slow.txt $(PORT_PATHS_DIR)/$(mode)_fast.txt) \
	    --least $(PORT_PATHS_LEAST) > $(PORT_PATHS_DIR)/summary.txt; status=$$?; cat $(PORT_PATHS_DIR)/summary.txt; exit $$status

# The check must pass the good report, fail the one with a port path at +0.003 ns (exit 1)
# and refuse the one cut off before its END line (exit 2).
port-paths-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/port_paths.py $(PORT_PATHS_CASE)/good_fast.txt > $(MEASURE)/port_paths_good.log 2>&1 \
	    || { cat $(MEASURE)/port_paths_good.log; echo "port_paths_good: the good report failed"; exit 1; }
	$(call expect_exit,port_paths_thin,python3 scripts/port_paths.py $(PORT_PATHS_CASE)/thin_fast.txt,1)
	grep -q "below 0.05 ns: func fast hold 0.0030 ns: scan_in\[6\]" $(MEASURE)/port_paths_thin.log
	$(call expect_exit,port_paths_cut,python3 scripts/port_paths.py $(PORT_PATHS_CASE)/cut_fast.txt,2)
	grep -q "no END line" $(MEASURE)/port_paths_cut.log

# INSERTION DELAY
# Release 2.1's mean pix_clk insertion delay at the slow corner in func may exceed release
# 2.0's by 0.15 ns at most, both as make measure-clock gives them on the sign-off extraction.
INSERTION_REFERENCE ?= build/measure_160mhz/clock.txt
INSERTION_LONGER := 0.15
INSERTION_CASE := tests/cases/insertion_bad

.PHONY: insertion-check insertion-check-bad
insertion-check:
	python3 scripts/check_insertion.py --report $(MEASURE)/clock.txt --reference $(INSERTION_REFERENCE) --longer $(INSERTION_LONGER)

# The check must pass a layout 0.1 ns longer, fail one 0.2 ns longer (exit 1) and refuse a
# clock report without its verdict line (exit 2).
insertion-check-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/check_insertion.py --report $(INSERTION_CASE)/longer_0p10.txt --reference $(INSERTION_CASE)/reference.txt \
	    --longer $(INSERTION_LONGER) > $(MEASURE)/insertion_good.log 2>&1 \
	    || { cat $(MEASURE)/insertion_good.log; echo "insertion_good: the good case failed"; exit 1; }
	$(call expect_exit,insertion_long,python3 scripts/check_insertion.py --report $(INSERTION_CASE)/longer_0p20.txt --reference $(INSERTION_CASE)/reference.txt --longer $(INSERTION_LONGER),1)
	grep -q "INSERTION FAIL: +0.200 ns longer" $(MEASURE)/insertion_long.log
	$(call expect_exit,insertion_cut,python3 scripts/check_insertion.py --report $(INSERTION_CASE)/cut.txt --reference $(INSERTION_CASE)/reference.txt --longer $(INSERTION_LONGER),2)
	grep -q "no verdict line" $(MEASURE)/insertion_cut.log

# WIRE VALUES OF RELEASE 2.1
# flow/layer_rc_signoff.tcl is fitted to release 2.0's sign-off extraction by the command in
# its second line. The fit must refuse a SPEF of another block and a DEF too small to fit.
LAYER_RC_CASE := tests/cases/layer_rc_bad
layer_rc_case = python3 scripts/fit_layer_rc.py --def $(LAYER_RC_CASE)/small.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    --spef slow=$(LAYER_RC_CASE)/$(1) --platform-rc $(PLATFORM_DIR)/setRC.tcl --out $(MEASURE)/layer_rc_bad.tcl

.PHONY: layer-rc-bad
layer-rc-bad:
	@mkdir -p $(MEASURE)
	$(call expect_exit,layer_rc_other_block,$(call layer_rc_case,other_block.spef),1)
	grep -q "do not belong together" $(MEASURE)/layer_rc_other_block.log
	$(call expect_exit,layer_rc_too_few,$(call layer_rc_case,small.spef),1)
	grep -q "too few data nets to fit" $(MEASURE)/layer_rc_too_few.log

# CONTINUOUS INTEGRATION
ci:
	scripts/run_ci.sh

.PHONY: ci check-constraints-bad

# MEASUREMENTS
# The project's own figures on the final layout, for the targets that the sign-off command
# does not measure. The clock and drop figures read the sign-off run's parasitics and report.
MEASURE := build/measure
SIGNOFF_CONFIG ?= signoff/gavelo_bin.toml
SIGNOFF_OUT ?= build/signoff/gavelo_bin
MEASURE_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
MEASURE_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
MEASURE_SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
MEASURE_FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: measure measure-layout measure-power-sources measure-outline measure-decap-fill measure-spares measure-topmetal2 measure-clock measure-ir-drop measure-bad signoff

measure-layout: measure-outline measure-decap-fill measure-spares measure-topmetal2 measure-power-sources
measure: measure-layout measure-clock measure-ir-drop

measure-outline:
	python3 scripts/measure_outline.py --floorplan $(DEFS)/2_4_floorplan_pdn.def --final $(FINAL)/gavelo_bin.def --lef $(CELL_LEFS) \
	    $(if $(FLOORPLAN_UTILIZATION),--utilization $(FLOORPLAN_UTILIZATION))

# The drop analysis must feed the grid at the layout's own taps.
measure-power-sources:
	python3 scripts/check_power_sources.py --def $(FINAL)/gavelo_bin.def --config $(SIGNOFF_CONFIG)

measure-decap-fill:
	python3 scripts/measure_decap_fill.py --def $(FINAL)/gavelo_bin.def --lef $(CELL_LEFS)

# The map is copied only when its text changes, since the metal-only change reads it.
measure-spares:
	@mkdir -p $(MEASURE)
	python3 scripts/measure_spares.py --def $(FINAL)/gavelo_bin.def --lef $(CELL_LEFS) --map $(MEASURE)/gavelo_bin.spares.txt \
	    --clock-map $(MEASURE)/gavelo_bin.spare_clocks.txt $(if $(SPARE_APB_FLOPS),--expect-apb-flops $(SPARE_APB_FLOPS)) \
	    $(if $(SPARE_FLOP_CLOCK),--use-column)
	cmp -s $(MEASURE)/gavelo_bin.spares.txt $(FINAL)/gavelo_bin.spares.txt || cp $(MEASURE)/gavelo_bin.spares.txt $(FINAL)/gavelo_bin.spares.txt

measure-topmetal2:
	python3 scripts/measure_topmetal2.py --gds $(FINAL)/gavelo_bin.gds

measure-clock:
	@mkdir -p $(MEASURE)
	python3 scripts/measure_clock.py --def $(FINAL)/gavelo_bin.def --lef $(CELL_LEFS) \
	    --slow-libs $(MEASURE_SLOW_LIBS) --fast-libs $(MEASURE_FAST_LIBS) \
	    --slow-spef $(MEASURE_SLOW_SPEF) --fast-spef $(MEASURE_FAST_SPEF) --work $(MEASURE)/clock > $(MEASURE)/clock.txt; \
	    status=$$?; cat $(MEASURE)/clock.txt; exit $$status

measure-ir-drop:
	python3 scripts/measure_ir_drop.py --report $(SIGNOFF_OUT)/report.json

# Each check must fail on its bad input with exit 1 (a measured miss); exit 2, a check that
# could not measure, is expected only of the drop check's input that lacks the ir check.
define expect_exit
	@$(2) > $(MEASURE)/$(1).log 2>&1; status=$$?; tail -3 $(MEASURE)/$(1).log; \
	    if [ $$status -eq $(3) ]; then echo "$(1): failed with exit $$status, as it must"; \
	    else echo "$(1): exit $$status, expected $(3)"; exit 1; fi
endef

measure-bad:
	@mkdir -p $(MEASURE)
	$(call expect_exit,outline_bad,python3 scripts/measure_outline.py --floorplan tests/cases/outline_bad/floorplan.def --lef $(CELL_LEFS),1)
	grep -q "die aspect" $(MEASURE)/outline_bad.log && grep -q "floorplan utilization" $(MEASURE)/outline_bad.log \
	    && echo "outline_bad: the die aspect and the utilization both failed"
	$(call expect_exit,power_sources_bad,python3 scripts/check_power_sources.py --def tests/cases/power_sources_bad/taps.def --config tests/cases/power_sources_bad/sources.toml,1)
	$(call expect_exit,decap_fill_bad,python3 scripts/measure_decap_fill.py --def tests/cases/decap_fill_bad/window.def --lef $(CELL_LEFS),1)
	$(call expect_exit,spares_bad,python3 scripts/measure_spares.py --def tests/cases/spares_bad/window.def --lef $(CELL_LEFS) --map $(MEASURE)/spares_bad.txt,1)
	python3 scripts/measure_spares.py --def tests/cases/spares_bad/no_apb_flops.def --lef $(CELL_LEFS) --map $(MEASURE)/no_apb_flops.txt > $(MEASURE)/no_apb_flops_plain.log
	$(call expect_exit,no_apb_flops,python3 scripts/measure_spares.py --def tests/cases/spares_bad/no_apb_flops.def --lef $(CELL_LEFS) --map $(MEASURE)/no_apb_flops.txt --expect-apb-flops 2,1)
	grep -q "free spare flops on the APB clock" $(MEASURE)/no_apb_flops.log && echo "no_apb_flops: the APB flop count failed"
	$(call expect_exit,topmetal2_bad,python3 scripts/measure_topmetal2.py --def tests/cases/topmetal2_bad/ring_4um.def,1)
	$(call expect_exit,clock_bad,python3 scripts/measure_clock.py --def tests/cases/clock_bad/small.def --lef $(CELL_LEFS) --slow-libs $(MEASURE_SLOW_LIBS) --fast-libs $(MEASURE_FAST_LIBS) --slow-spef tests/cases/clock_bad/small.spef --fast-spef tests/cases/clock_bad/small.spef --constraints tests/cases/clock_bad --modes func --work $(MEASURE)/clock_bad,1)
	$(call expect_exit,ir_drop_bad,python3 scripts/measure_ir_drop.py --report tests/cases/ir_drop_bad/report_without_ir.json,2)

# SIGN-OFF
# The whole sign-off of release 1.0 on the filled GDS, then the project's own simulations and
# measurements and the hand-off views; then the same for release 1.1, the metal-only change
# on 1.0's routed database, into folders of its own; then release 2.0, the 160 MHz grade,
# release 2.1, its low-power build, and release 2.2, release 2.1 with its BIST results mended,
# each with its own checks, hand-off and abstract comparison. The own checks run even where the
# command fails, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, each release under its own name.
SIGNOFF_FLAGS ?=
ECO_OWN_CHECKS = FINAL=$(ECO_FINAL) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_CONFIG=signoff/gavelo_bin_eco1.toml \
    SCAN_DEF=$(ECO_FINAL)/gavelo_bin.def SIM_DIR=build/v3_eco1 MEASURE=build/measure_eco1 \
    XCHECK_NETLIST=$(ECO_SYNTH) SIM_RTL_FILES="$(eco_rtl)"

signoff: layout eco grade-layout lp-layout r22-layout
	status=0; \
	signoff run signoff/gavelo_bin.toml -D layout=$(FLOW_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan-sim xcheck xcheck-layout measure SCAN_DEF=$(FINAL)/gavelo_bin.def || status=1; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/gavelo_bin_eco1.toml -D layout=$(FLOW_BUILD) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-check scan-sim xcheck xcheck-layout measure $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) handoff-eco || status=1; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -D layout=$(GRADE_FLOW) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) handoff-grade || status=1; \
	$(MAKE) compare-abstract || status=1; \
	signoff run signoff/gavelo_bin_$(LP_GRADE).toml -D layout=build/flow_$(LP_GRADE) --out build/signoff/gavelo_bin_$(LP_GRADE) \
	    $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) lp-own-checks || status=1; \
	$(MAKE) lp-port-paths || status=1; \
	$(MAKE) lp-insertion-check || status=1; \
	$(MAKE) handoff-lp || status=1; \
	$(MAKE) compare-abstract-lp || status=1; \
	signoff run signoff/gavelo_bin_$(R22_GRADE).toml -D layout=build/flow_$(R22_GRADE) --out build/signoff/gavelo_bin_$(R22_GRADE) \
	    $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) r22-own-checks || status=1; \
	$(MAKE) r22-port-paths || status=1; \
	$(MAKE) r22-insertion-check || status=1; \
	$(MAKE) r22-late-exit || status=1; \
	$(MAKE) handoff-r22 || status=1; \
	$(MAKE) compare-abstract-r22 || status=1; \
	exit $$status

# HAND-OFF
# Views of the block for chip integration, from the final database and the sign-off run's
# extraction and drop report. Nothing here remakes the layout or the sign-off, so each input
# must be there already, and the sign-off run must have read the layout as it stands. Each
# mode's constraints are written on the slow extraction and read back on the handed-off
# netlist, where every warning fails.
HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_DB := $(RESULTS)/6_final.odb
HANDOFF_MODES := func shift bist capture
# Timing models: func, and shift for the test modes. capture gives the same arcs as shift to
# 0.2 ps on L12 (the scan flops' data and scan inputs are both checked whatever scan_en holds,
# and both test modes clock everything on pix_clk at 40 ns), so the shift models stand for it,
# and compare-models holds them to capture's flat timing too.
HANDOFF_MODELS := func shift
FLAT_MODES := func shift capture
model_of_shift := shift
model_of_capture := shift
model_of_func := func
HANDOFF_LIBS_slow := $(SLOW_LIBS)
HANDOFF_LIBS_fast := $(FAST_LIBS)
HANDOFF_SPEF_slow := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_fast := $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
HANDOFF_INPUTS := $(HANDOFF_DB) $(FINAL)/gavelo_bin.def $(FINAL)/gavelo_bin.gds $(FINAL)/gavelo_bin.v \
    $(FINAL)/gavelo_bin.spares.txt $(FINAL)/spare_cells.txt $(SIGNOFF_OUT)/report.json \
    $(if $(SPARE_APB_FLOPS),$(MEASURE)/gavelo_bin.spare_clocks.txt) \
    $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(SLOW_LIBS) $(FAST_LIBS) $(CELL_LEFS)
view_session = VIEW_DB=$(HANDOFF_DB) VIEW_LIBS="$(HANDOFF_LIBS_$(1))" VIEW_SPEF=$(HANDOFF_SPEF_$(1))
final_db := $(HANDOFF_DB:$(CURDIR)/%=%)

.PHONY: handoff handoff-eco check-views-bad compare-models check-models-bad host-read check-host-bad

handoff-eco:
	$(MAKE) --no-print-directory handoff FINAL=$(ECO_FINAL) HANDOFF_DB=$(ECO_RESULTS)/6_final.odb SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	    HANDOFF=$(ECO_HANDOFF) HANDOFF_LOGS=$(ECO_HANDOFF)_logs MEASURE=build/measure_eco1

handoff:
	@for input in $(HANDOFF_INPUTS); do [ -f $$input ] || { echo "handoff: missing $$input"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)

	cp $(FINAL)/gavelo_bin.gds $(FINAL)/gavelo_bin.v $(HANDOFF)/
	cp $(HANDOFF_SPEF_slow) $(HANDOFF)/gavelo_bin_slow.spef
	cp $(HANDOFF_SPEF_fast) $(HANDOFF)/gavelo_bin_fast.spef
	cp $(FINAL)/gavelo_bin.spares.txt $(HANDOFF)/gavelo_bin_spares.txt
	cp $(FINAL)/spare_cells.txt $(HANDOFF)/gavelo_bin_spare_groups.txt
	$(if $(SPARE_APB_FLOPS),cp $(MEASURE)/gavelo_bin.spare_clocks.txt $(HANDOFF)/gavelo_bin_spare_clocks.txt)
	python3 scripts/measure_ir_drop.py --report $(SIGNOFF_OUT)/report.json > $(HANDOFF)/gavelo_bin_ir_drop.txt \
	    || { cat $(HANDOFF)/gavelo_bin_ir_drop.txt; exit 1; }

	VIEW_DB=$(HANDOFF_DB) VIEW_LEF=$(HANDOFF)/gavelo_bin.lef $(PNR) flow/write_abstract.tcl \
	    > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -10 $(HANDOFF_LOGS)/abstract.log; exit 1; }

	$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,slow fast,$(call view_session,$(corner)) VIEW_SDC=constraints/$(mode).sdc \
	    VIEW_LIBRARY=gavelo_bin_$(mode)_$(corner) VIEW_LIBERTY=$(HANDOFF)/gavelo_bin_$(mode)_$(corner).lib \
	    $(PNR) flow/write_timing_view.tcl > $(HANDOFF_LOGS)/timing_view_$(mode)_$(corner).log 2>&1 \
	    || { tail -10 $(HANDOFF_LOGS)/timing_view_$(mode)_$(corner).log; exit 1; };))

	for mode in $(HANDOFF_MODES); do \
	    $(call view_session,slow) VIEW_SDC=constraints/$$mode.sdc VIEW_SDC_OUT=$(HANDOFF)/gavelo_bin_$$mode.sdc \
	        $(PNR) flow/write_mode_sdc.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 \
	        || { tail -10 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	    CHECK_DESIGN=$(HANDOFF)/gavelo_bin.v CHECK_SDC=$(HANDOFF)/gavelo_bin_$$mode.sdc $(PNR) scripts/check_constraints.tcl \
	        > $(HANDOFF_LOGS)/sdc_$${mode}_read_back.log 2>&1; status=$$?; \
	    tail -1 $(HANDOFF_LOGS)/sdc_$${mode}_read_back.log; [ $$status -eq 0 ] || exit 1; \
	done

	python3 scripts/write_manifest.py --folder $(HANDOFF) --out gavelo_bin_manifest.txt \
	    --signoff-report $(SIGNOFF_OUT)/report.json --layout $(FINAL)/gavelo_bin.def $(FINAL)/gavelo_bin.gds \
	    --entry gavelo_bin.gds "copy of $(FINAL)/gavelo_bin.gds, the GDS with metal and active fill" \
	    --entry gavelo_bin.lef "write_abstract_lef on $(final_db) (flow/write_abstract.tcl)" \
	    $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,slow fast,--entry gavelo_bin_$(mode)_$(corner).lib "write_timing_model, $(mode) mode$(if $(filter shift,$(mode)), (stands for capture too)), $(notdir $(HANDOFF_SPEF_$(corner):.spef=)) Liberty and extraction, on $(final_db), derates and pulse width credit by flow/model_fixes.tcl (flow/write_timing_view.tcl)")) \
	    --entry gavelo_bin.v "copy of $(FINAL)/gavelo_bin.v, the final netlist" \
	    $(foreach corner,slow fast,--entry gavelo_bin_$(corner).spef "copy of $(HANDOFF_SPEF_$(corner)), the sign-off extraction") \
	    $(foreach mode,$(HANDOFF_MODES),--entry gavelo_bin_$(mode).sdc "write_sdc after constraints/$(mode).sdc on $(final_db) (flow/write_mode_sdc.tcl)") \
	    --entry gavelo_bin_spares.txt "copy of $(FINAL)/gavelo_bin.spares.txt, one line a spare cell (scripts/measure_spares.py)" \
	    --entry gavelo_bin_spare_groups.txt "copy of $(FINAL)/spare_cells.txt, one line a spare group (flow/report_layout.tcl)" \
	    $(if $(SPARE_APB_FLOPS),--entry gavelo_bin_spare_clocks.txt "copy of $(MEASURE)/gavelo_bin.spare_clocks.txt with the clock net of every spare flop (scripts/measure_spares.py)") \
	    --entry gavelo_bin_ir_drop.txt "scripts/measure_ir_drop.py on $(SIGNOFF_OUT)/report.json"

	python3 scripts/check_views.py --lef $(HANDOFF)/gavelo_bin.lef --netlist $(HANDOFF)/gavelo_bin.v \
	    $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,slow fast,--model $(mode) $(corner) $(HANDOFF)/gavelo_bin_$(mode)_$(corner).lib)) \
	    --slow-spef $(HANDOFF)/gavelo_bin_slow.spef --fast-spef $(HANDOFF)/gavelo_bin_fast.spef

	$(MAKE) --no-print-directory compare-models
	$(MAKE) --no-print-directory host-read

# MODELS AGAINST FLAT TIMING
# Each model's arcs against flat timing of the same paths on the final database, with the same
# corner's Liberty and sign-off extraction and the same mode's constraints, read as the models
# are written. The shift models are held to capture's flat timing as well. Tables and logs go
# to HANDOFF_LOGS.
compare-models:
	@for input in $(HANDOFF_DB) $(HANDOFF_SPEF_slow) $(HANDOFF_SPEF_fast) $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,slow fast,$(HANDOFF)/gavelo_bin_$(mode)_$(corner).lib)); do \
	    [ -f $$input ] || { echo "compare-models: missing $$input"; exit 1; }; done
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,FLAT_DB=$(HANDOFF_DB) FLAT_LIBS="$(HANDOFF_LIBS_$(corner))" \
	    FLAT_SPEF=$(HANDOFF_SPEF_$(corner)) FLAT_SDC=constraints/$(mode).sdc FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_TABLE=$(HANDOFF_LOGS)/flat_$(mode)_$(corner).txt $(PNR) flow/flat_arcs.tcl > $(HANDOFF_LOGS)/flat_$(mode)_$(corner).log 2>&1 \
	    || { tail -10 $(HANDOFF_LOGS)/flat_$(mode)_$(corner).log; exit 1; };))
	python3 scripts/compare_models.py \
	    $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,--pair $(HANDOFF)/gavelo_bin_$(model_of_$(mode))_$(corner).lib $(HANDOFF_LOGS)/flat_$(mode)_$(corner).txt)) \
	    > $(HANDOFF_LOGS)/compare_models.log 2>&1; status=$$?; grep -v "^  not held" $(HANDOFF_LOGS)/compare_models.log; exit $$status

# The view check must fail on a fast view with the slow view's delays (exit 1), on a view cut
# off inside its cell (exit 2), on SPEF copies of the same content (exit 1) and on shift models
# without scan arcs (exit 1), and pass the case's good views. The models check must fail on a
# model arc 8% off flat (exit 1), on a model without one of its arcs and on a flat table that
# does not parse (exit 2), and pass the case's good model. Neither needs a layout.
VIEWS_BAD := tests/cases/views_bad
views_args = --lef $(VIEWS_BAD)/block.lef --netlist $(VIEWS_BAD)/netlist.v --slow-spef $(VIEWS_BAD)/slow.spef
MODELS_BAD := tests/cases/models_bad

check-views-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/check_views.py $(views_args) --fast-spef $(VIEWS_BAD)/fast.spef --model func slow $(VIEWS_BAD)/slow.lib --model func fast $(VIEWS_BAD)/good_fast.lib \
	    --model shift slow $(VIEWS_BAD)/shift_slow.lib --model shift fast $(VIEWS_BAD)/shift_fast.lib > $(MEASURE)/views_good.log 2>&1 \
	    || { cat $(MEASURE)/views_good.log; echo "views_good: the good views failed"; exit 1; }
	@echo "views_good: the good views pass, as they must"
	$(call expect_exit,views_bad,python3 scripts/check_views.py $(views_args) --fast-spef $(VIEWS_BAD)/fast.spef --model func slow $(VIEWS_BAD)/slow.lib --model func fast $(VIEWS_BAD)/fast.lib --model shift slow $(VIEWS_BAD)/shift_slow.lib --model shift fast $(VIEWS_BAD)/shift_fast.lib,1)
	grep -q "func: no output's fast clock-to-output" $(MEASURE)/views_bad.log
	$(call expect_exit,views_unreadable,python3 scripts/check_views.py $(views_args) --fast-spef $(VIEWS_BAD)/fast.spef --model func slow $(VIEWS_BAD)/slow.lib --model func fast $(VIEWS_BAD)/broken.lib,2)
	$(call expect_exit,views_same_spef,python3 scripts/check_views.py $(views_args) --fast-spef $(VIEWS_BAD)/fast_copy.spef --model func slow $(VIEWS_BAD)/slow.lib --model func fast $(VIEWS_BAD)/good_fast.lib --model shift slow $(VIEWS_BAD)/shift_slow.lib --model shift fast $(VIEWS_BAD)/shift_fast.lib,1)
	grep -q "SPEF copies have the same content" $(MEASURE)/views_same_spef.log
	$(call expect_exit,views_no_scan_arcs,python3 scripts/check_views.py $(views_args) --fast-spef $(VIEWS_BAD)/fast.spef --model func slow $(VIEWS_BAD)/slow.lib --model func fast $(VIEWS_BAD)/good_fast.lib --model shift slow $(VIEWS_BAD)/shift_slow.lib --model shift fast $(VIEWS_BAD)/shift_fast_no_scan.lib,1)
	grep -q "shift fast view gives scan_out\[0\] no clock-to-output arc" $(MEASURE)/views_no_scan_arcs.log

check-models-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/compare_models.py --pair $(MODELS_BAD)/model.lib $(MODELS_BAD)/flat.txt > $(MEASURE)/models_good.log 2>&1 \
	    || { cat $(MEASURE)/models_good.log; echo "models_good: the good model failed"; exit 1; }
	@echo "models_good: the good model passes, as it must"
	$(call expect_exit,models_bad,python3 scripts/compare_models.py --pair $(MODELS_BAD)/model_scaled.lib $(MODELS_BAD)/flat.txt,1)
	grep -q "OUTSIDE clock_to_output_max px_ready" $(MEASURE)/models_bad.log
	$(call expect_exit,models_arc_missing,python3 scripts/compare_models.py --pair $(MODELS_BAD)/model_no_hold.lib $(MODELS_BAD)/flat.txt,2)
	grep -q "MISSING flat arc hold px_valid" $(MEASURE)/models_arc_missing.log
	$(call expect_exit,models_unreadable,python3 scripts/compare_models.py --pair $(MODELS_BAD)/model.lib $(MODELS_BAD)/flat_broken.txt,2)

# CHIP-LEVEL READ
# The chip reads the abstract and the timing models into a host die a margin larger than
# the block, one session a model. Every signal pin must route to the host edge, every
# supply tap must meet a TopMetal2 strap of its own net, and one path into and one out of
# the block must be timed through the model's arcs.
HOST_OUT := $(HANDOFF_LOGS)/host
HOST_FUNC_LIBS ?= $(HANDOFF)/gavelo_bin_func_slow.lib $(HANDOFF)/gavelo_bin_func_fast.lib
HOST_SHIFT_LIBS ?= $(HANDOFF)/gavelo_bin_shift_slow.lib $(HANDOFF)/gavelo_bin_shift_fast.lib
host_env = HOST_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef HOST_RC=$(PLATFORM_DIR)/setRC.tcl \
    HOST_LEF=$(1) HOST_LIBERTY=$(2) HOST_SDC=$(3) HOST_INPUT='$(4)' HOST_OUTPUT='$(5)' HOST_DIR=$(6)
# Mode, model, input port and output port of one session.
host_session = name=$(1)_$$(basename $(2) .lib); \
    $(call host_env,$(HANDOFF)/gavelo_bin.lef,$(2),$(HANDOFF)/gavelo_bin_$(1).sdc,$(3),$(4),$(HOST_OUT)/$$name) \
    $(PNR) flow/host_read.tcl > $(HOST_OUT)/$$name.log 2>&1; status=$$?; \
    grep -e "^HOST" -e "] host: " $(HOST_OUT)/$$name.log; echo "host-read: $$name exit $$status"; [ $$status -eq 0 ]

host-read:
	@mkdir -p $(HOST_OUT)
	@for lib in $(HOST_FUNC_LIBS); do $(call host_session,func,$$lib,px_valid,m_axis_tvalid) || exit 1; done
	@for lib in $(HOST_SHIFT_LIBS); do $(call host_session,shift,$$lib,scan_in[0],scan_out[0]) || exit 1; done

# The read must pass on the good case, fail on a pin under the obstruction, a tap that no
# strap meets and a model without a setup or a clock-to-output arc (exit 1), and stop on
# a model cut off inside its cell (exit 2).
HOST_CASES := tests/cases/host_bad
host_case = $(call host_env,$(HOST_CASES)/$(1),$(HOST_CASES)/$(2),$(HOST_CASES)/func.sdc,px_valid,m_axis_tvalid,$(MEASURE)/$(3)) \
    $(PNR) flow/host_read.tcl

check-host-bad:
	@mkdir -p $(MEASURE)
	@$(call host_case,block.lef,slow.lib,host_good) > $(MEASURE)/host_good.log 2>&1 || { tail -5 $(MEASURE)/host_good.log; exit 1; }
	@echo "host_good: $$(tail -1 $(MEASURE)/host_good.log)"
	$(call expect_exit,host_pin_buried,$(call host_case,pin_buried.lef,slow.lib,host_pin_buried),1)
	@grep -q "HOST FAULT: routing violation left.*px_valid" $(MEASURE)/host_pin_buried.log || { echo "host_pin_buried: no fault at px_valid"; exit 1; }
	$(call expect_exit,host_tap_shifted,$(call host_case,tap_shifted.lef,slow.lib,host_tap_shifted),1)
	@grep -q "HOST FAULT: VSS tap .*no VSS strap" $(MEASURE)/host_tap_shifted.log || { echo "host_tap_shifted: no fault at the VSS tap"; exit 1; }
	$(call expect_exit,host_no_setup_arc,$(call host_case,block.lef,no_setup_arc.lib,host_no_setup_arc),1)
	@grep -q "HOST FAULT: px_valid: no setup arc" $(MEASURE)/host_no_setup_arc.log || { echo "host_no_setup_arc: no fault at px_valid"; exit 1; }
	$(call expect_exit,host_no_output_arc,$(call host_case,block.lef,no_output_arc.lib,host_no_output_arc),1)
	@grep -q "HOST FAULT: m_axis_tvalid: no clock-to-output arc" $(MEASURE)/host_no_output_arc.log || { echo "host_no_output_arc: no fault at m_axis_tvalid"; exit 1; }
	$(call expect_exit,host_cut_off,$(call host_case,block.lef,cut_off.lib,host_cut_off),2)
	@echo "check-host-bad: every bad case failed for its own fault"

# RELEASE 1.1: METAL-ONLY ECO
# The change of release 1.1 is a patch to the RTL, model, testbench and specification of
# 1.0, applied to a copy. Its resynthesis is compared with the routed netlist of 1.0, and
# each changed register is mapped onto spare cells and rewired connections of 1.0's final
# database (scripts/eco_plan.py, flow/eco.tcl). New wire keeps to ECO_LAYERS, with ways into
# pins on Metal1; the router may take down a touched net's wire on a higher layer.
ECO_NAME := eco1
ECO_PATCH := eco/release_1_1.patch
ECO_SRC := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/gavelo_bin.synth.v
ECO_LAYERS := Metal2-Metal3
ECO_FLOW := $(FLOW_BUILD)/$(ECO_NAME)
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/gavelo_bin/$(ECO_NAME)
ECO_FINAL := $(ECO_FLOW)/final
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_SIGNOFF_OUT ?= build/signoff/gavelo_bin_eco1
ECO_HANDOFF := build/handoff_eco1
ECO_SOURCES := rtl tb model doc tests design.json

.PHONY: eco-src eco-synth eco eco-layout eco-check eco-check-bad

# The copy is made again whenever the patch or a patched file changes. A patch that no
# longer applies exactly (no fuzz) fails. The bench's cases are written again by the
# patched model's generator.
$(KEYS)/eco_src.key: FORCE
	$(call update_key,$@,$(ECO_PATCH) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null) scripts/eco_design_json.py,eco source)

$(ECO_DESIGN): $(KEYS)/eco_src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_SRC)/tests/cases > build/eco/cases.log
	python3 scripts/eco_design_json.py --copy $(ECO_SRC) --out $@ --bench-paths build/eco/bench_paths.sv

eco-src: $(ECO_DESIGN)

eco_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

# The stamp stands for the netlist, whose own rule is the synthesis make include's.
ECO_SYNTH_STAMP := build/eco/synth.stamp

$(ECO_SYNTH_STAMP): $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(eco_rtl)"
	touch $@

eco-synth: $(ECO_SYNTH_STAMP)

# PLAN AND EDIT
ECO_LIBS := $(SLOW_LIBS)

# The spare map of 1.0, one line a cell, from which the edit takes its spares.
$(LAYOUT_FINAL)/gavelo_bin.spares.txt: $(LAYOUT_FINAL)/gavelo_bin.def scripts/measure_spares.py
	python3 scripts/measure_spares.py --def $(LAYOUT_FINAL)/gavelo_bin.def --lef $(CELL_LEFS) --map $@

$(ECO_FLOW)/plan.txt: $(LAYOUT_FINAL)/gavelo_bin.v $(ECO_SYNTH_STAMP) scripts/eco_plan.py scripts/eco_register_diff.py
	@mkdir -p $(ECO_FLOW)
	python3 scripts/eco_plan.py --before $(LAYOUT_FINAL)/gavelo_bin.v --after $(ECO_SYNTH) \
	    --liberty $(word 1,$(SLOW_LIBS)) --out $@ > $(ECO_FLOW)/plan.log 2>&1 || (cat $(ECO_FLOW)/plan.log; exit 1)
	cat $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FLOW)/plan.txt $(RESULTS)/6_final.odb $(LAYOUT_FINAL)/gavelo_bin.spares.txt flow/eco.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/stages
	@date +%s > $(ECO_FLOW)/eco.start
	ECO_DIR=$(ECO_FLOW)/stages ECO_LAYERS=$(ECO_LAYERS) ECO_START_DB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc \
	    ECO_PLAN=$(ECO_FLOW)/plan.txt ECO_SPARE_MAP=$(LAYOUT_FINAL)/gavelo_bin.spares.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    ECO_LIBS="$(ECO_LIBS)" $(PNR_EXE) -no_init -threads 8 -exit flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 \
	    || (tail -20 $(ECO_FLOW)/eco.log; exit 1)
	@echo "eco stage: $$(( $$(date +%s) - $$(cat $(ECO_FLOW)/eco.start) )) s" | tee $(ECO_FLOW)/eco.time
	cat $(ECO_FLOW)/stages/eco_edits.txt
	cp $(ECO_FLOW)/stages/eco_3_checked.odb $@
	for name in 5_route 6_1_fill; do cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done

# The stock flow's final report and GDS merge run on the edited database as a variant of
# the layout, then the final views are copied and the metal and active fill is drawn again.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-6_final.sdc do-6_report

$(ECO_FINAL)/gavelo_bin.def $(ECO_FINAL)/gavelo_bin.v &: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/gavelo_bin.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/gavelo_bin.v

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ECO_NAME) do-gds

$(ECO_FINAL)/gavelo_bin.gds: $(ECO_RESULTS)/6_final.gds flow/metal_fill.py
	@mkdir -p $(ECO_FINAL) $(ECO_REPORTS)
	python3 flow/metal_fill.py --gds $< --out $@ > $(ECO_REPORTS)/metal_fill.log 2>&1 \
	    || (tail -20 $(ECO_REPORTS)/metal_fill.log; exit 1)
	tail -12 $(ECO_REPORTS)/metal_fill.log

$(ECO_REPORTS)/layout.txt $(ECO_FINAL)/spare_cells.txt &: $(ECO_RESULTS)/6_final.odb flow/report_layout.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_FINAL)
	STAGE_DB=$< REPORT_FILE=$(ECO_REPORTS)/layout.txt SPARE_MAP=$(ECO_FINAL)/spare_cells.txt $(PNR) flow/report_layout.tcl \
	    > $(ECO_REPORTS)/layout_report.log 2>&1 || (tail -10 $(ECO_REPORTS)/layout_report.log; exit 1)

$(ECO_REPORTS)/density.lyrdb: $(ECO_FINAL)/gavelo_bin.gds
	@mkdir -p $(ECO_REPORTS)
	klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $<) -rd topcell=gavelo_bin -rd report=$(abspath $@).new \
	    -rd threads=$(NUM_CORES) -rd log=$(abspath $(ECO_REPORTS))/density.log > $(ECO_REPORTS)/density_run.log 2>&1 \
	    || (tail -20 $(ECO_REPORTS)/density_run.log; exit 1)
	python3 flow/count_markers.py $@.new
	mv $@.new $@

eco-layout: $(ECO_FINAL)/gavelo_bin.def $(ECO_FINAL)/gavelo_bin.gds $(ECO_REPORTS)/layout.txt $(ECO_REPORTS)/density.lyrdb

# Every register of the edited netlist must match the resynthesized one; the same
# comparison against 1.0's netlist is what gave the plan, and lists its changes.
eco-check: $(ECO_FINAL)/gavelo_bin.v $(ECO_SYNTH_STAMP)
	python3 scripts/eco_register_diff.py --before $(ECO_FINAL)/gavelo_bin.v --after $(ECO_SYNTH) \
	    --liberty $(word 1,$(SLOW_LIBS)) --by-storage --expect-none

eco: eco-layout eco-check

# Slack at the rewired registers, func mode, with the ECO sign-off's extraction.
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_REPORTS)
	$(foreach corner,slow fast,PATHS_LIBS="$(HANDOFF_LIBS_$(corner))" PATHS_DB=$(ECO_RESULTS)/6_final.odb \
	    PATHS_SDC=constraints/func.sdc PATHS_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$(notdir $(HANDOFF_SPEF_$(corner))) \
	    PATHS_PLAN=$(ECO_FLOW)/plan.txt PATHS_REPORT=$(ECO_REPORTS)/eco_paths_$(corner).txt \
	    $(PNR) flow/report_eco_paths.tcl > $(ECO_REPORTS)/eco_paths_$(corner).log 2>&1 \
	    || { tail -10 $(ECO_REPORTS)/eco_paths_$(corner).log; exit 1; };)
	@for corner in slow fast; do echo "$$corner corner:"; cat $(ECO_REPORTS)/eco_paths_$$corner.txt; done

# The check must fail on a netlist whose gate was swapped for another function, and pass
# the netlist against itself.
ECO_CHECK_CASE := tests/cases/eco_check_bad

eco-check-bad:
	@mkdir -p $(MEASURE)
	python3 scripts/eco_register_diff.py --before $(ECO_CHECK_CASE)/frozen.v --after $(ECO_CHECK_CASE)/frozen.v \
	    --liberty $(word 1,$(SLOW_LIBS)) --by-storage --expect-none > $(MEASURE)/eco_check_good.log 2>&1 \
	    || { cat $(MEASURE)/eco_check_good.log; echo "eco_check_good: the same netlist failed"; exit 1; }
	@echo "eco_check_good: the same netlist passes, as it must"
	$(call expect_exit,eco_check_bad,python3 scripts/eco_register_diff.py --before $(ECO_CHECK_CASE)/frozen.v --after $(ECO_CHECK_CASE)/edited.v --liberty $(word 1,$(SLOW_LIBS)) --by-storage --expect-none,1)
	grep -q "CHANGED r1: next state differs" $(MEASURE)/eco_check_bad.log

# SPEED GRADE: 160 MHZ, RELEASE 2.0
# A new base-layer build of release 1.1's function with pix_clk at 6.25 ns, on release 1.0's
# floorplan. Its sources are the patched copy of 1.1 with the grade's own patches after it,
# if any, and every constraint file, synthesis and layout step reads SPEED_GRADE=160.
GRADE ?= 160mhz
GRADE_SPEED := 160
GRADE_PATCHES ?=
GRADE_DIR := build/grade_$(GRADE)
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH := $(GRADE_SYNTH_DIR)/gavelo_bin.synth.v
GRADE_SYNTH_STAMP := $(GRADE_DIR)/synth.stamp
GRADE_FLOW := build/flow_$(GRADE)
GRADE_RESULTS := $(abspath $(GRADE_FLOW))/orfs/results/ihp-sg13g2/gavelo_bin/base
GRADE_FINAL := $(GRADE_FLOW)/final
GRADE_SIGNOFF_CONFIG := signoff/gavelo_bin_$(GRADE).toml
GRADE_SIGNOFF_OUT ?= build/signoff/gavelo_bin_$(GRADE)
GRADE_HANDOFF := build/handoff_$(GRADE)
GRADE_PICTURE := doc/layout_$(GRADE).png
# The spare groups beside the register block get two flops on the register clock.
GRADE_SPARE_APB_FLOPS := 2
# The grade's timing sessions read the constraints once the wires are known (flow/test_mode_hold.tcl),
# and its pins are placed as release 1.0's layout placed them.
GRADE_PIN_PLACEMENT := $(RESULTS)/3_2_place_iop.tcl
GRADE_FLOW_SETTINGS = FLOW_BUILD=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_SYNTH) SPEED_GRADE=$(GRADE_SPEED) PIN_PLACEMENT=$(GRADE_PIN_PLACEMENT) \
    SPARE_APB_FLOPS=$(GRADE_SPARE_APB_FLOPS) LAYOUT_PICTURE=$(GRADE_PICTURE) SDC_AFTER_PARASITICS=1 TEST_HOLD_MARGIN=0.05 HOLD_MISSED_ONLY=1 \
    $(GRADE_FLOW_EXTRA)

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-global-route grade-route grade-layout grade-ci-place

# The key stays beside the copy, whatever layout folder the call names.
$(GRADE_DIR)/grade_src.key: FORCE
	$(call update_key,$@,$(GRADE_PATCHES) scripts/eco_design_json.py,grade source $(GRADE))

$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_DIR)/grade_src.key
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/. $(GRADE_SRC)/
	$(foreach patch,$(GRADE_PATCHES),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $(patch) &&) true
	python3 scripts/eco_design_json.py --copy $(GRADE_SRC) --out $@ --bench-paths $(GRADE_DIR)/bench_paths.sv \
	    --period pix_clk=6.25

grade-src: $(GRADE_DESIGN)

grade_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")

$(GRADE_SYNTH_STAMP): $(GRADE_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES="$(grade_rtl)" SPEED_GRADE=$(GRADE_SPEED) \
	    SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT)
	touch $@

grade-synth: $(GRADE_SYNTH_STAMP)

grade-floorplan grade-place grade-cts grade-global-route grade-route grade-layout grade-ci-place: grade-%: $(GRADE_SYNTH_STAMP) $(RESULTS)/3_2_place_iop.odb
	$(MAKE) --no-print-directory $* $(GRADE_FLOW_SETTINGS)

# SIGN-OFF AND HAND-OFF OF THE GRADE
# The own checks and the hand-off read the grade's layout, extraction and constraints.
GRADE_OWN_CHECKS = FINAL=$(GRADE_FINAL) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
    SCAN_DEF=$(GRADE_FINAL)/gavelo_bin.def SIM_DIR=build/v3_$(GRADE) MEASURE=build/measure_$(GRADE) \
    XCHECK_NETLIST=$(GRADE_SYNTH) SIM_RTL_FILES="$(grade_rtl)" $(GRADE_FLOW_SETTINGS)

.PHONY: grade-own-checks handoff-grade grade-xcheck grade-port-paths grade-insertion-check
grade-port-paths:
	$(MAKE) --no-print-directory port-paths HANDOFF_DB=$(GRADE_RESULTS)/6_final.odb SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
	    MEASURE=build/measure_$(GRADE) $(GRADE_FLOW_SETTINGS)

grade-insertion-check:
	$(MAKE) --no-print-directory insertion-check MEASURE=build/measure_$(GRADE)

grade-xcheck: $(GRADE_SYNTH_STAMP)
	$(MAKE) --no-print-directory xcheck SIM_DIR=build/v3_$(GRADE) XCHECK_NETLIST=$(GRADE_SYNTH) SIM_RTL_FILES="$(grade_rtl)"

grade-own-checks:
	$(MAKE) --no-print-directory -k scan-sim xcheck xcheck-layout measure $(GRADE_OWN_CHECKS)

handoff-grade:
	$(MAKE) --no-print-directory handoff FINAL=$(GRADE_FINAL) HANDOFF_DB=$(GRADE_RESULTS)/6_final.odb SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
	    HANDOFF=$(GRADE_HANDOFF) HANDOFF_LOGS=$(GRADE_HANDOFF)_logs MEASURE=build/measure_$(GRADE) $(GRADE_FLOW_SETTINGS)

# The placed netlist of the grade against the grade's RTL.
GRADE_EQ_NETLIST ?= $(GRADE_FLOW)/def/3_3_place_gp.def

.PHONY: grade-eq
grade-eq: $(GRADE_SYNTH_STAMP)
	$(MAKE) --no-print-directory eq SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES="$(grade_rtl)" SPEED_GRADE=$(GRADE_SPEED) \
	    SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) EQ_NETLIST=$(GRADE_EQ_NETLIST)
# ABSTRACT AGAINST THE RELEASE IN THE CHIP
# LOW-POWER GRADE: RELEASE 2.1
# The 160 MHz grade with its idle register banks behind clock gates (eco/release_2_1.patch,
# after release 1.1's patch). It runs every grade target in folders of its own, with
# LOW_POWER=1 for the settings that only this release's flow reads (flow/config.mk).
LP_GRADE := 160mhz_lp
LP_SPARE_FLOP_CLOCK := tied
LP_TEST_HOLD_MARGIN := 0.065
# The patch takes out about 7,500 cells, the enable muxes among them, so the same core is 51% full at the
# floorplan instead of 53%.
LP_FLOORPLAN_UTILIZATION := 0.51
LP_SETTINGS = GRADE=$(LP_GRADE) GRADE_PATCHES=eco/release_2_1.patch GRADE_FLOW_EXTRA="LOW_POWER=1 SPARE_FLOP_CLOCK=$(LP_SPARE_FLOP_CLOCK) \
    TEST_HOLD_MARGIN=$(LP_TEST_HOLD_MARGIN) FLOORPLAN_UTILIZATION=$(LP_FLOORPLAN_UTILIZATION)"
LP_TARGETS := src synth floorplan place cts global-route route layout ci-place eq own-checks xcheck port-paths insertion-check

.PHONY: $(addprefix lp-,$(LP_TARGETS)) handoff-lp compare-abstract-lp

$(addprefix lp-,$(LP_TARGETS)): lp-%:
	$(MAKE) --no-print-directory grade-$* $(LP_SETTINGS)

handoff-lp:
	$(MAKE) --no-print-directory handoff-grade $(LP_SETTINGS)

compare-abstract-lp:
	$(MAKE) --no-print-directory compare-abstract $(LP_SETTINGS)

# RELEASE 2.2
# Release 2.1 with the memory BIST results cleared at an exit from the drain, before mbist_done
# (eco/release_2_2.patch, after release 2.1's patch), laid out again with release 2.1's flow
# settings and signed off at release 2.1's limits.
R22_GRADE := 160mhz_lp_22
R22_SETTINGS = GRADE=$(R22_GRADE) GRADE_PATCHES="eco/release_2_1.patch eco/release_2_2.patch" \
    GRADE_FLOW_EXTRA="LOW_POWER=1 SPARE_FLOP_CLOCK=$(LP_SPARE_FLOP_CLOCK) TEST_HOLD_MARGIN=$(LP_TEST_HOLD_MARGIN) \
    FLOORPLAN_UTILIZATION=$(LP_FLOORPLAN_UTILIZATION)"

.PHONY: $(addprefix r22-,$(LP_TARGETS)) handoff-r22 compare-abstract-r22 r22-gate-closing

$(addprefix r22-,$(LP_TARGETS)): r22-%:
	$(MAKE) --no-print-directory grade-$* $(R22_SETTINGS)

handoff-r22:
	$(MAKE) --no-print-directory handoff-grade $(R22_SETTINGS)

compare-abstract-r22:
	$(MAKE) --no-print-directory compare-abstract $(R22_SETTINGS)

# The bench of 2.2 fails 2.1's RTL on an exit in the last cycles before mbist_done, and passes 2.2's
# (tools/sim.mk).
.PHONY: r22-late-exit
r22-late-exit:
	$(MAKE) --no-print-directory grade-src $(LP_SETTINGS)
	$(MAKE) --no-print-directory grade-src $(R22_SETTINGS)
	$(MAKE) --no-print-directory late-exit-sim SIM_DIR=build/v3_$(R22_GRADE) \
	    LATE_EXIT_BENCH="$$(python3 -c "import json; print(' '.join(f for f in json.load(open('build/grade_$(R22_GRADE)/design.json'))['bench']['files'] if not f.endswith('bench_paths.sv')))")" \
	    LATE_EXIT_CASES=build/grade_$(R22_GRADE)/src/tests/cases \
	    LATE_EXIT_GOOD_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('build/grade_$(R22_GRADE)/design.json'))['files']))")" \
	    LATE_EXIT_BAD_RTL="$$(python3 -c "import json; print(' '.join(json.load(open('build/grade_$(LP_GRADE)/design.json'))['files']))")"

# The own case of 2.1's mutant 18 on 2.2's RTL, whose draw leaves the same survivor (tools/sim.mk).
.PHONY: r22-parked-weight
r22-parked-weight: parked-weight-case
	$(MAKE) --no-print-directory grade-src $(R22_SETTINGS)
	$(MAKE) --no-print-directory parked-weight-sim $(R22_SETTINGS) SIM_DIR=build/v3_$(R22_GRADE) \
	    SIM_RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('build/grade_$(R22_GRADE)/design.json'))['files']))")" \
	    PARKED_BENCH="$$(python3 -c "import json; print(' '.join(f for f in json.load(open('build/grade_$(R22_GRADE)/design.json'))['bench']['files'] if not f.endswith('bench_paths.sv')))")" \
	    PARKED_LOCKED_CASES=build/grade_$(R22_GRADE)/src/tests/cases

r22-gate-closing:
	$(MAKE) --no-print-directory grade-src $(R22_SETTINGS)
	$(MAKE) --no-print-directory gate-closing GATE_DESIGN=build/grade_$(R22_GRADE)/design.json GATE_COUNT=95 \
	    SIM_DIR=build/v3_$(R22_GRADE)

# MUTANT 18 OF RELEASE 2.1
# The locked bench's markers run on the project's own case with colour 1's top-right weight
# at 9, on release 2.1's RTL and on a copy with mutant 18's fault (tools/sim.mk). The case is
# written by scripts/make_parked_weight_case.py, whose output must equal the committed case.
.PHONY: lp-parked-weight parked-weight-case

parked-weight-case:
	rm -rf build/parked_weight_case && mkdir -p build/parked_weight_case
	python3 scripts/make_parked_weight_case.py --out build/parked_weight_case
	diff -r build/parked_weight_case/markers tests/cases/parked_weight/markers

lp-parked-weight: parked-weight-case
	$(MAKE) --no-print-directory grade-src $(LP_SETTINGS)
	$(MAKE) --no-print-directory parked-weight-sim $(LP_SETTINGS) SIM_DIR=build/v3_$(LP_GRADE) \
	    SIM_RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('build/grade_$(LP_GRADE)/design.json'))['files']))")" \
	    PARKED_BENCH="$$(python3 -c "import json; print(' '.join(f for f in json.load(open('build/grade_$(LP_GRADE)/design.json'))['bench']['files'] if not f.endswith('bench_paths.sv')))")" \
	    PARKED_LOCKED_CASES=build/grade_$(LP_GRADE)/src/tests/cases

# CLOCK GATES CLOSE, RELEASES 1.1 (2.0'S RTL) AND 2.1
# tools/sim.mk's gate-closing on each patched copy, with its number of gates.
.PHONY: eco-gate-closing lp-gate-closing

eco-gate-closing: $(ECO_DESIGN)
	$(MAKE) --no-print-directory gate-closing GATE_DESIGN=$(ECO_DESIGN) GATE_COUNT=12 SIM_DIR=build/v3_eco1

lp-gate-closing:
	$(MAKE) --no-print-directory grade-src $(LP_SETTINGS)
	$(MAKE) --no-print-directory gate-closing GATE_DESIGN=build/grade_$(LP_GRADE)/design.json GATE_COUNT=95 \
	    SIM_DIR=build/v3_$(LP_GRADE)

# TIED SPARE FLOP IN USE (trial, not part of the release)
# A metal-only change on 2.1's routed database brings tied spare flops into use as copies of
# the registers of eco/tied_flop_trial.txt (flow/eco_tied_flop.tcl), and reports the clock
# arrival and slacks of each spare and its register at both corners on the layout tool's
# extraction (flow/report_flop_use.tcl), and the sign-off's equivalence check alone compares its
# DEF with the synthesized netlist. The GDS beside it is L5's, which that check does not read. The
# trial database is written to its own folder and no release reads it.
LP_RESULTS := $(abspath build/flow_$(LP_GRADE))/orfs/results/ihp-sg13g2/gavelo_bin/base
FLOP_TRIAL := build/flop_trial_$(LP_GRADE)
FLOP_TRIAL_PLAN := eco/tied_flop_trial.txt

.PHONY: lp-flop-trial

lp-flop-trial: $(LP_RESULTS)/6_final.odb build/flow_$(LP_GRADE)/final/gavelo_bin.spares.txt
	rm -rf $(FLOP_TRIAL) && mkdir -p $(FLOP_TRIAL)
	ECO_DIR=$(FLOP_TRIAL) ECO_LAYERS=Metal2-Metal3 ECO_START_DB=$(LP_RESULTS)/6_final.odb ECO_SDC=$(LP_RESULTS)/6_final.sdc \
	    ECO_PLAN=$(FLOP_TRIAL_PLAN) ECO_SPARE_MAP=build/flow_$(LP_GRADE)/final/gavelo_bin.spares.txt ECO_FANOUT_LIMIT=8 \
	    PLATFORM_DIR=$(PLATFORM_DIR) ECO_LIBS="$(SLOW_LIBS)" $(PNR) flow/eco_tied_flop.tcl > $(FLOP_TRIAL)/eco.log 2>&1 \
	    || (tail -20 $(FLOP_TRIAL)/eco.log; exit 1)
	awk '{print $$2}' $(FLOP_TRIAL)/eco_used.txt > $(FLOP_TRIAL)/eco_used_before.txt
	for corner in slow fast; do \
	    TIMING_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" TIMING_CORNER=$$corner \
	    SPEED_GRADE=160 TIMING_MODE=func TIMING_SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) ECO_USED=$(FLOP_TRIAL)/eco_used.txt \
	    STAGE_DB=$(FLOP_TRIAL)/eco_3_checked.odb REPORT_FILE=$(FLOP_TRIAL)/flop_use_$$corner.txt \
	    $(PNR) flow/report_flop_use.tcl > $(FLOP_TRIAL)/flop_use_$$corner.log 2>&1 || (tail -20 $(FLOP_TRIAL)/flop_use_$$corner.log; exit 1); \
	    STAGE_DB=$(LP_RESULTS)/6_final.odb REPORT_FILE=$(FLOP_TRIAL)/flop_use_before_$$corner.txt ECO_USED=$(FLOP_TRIAL)/eco_used_before.txt \
	    TIMING_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" TIMING_CORNER=$$corner \
	    SPEED_GRADE=160 TIMING_MODE=func TIMING_SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR) flow/report_flop_use.tcl > $(FLOP_TRIAL)/flop_use_before_$$corner.log 2>&1 || (tail -20 $(FLOP_TRIAL)/flop_use_before_$$corner.log; exit 1); \
	done
	cat $(FLOP_TRIAL)/eco_edits.txt $(FLOP_TRIAL)/flop_use_before_*.txt $(FLOP_TRIAL)/flop_use_slow.txt $(FLOP_TRIAL)/flop_use_fast.txt
	mkdir -p $(FLOP_TRIAL)/layout/final
	DEF_DB=$(FLOP_TRIAL)/eco_3_checked.odb DEF_OUT=$(FLOP_TRIAL)/layout/final/gavelo_bin.def $(PNR) flow/write_db_def.tcl \
	    > $(FLOP_TRIAL)/write_def.log 2>&1 || (tail -20 $(FLOP_TRIAL)/write_def.log; exit 1)
	cp build/flow_$(LP_GRADE)/final/gavelo_bin.gds $(FLOP_TRIAL)/layout/final/gavelo_bin.gds
	signoff run signoff/gavelo_bin_$(LP_GRADE).toml -D layout=$(FLOP_TRIAL)/layout --only equiv --out $(FLOP_TRIAL)/signoff_equiv

# The trial must stop on a register that is not in the database, on an unknown plan line, on
# a plan that uses no spare, and, with a fanout limit of 1, on a branch without a leaf net that
# has a free load. Each case must exit non-zero with its own message.
FLOP_TRIAL_BAD := tests/cases/flop_trial_bad

.PHONY: lp-flop-trial-bad

lp-flop-trial-bad: $(LP_RESULTS)/6_final.odb build/flow_$(LP_GRADE)/final/gavelo_bin.spares.txt
	rm -rf $(FLOP_TRIAL)_bad && mkdir -p $(FLOP_TRIAL)_bad
	for case in unknown_register:8:"is not in the database" unknown_line:8:"unknown plan line" empty:8:"uses no spare" \
	    limit:1:"has a free load"; do \
	    name=$${case%%:*}; rest=$${case#*:}; limit=$${rest%%:*}; message=$${rest#*:}; \
	    plan=$(FLOP_TRIAL_BAD)/$$name.txt; [ $$name = limit ] && plan=$(FLOP_TRIAL_PLAN); \
	    if ECO_DIR=$(FLOP_TRIAL)_bad/$$name ECO_LAYERS=Metal2-Metal3 ECO_START_DB=$(LP_RESULTS)/6_final.odb \
	        ECO_SDC=$(LP_RESULTS)/6_final.sdc ECO_PLAN=$$plan ECO_SPARE_MAP=build/flow_$(LP_GRADE)/final/gavelo_bin.spares.txt \
	        ECO_FANOUT_LIMIT=$$limit PLATFORM_DIR=$(PLATFORM_DIR) ECO_LIBS="$(SLOW_LIBS)" $(PNR) flow/eco_tied_flop.tcl \
	        > $(FLOP_TRIAL)_bad/$$name.log 2>&1; then echo "$$name: passed, but must fail"; exit 1; fi; \
	    grep -q "$$message" $(FLOP_TRIAL)_bad/$$name.log || { echo "$$name: failed without '$$message'"; tail -5 $(FLOP_TRIAL)_bad/$$name.log; exit 1; }; \
	    echo "$$name: failed as it must ($$message)"; \
	done

# The grade takes release 1.0's place in the chip, so its abstract and its floorplan's supply
# taps must be those of 1.0, from 1.0's hand-off and floorplan.
ABSTRACT_REFERENCE ?= $(HANDOFF)/gavelo_bin.lef
TAPS_REFERENCE ?= $(RESULTS)/power_taps.txt
ABSTRACT_LEF ?= $(GRADE_HANDOFF)/gavelo_bin.lef
TAPS ?= $(GRADE_RESULTS)/power_taps.txt

.PHONY: compare-abstract compare-abstract-bad

compare-abstract:
	python3 scripts/compare_abstract.py --reference $(ABSTRACT_REFERENCE) --lef $(ABSTRACT_LEF) \
	    --reference-taps $(TAPS_REFERENCE) --taps $(TAPS)

# The comparison must pass the good case against itself, fail on a moved pin rectangle, a
# renamed pin and a moved tap (exit 1), and stop on a LEF cut off inside a PIN (exit 2).
ABSTRACT_BAD := tests/cases/abstract_bad
abstract_case = python3 scripts/compare_abstract.py --reference $(ABSTRACT_BAD)/good.lef --lef $(ABSTRACT_BAD)/$(1) \
    --reference-taps $(ABSTRACT_BAD)/taps.txt --taps $(ABSTRACT_BAD)/$(2)

compare-abstract-bad:
	@mkdir -p $(MEASURE)
	@$(call abstract_case,good.lef,taps.txt) > $(MEASURE)/abstract_good.log 2>&1 \
	    || { cat $(MEASURE)/abstract_good.log; echo "abstract_good: the good case failed"; exit 1; }
	@echo "abstract_good: $$(tail -1 $(MEASURE)/abstract_good.log)"
	$(call expect_exit,abstract_moved_rect,$(call abstract_case,moved_rect.lef,taps.txt),1)
	@grep -q "DIFFERENT pin px_data\[3\]: Metal2 rect 1206.14 0 1206.34 0.72 against Metal2 rect 1206.62" $(MEASURE)/abstract_moved_rect.log \
	    || { echo "abstract_moved_rect: no difference at px_data[3]"; exit 1; }
	$(call expect_exit,abstract_renamed_pin,$(call abstract_case,renamed_pin.lef,taps.txt),1)
	@grep -q "DIFFERENT pin px_valid: in the reference only" $(MEASURE)/abstract_renamed_pin.log \
	    && grep -q "DIFFERENT pin px_vld: in the grade only" $(MEASURE)/abstract_renamed_pin.log \
	    || { echo "abstract_renamed_pin: px_valid and px_vld not both reported"; exit 1; }
	$(call expect_exit,abstract_moved_tap,$(call abstract_case,good.lef,taps_moved.txt),1)
	@grep -q "DIFFERENT tap VSS: TopMetal2 (672.48, 22.24) against TopMetal2 (682.48, 22.24)" $(MEASURE)/abstract_moved_tap.log \
	    || { echo "abstract_moved_tap: no difference at the VSS tap"; exit 1; }
	$(call expect_exit,abstract_cut_off,$(call abstract_case,cut_off.lef,taps.txt),2)
	@grep -q "ends inside .*PIN px_ready" $(MEASURE)/abstract_cut_off.log || { echo "abstract_cut_off: not stopped inside px_ready"; exit 1; }
	@echo "compare-abstract-bad: every bad case failed for its own fault"
