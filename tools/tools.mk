# SYNTHESIS AND EQUIVALENCE

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
TOP := gavelo_bin

RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SDC ?= constraints/func.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
NUM_LANES ?=
# The 160 MHz grade synthesizes at the highest effort, which gave 29,614 cells against
# 30,465 at the default and the same estimated slack.
GRADE_SYNTH_EFFORT := max
LANE_COUNTS := 2 3 4 5 6

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt
synth_inputs := tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SETTINGS)

.PHONY: synth synth-lanes eq eq-reference synth-settings

synth: $(SYNTH_NETLIST)

# The settings file changes, and so starts a new run, only when its text does.
$(SYNTH_SETTINGS): synth-settings
	@mkdir -p $(dir $@)
	@echo "NUM_LANES=$(NUM_LANES) SDC=$(SYNTH_SDC)$(if $(SPEED_GRADE), SPEED_GRADE=$(SPEED_GRADE))$(if $(SYNTH_EFFORT), SYNTH_EFFORT=$(SYNTH_EFFORT)) RTL=$(RTL_FILES)" | cmp -s - $@ \
	    || echo "NUM_LANES=$(NUM_LANES) SDC=$(SYNTH_SDC)$(if $(SPEED_GRADE), SPEED_GRADE=$(SPEED_GRADE))$(if $(SYNTH_EFFORT), SYNTH_EFFORT=$(SYNTH_EFFORT)) RTL=$(RTL_FILES)" > $@

$(SYNTH_NETLIST): $(synth_inputs)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) NUM_LANES=$(NUM_LANES) RTL_FILES="$(RTL_FILES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) tools/synth_counts.py $(SYNTH_DIR)/reports/cell_usage.txt > $(SYNTH_DIR)/reports/unit_counts.txt
	cat $(SYNTH_DIR)/reports/unit_counts.txt

# One run at a time, so that the thread count stays at four.
synth-lanes:
	for lanes in $(LANE_COUNTS); do \
	    $(MAKE) -f tools/tools.mk synth NUM_LANES=$$lanes SYNTH_DIR=$(SYNTH_DIR)/lanes_$$lanes || exit 1; \
	done
	$(PYTHON) tools/synth_counts.py --lanes $(foreach lanes,$(LANE_COUNTS),$(lanes)=$(SYNTH_DIR)/lanes_$(lanes)/reports/cell_usage.txt) \
	    > $(SYNTH_DIR)/lanes.txt
	cat $(SYNTH_DIR)/lanes.txt

# The reference is the RTL as written, flat, with the scan outputs taken off. The layout's
# chains drive them and the RTL ties them low.
EQ_REFERENCE := $(SYNTH_DIR)/eq/reference.v

eq-reference: $(EQ_REFERENCE)

$(EQ_REFERENCE): $(RTL_FILES) $(SYNTH_SETTINGS)
	mkdir -p $(dir $@)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) \
	    --findings $(SYNTH_DIR)/eq/findings.txt -o $@ $(RTL_FILES) > $(SYNTH_DIR)/eq/reference.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/eq/reference.log; exit 1)

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR ?= $(SYNTH_DIR)/eq/$(EQ_NAME)
EQ_WALL_S ?= 3600
OPENROAD ?= openroad

# A placed DEF is written out as a netlist first, with the flow platform's LEF that wrote it.
ifeq ($(suffix $(EQ_NETLIST)),.def)
EQ_VERILOG := $(EQ_DIR)/$(EQ_NAME).v
$(EQ_VERILOG): $(EQ_NETLIST) tools/eq_def_netlist.tcl
	mkdir -p $(dir $@)
	EQ_DEF=$(EQ_NETLIST) EQ_VERILOG=$@ $(OPENROAD) -exit tools/eq_def_netlist.tcl > $(EQ_DIR)/def_netlist.log 2>&1 \
	    || (tail -20 $(EQ_DIR)/def_netlist.log; exit 1)
else
EQ_VERILOG := $(EQ_NETLIST)
endif

# The checker refuses links, so it runs in the real folder. Only exit 0 is a pass.
eq: $(EQ_REFERENCE) $(EQ_VERILOG)
	$(PYTHON) tools/eq_prepare.py --top $(TOP) --reference $(EQ_REFERENCE) --netlist $(EQ_VERILOG) \
	    --stages $(SYNTH_DIR)/stages $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --clock pix_clk --clock apb_clk --remove-port scan_out --hold scan_en=0 \
	    --threads 4 --wall $(EQ_WALL_S) --work $(EQ_DIR)
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "equivalence exit $$status: $(EQ_NETLIST)"; exit $$status

# PLACE AND ROUTE
# The layout runs the stock flow's steps, and its own scripts, with this executable in
# the place of openroad. Layout settings stay in flow/config.mk.
PNR_EXE ?= /usr/local/bin/laypnr

# Routing steps of the metal-only change that use the executable's own commands.
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl

# Hold repair options of the layout's own repair steps.
export HOLD_REPAIR_HOOK := $(CURDIR)/tools/hold_repair.tcl

# The executable's tree builder spends skew on timing unless -max_skew bounds it. The
# stock flow's tree options are given again here, since this list replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 100 -max_skew 0.2
# Release 2.1 spaces the tree's buffers at 300 um (doc/plan.rst, the tree plan of release 2.1).
ifeq ($(LOW_POWER),1)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 300 -max_skew 0.2
endif
